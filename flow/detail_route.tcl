source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1

load_stage 7_groute
source [settings_file place.tcl]
source [settings_file clock.tcl]
source [settings_file route.tcl]
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_min_layer-$signal_max_layer

detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $build/8_droute.drc.rpt -verbose 1

# One round of repair on extracted wires. Estimates read hold into the SRAMs up to 0.18 ns better than the
# extracted layout, where the sharper edges of real wires raise the SRAMs' own hold time.
read_extracted_parasitics $build/8_droute.spef
report_stage_timing $build/8_droute.before_repair.timing.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $build/8_droute.drc.rpt -verbose 1
check_antennas -report_file $build/8_droute.antenna.rpt

# fill without decap, which breaks the Metal1 spacing beside it
filler_placement $fill_cells
connect_supplies
check_placement -verbose
save_stage 8_droute
