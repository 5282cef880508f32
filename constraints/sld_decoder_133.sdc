# core clock
create_clock -name core_clk -period 7.50 [get_ports core_clk]

# control clock gate, found through its enable port because synthesis and layout choose its name
set ctrl_gates {}
foreach cell [get_fanout -from [get_ports ctrl_clk_phase] -only_cells] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend ctrl_gates $cell
    }
}
if {[llength $ctrl_gates] != 1} {
    error "ctrl_clk_phase reaches [llength $ctrl_gates] clock gates, expected one"
}
set ctrl_gate_output [get_pins -of_objects [lindex $ctrl_gates 0] -filter "direction == output"]

# The gate passes the core pulse that ends each high phase of ctrl_clk_phase, so ctrl_clk rises on every second
# core edge and stays high for half a core period.
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} $ctrl_gate_output

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds scan_en low, so every scan flip-flop takes its functional input and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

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
set ctrl_budget [at_mean_arrival ctrl_clk]

# west stack link
set stack_inputs [get_ports {stack_data* stack_valid stack_first stack_frame}]
set_input_delay {*}$core_budget -max 3.05 $stack_inputs
set_input_delay {*}$core_budget -min 0.0 $stack_inputs
set_output_delay {*}$core_budget -max 3.05 [get_ports stack_ready]
set_output_delay {*}$core_budget -min 0.0 [get_ports stack_ready]

# east depth stream
set depth_outputs [get_ports depth_*]
set_output_delay {*}$core_budget -max 3.40 $depth_outputs
set_output_delay {*}$core_budget -min 0.0 $depth_outputs

# north control interface
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctrl_budget -max 7.5 $axil_inputs
set_input_delay {*}$ctrl_budget -min 0.0 $axil_inputs
set_output_delay {*}$ctrl_budget -max 7.5 $axil_outputs
set_output_delay {*}$ctrl_budget -min 0.0 $axil_outputs

# south resets, clock phase and scan
set_input_delay {*}$ctrl_budget -max 7.5 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_budget -min 0.0 [get_ports ctrl_rst_n]
set south_inputs [get_ports {core_rst_n ctrl_clk_phase scan_en scan_in*}]
set_input_delay {*}$core_budget -max 3.75 $south_inputs
set_input_delay {*}$core_budget -min 0.0 $south_inputs
set_output_delay {*}$core_budget -max 3.75 [get_ports scan_out*]
set_output_delay {*}$core_budget -min 0.0 [get_ports scan_out*]
