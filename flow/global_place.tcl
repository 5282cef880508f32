source flow/config.tcl

load_stage 2_pdn
source [settings_file place.tcl]
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# room for the later ECOs beside the cells that they touch
set padded 0
foreach pattern $eco_cells {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] > 0} {
        set_placement_padding -instances $cells -left $eco_padding_sites -right $eco_padding_sites
        incr padded [llength $cells]
    }
}
puts "placement: $padded cells padded for ECO room"

share_macro_ties $tie_group_size $tie_group_span $macro_halo
if {[file exists [settings_file anchors.tcl]]} {
    source [settings_file anchors.tcl]
}

global_placement -timing_driven -density $place_density
release_firm_cells

stitch_scan_chains $scan_chain_count $scan_strip_height $scan_enable_port $scan_in_pattern $scan_out_pattern \
    $scan_out_buffer $scan_reset_port

# spare cells, after the chains are stitched so that no spare joins one
if {[file exists [settings_file spares.tcl]]} {
    source [settings_file spares.tcl]
}
connect_supplies
save_stage 3_gplace
