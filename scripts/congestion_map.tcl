if {![info exists ::env(FLOW_SDC)]} {
    set ::env(FLOW_SDC) constraints/$::env(FLOW_DESIGN).sdc
}
source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1

load_stage $::env(CONGESTION_STAGE)
source [settings_file place.tcl]
source [settings_file clock.tcl]
source [settings_file route.tcl]
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# global route, as in the flow's stage
# With -allow_congestion a route that ends in overflow is kept, so that a floorplan that fails global route
# still gets its map.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "the router left no gcell grid in the database"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]

# signal layers and their track pitch
set layers {}
set low [[$tech findLayer $signal_min_layer] getRoutingLevel]
set high [[$tech findLayer $signal_max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
        continue
    }
    set name [$layer getName]
    lappend layers $name
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set pitch($name) [lindex [$tracks getGridPatternX 0] 2]
    } else {
        set pitch($name) [lindex [$tracks getGridPatternY 0] 2]
    }
    set wires($name) [lrepeat [expr {$columns * $rows}] 0]
}

# tracks booked by nets of a non-default rule
# A wider spacing also takes the neighbouring tracks that fall within it, on both sides of the wire.
set booked [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set name [$layer getName]
        if {$name ni $layers} {
            continue
        }
        set reach [expr {[$layer_rule getSpacing] + ([$layer_rule getWidth] + [$layer getWidth]) / 2.0}]
        dict set booked [$net getName] $name [expr {max(1, 2 * int(ceil($reach / $pitch($name))) - 1)}]
    }
}

# wires per gcell edge from the router's segments
# The edge from a gcell to its east or north neighbour is counted at that gcell, as in the database grid.
set segment_channel [file tempfile segment_file]
close $segment_channel
write_global_route_segments $segment_file
set segment_channel [open $segment_file]
set net ""
set segments 0
while {[gets $segment_channel line] >= 0} {
    if {![regexp {^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> x1 y1 layer1 x2 y2 layer2]} {
        set line [string trim $line]
        if {$line ni {( ) ""}} {
            set net $line
        }
        continue
    }
    if {$layer1 ne $layer2 || $layer1 ni $layers} {
        continue
    }
    set tracks 1
    if {[dict exists $booked $net $layer1]} {
        set tracks [dict get $booked $net $layer1]
    }
    set column1 [lsearch -sorted -integer -bisect $grid_x $x1]
    set column2 [lsearch -sorted -integer -bisect $grid_x $x2]
    set row1 [lsearch -sorted -integer -bisect $grid_y $y1]
    set row2 [lsearch -sorted -integer -bisect $grid_y $y2]
    if {$row1 == $row2} {
        set first [expr {min($column1, $column2) + $row1 * $columns}]
        set last [expr {max($column1, $column2) + $row1 * $columns}]
        set step 1
    } else {
        set first [expr {$column1 + min($row1, $row2) * $columns}]
        set last [expr {$column1 + max($row1, $row2) * $columns}]
        set step $columns
    }
    for {set index $first} {$index < $last} {incr index $step} {
        lset wires($layer1) $index [expr {[lindex $wires($layer1) $index] + $tracks}]
    }
    incr segments
}
close $segment_channel
file delete $segment_file
if {$segments == 0} {
    error "the router wrote no wire segments"
}

# map file
set out [open $::env(CONGESTION_OUT) w]
set die [$block getDieArea]
puts $out "stage $::env(CONGESTION_STAGE)"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Usage in the database includes the tracks that blockages and the layer adjustment take, so the wires must
# never exceed it. Where they do, the booking of tracks above differs from the router's own.
set short 0
foreach name $layers {
    set layer [$tech findLayer $name]
    puts $out "layer $name [$layer getDirection]"
    set total 0
    for {set row 0} {$row < $rows} {incr row} {
        set capacity_row {}
        set usage_row {}
        for {set column 0} {$column < $columns} {incr column} {
            set usage [expr {round([$grid getUsage $layer $column $row])}]
            set wire [lindex $wires($name) [expr {$column + $row * $columns}]]
            if {$wire > $usage} {
                if {$short == 0} {
                    puts "wires exceed usage on $name at gcell ($column, $row): $wire of $usage"
                }
                incr short
            }
            lappend capacity_row [expr {round([$grid getCapacity $layer $column $row])}]
            lappend usage_row $usage
            incr total $wire
        }
        puts $out "capacity $row $capacity_row"
        puts $out "usage $row $usage_row"
        puts $out "wires $row [lrange $wires($name) [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]"
    }
    puts "wire tracks on $name: $total"
}
close $out
if {$short > 0} {
    file delete $::env(CONGESTION_OUT)
    error "wires exceed the router's usage on $short gcells, no map written"
}
puts "congestion map: $::env(CONGESTION_OUT), $columns x $rows gcells, [llength $layers] layers, $segments wire segments"
