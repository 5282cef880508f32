# ECO B, inconsistency status: STATUS bit 1 is set by a modulated but inconsistent pixel and cleared by a write
set eco_changed_registers {registers.s_axil_rdata[1]}
set eco_new_registers {depth.modulated_inconsistent_event status.inconsistency registers.status_inconsistency_clear}

# clock leaves
# The sticky bit and its event sit on ungated core_clk leaves, because a gated clock would miss a clear that
# arrives while the gate is closed. The clear request is a control register, on the leaf of status_clear.
set eco_clock_references {
    depth.modulated_inconsistent_event* status.framing_error$_DFFE_PP_
    status.inconsistency* status.framing_error$_DFFE_PP_
    registers.status_inconsistency_clear* registers.status_clear$_DFF_P_
}

# ties within this reach are shared before a new one is placed
set eco_tie_reach 40.0

# cells that the specification allows an ECO to add
set eco_cell_limit 200
