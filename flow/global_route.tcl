source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1

load_stage 6_cts
source [settings_file place.tcl]
source [settings_file clock.tcl]
source [settings_file route.tcl]
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# global route
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/7_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/7_groute.before_repair.timing.rpt

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
check_antennas
connect_supplies

save_stage 7_groute
estimate_parasitics -global_routing
report_stage_timing $build/7_groute.timing.rpt
report_cell_count $build/7_groute.cells.rpt
