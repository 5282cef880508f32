# global route
# Crowding Metal2 slows detailed routing most, so it keeps the largest share of its tracks free.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# repair on extracted wires
set routed_setup_margin 0.0
set routed_hold_margin 0.05

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction, with the spread of the kit's rule sets around their nominal capacitance
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_spread {slow 1.12 fast 0.88}

# static drop
set supply_voltage 1.2
set ir_activity 0.1
