source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1

load_stage 7_groute
source flow/$design/route.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# fill before routing, without decap, which breaks the Metal1 spacing beside it
filler_placement $fill_cells
connect_supplies
check_placement -verbose

detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $signal_max_layer \
    -output_drc $build/8_droute.drc.rpt -verbose 1
check_antennas -report_file $build/8_droute.antenna.rpt
connect_supplies
save_stage 8_droute
