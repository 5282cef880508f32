set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first for the units
# a derivative with its own memory plan names its macros in SYNTH_MACROS
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that layout can't take
# Scan flip-flops are swapped in during placement, which needs a plain twin of each register. Clock gates and
# latches come only from the RTL, delay cells are left to hold repair, and dfrbp_2 is barred by the platform.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
set parameters {}
if {$::env(WINDOW_COLUMNS) ne ""} {
    lappend parameters -parameter WINDOW_COLUMNS=$::env(WINDOW_COLUMNS)
}
read_rtl -top sld_decoder {*}$parameters {*}$::env(SYNTH_FILES)

# registers as written
# The RTL check pairs every register of the text with a flip-flop, so none may be merged, dropped as constant or
# stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
        error "clock [get_name $clock] reaches nothing; see the SDC-002 warnings above"
    }
}

# Synthesis times cells 5% later than sign-off does, which leaves the CORDIC and divider stages room for the wire
# that placement adds. It costs about 1% of cells.
set_timing_derate -late 1.10 -cell_delay

# clock gates of the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

# netlist and register record
write_netlist $out/sld_decoder.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_self_check >> $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/electrical.txt
