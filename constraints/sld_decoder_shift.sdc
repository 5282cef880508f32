# scan shift clock
# Every flip-flop shifts on core_clk, the control domain included, because its gate is open in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode holds scan_en high, so every scan flip-flop takes the chain and every clock gate is forced open by its
# test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" s_axil_*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_budget [at_mean_arrival core_clk]

# every port, a quarter of the shift period
set_input_delay {*}$core_budget -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$core_budget -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_budget -max 10.0 [all_outputs]
set_output_delay {*}$core_budget -min 0.0 [all_outputs]
