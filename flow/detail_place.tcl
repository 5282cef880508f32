source flow/config.tcl

load_stage 4_repair
set_routing_layers -signal $signal_min_layer-$signal_max_layer

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
save_stage 5_dplace
write_def $build/placed.def

estimate_parasitics -placement
report_stage_timing $build/5_dplace.timing.rpt
report_design_area > $build/5_dplace.area.rpt
report_cell_count $build/5_dplace.cells.rpt
