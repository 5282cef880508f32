source flow/config.tcl

load_stage 3_gplace
source [settings_file place.tcl]
set_routing_layers -signal $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# The scan enable is left free here, so that repair builds its buffer tree and times the shift paths too.
unset_case_analysis [get_ports $scan_enable_port]
check_constraints $build/4_repair.setup.rpt

# scan enable tree, then a buffer at every port
build_buffer_tree [port_net $scan_enable_port] $scan_enable_buffer $scan_enable_fanout
buffer_ports -inputs -outputs

repair_design
repair_tie_fanout $tie_low_cell/L_LO
repair_tie_fanout $tie_high_cell/L_HI
estimate_parasitics -placement
repair_timing -setup
connect_supplies
save_stage 4_repair
