# constraints again, with port budgets taken from the built tree
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
source scripts/clock_report.tcl
report_clocks $build/6_cts.clock_tree.rpt $flow_corners

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

connect_supplies
save_stage 6_cts
estimate_parasitics -placement
report_clocks $build/6_cts.clock.rpt $flow_corners
report_stage_timing $build/6_cts.timing.rpt
report_cell_count $build/6_cts.cells.rpt
