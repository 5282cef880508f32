# ECO A, nearest crossing: index_low takes the selected index, and the previous pixel's selection is kept
set eco_changed_registers {match.index_low}
set eco_new_registers {match.previous_index match.previous_usable}

# clock leaves of the correspondence unit's gated clock, as match.index_low
set eco_clock_references {match.previous_* match.index_low[0]$_DFF_P_}

# ties within this reach are shared before a new one is placed
set eco_tie_reach 40.0

# cells that the specification allows an ECO to add
set eco_cell_limit 200
