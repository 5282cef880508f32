source flow/config.tcl

load_stage 5_dplace
set_routing_layers -signal $signal_min_layer-$signal_max_layer
global_route -congestion_report_file $build/congestion.drc -verbose
report_design_area
