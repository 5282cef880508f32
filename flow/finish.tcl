source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1

load_stage 8_droute
source [settings_file route.tcl]
connect_supplies
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# final views, written ahead of extraction
save_stage 9_finish
file copy -force $build/9_finish.odb $build/final.odb
file copy -force $build/9_finish.def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc

# timing on extracted wires
read_extracted_parasitics $build/final.spef
report_stage_timing $build/9_finish.timing.rpt
report_cell_count $build/9_finish.cells.rpt
source scripts/clock_report.tcl
report_clocks $build/9_finish.clock.rpt $flow_corners
report_design_area > $build/9_finish.area.rpt
