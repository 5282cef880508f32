source flow/config.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
set ::clock_tree_built 1

# The model would count the clock port's driving cell into every arc, so the view is written from the functional
# constraints without their set_driving_cell lines.
file mkdir $views/work
set in [open $::env(FLOW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}]
close $in
set out [open $views/work/$corner.sdc w]
puts $out [join $lines \n]
close $out
set ::env(FLOW_SDC) $views/work/$corner.sdc

load_kit
read_db $build/final.odb

# The typical corner takes the nominal extraction. It is read ahead of the constraints, whose port budgets take
# their reference registers from the clock arrivals.
if {$corner eq "typical"} {
    read_spef $build/final.spef
} else {
    read_spef $build/final.$corner.spef
}
read_constraints
report_stage_timing $views/work/$corner.timing.rpt

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
