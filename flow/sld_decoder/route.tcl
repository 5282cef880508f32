# global route
# Crowding Metal2 slows detailed routing most, so it keeps the largest share of its tracks free.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
