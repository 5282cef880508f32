set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)

# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set rc_script $platform/setRC.tcl
set site CoreSite
set row_height 3.78
set power_net VDD
set ground_net VSS

# tracks and layers
# Tracks follow the cells' own grid (0.48 um across, 0.42 um up) on every thin metal, not the platform's
# table, which puts Metal1 and Metal2 out of step with the cell pins.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_min_layer Metal2
set signal_max_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# cells kept out of repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# tie cells
set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi

# scan twins of the plain flip-flops
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

source flow/common.tcl
source flow/scan.tcl
source flow/ties.tcl
# A derivative keeps its own settings in a folder of its own, in which a file takes the place of the design's file
# of the same name.
set settings_dir [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/$design"}]
proc settings_file {name} {
    if {[file exists $::settings_dir/$name]} {
        return $::settings_dir/$name
    }
    return flow/$::design/$name
}
source [settings_file setup.tcl]
