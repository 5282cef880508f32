source flow/config.tcl
source [settings_file route.tcl]

# The router moves other nets' wires when it can, whatever their status, so in this session every net that the
# change leaves alone is a special net and its wiring special wiring, which the router only avoids. Only the
# wiring of the nets routed here goes back into the layout.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/eco_logic.def
source $build/eco_logic.nets.tcl
set held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set block [ord::get_db_block]

proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    list [[$shape getTechLayer] getName]
}

# a net's wiring as special wiring
proc hold_wiring {net {skip {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $skip} {
            continue
        }
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# A net that gains a pin and reaches a held layer is held too, but for one wire segment below the held layers,
# the nearest to its new pins. A net of its own joins the new pins to a block pin drawn on that segment, so the
# new wiring ends on the old without a new cut over an old one, and is added to the old net's wiring afterwards.
proc tap_segment {net place} {
    set best {}
    set best_distance 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$layer ni $::tap_layers || $length < [ord::microns_to_dbu $::tap_length]} {
            continue
        }
        lassign $place x y
        set gap [expr {max([$shape xMin] - $x, $x - [$shape xMax], 0) + max([$shape yMin] - $y, $y - [$shape yMax], 0)}]
        if {$best eq "" || $gap < $best_distance} {
            set best [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set best_distance $gap
        }
    }
    return $best
}

set tap_layers {Metal2 Metal3 Metal4}
set tap_length 2.0
set routed [dict create]
foreach name $full_nets {
    dict set routed $name $name
}
set taps {}
foreach entry $branch_nets {
    lassign $entry name pins
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[$block findITerm $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set segment [tap_segment $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    if {$segment eq ""} {
        error "$name has no wire segment on [join $tap_layers {, }] to branch from"
    }
    lassign $segment layer x0 y0 x1 y1
    hold_wiring $net [list [list $layer] $x0 $y0 $x1 $y1]
    $net setSpecial
    set branch [odb::dbNet_create $block eco_branch_[llength $taps]]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict set routed [$branch getName] $name
    lappend taps [list $name [$branch getName] $layer [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $pins]
}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    incr shapes [hold_wiring $net]
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $shapes shapes, [llength $full_nets] nets to route whole and\
    [llength $taps] branches"

# routing of the touched nets, below the held layers
set_routing_layers -signal $signal_min_layer-$eco_max_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $eco_max_layer \
    -output_drc $build/eco_route.drc.rpt -verbose 1
# A violation between a branch and its own net's held wiring (the segment's end vias on its block pin, their
# pads without the segment) is one net in the layout, so only others count.
set violations 0
set others 0
if {[file exists $build/eco_route.drc.rpt]} {
    set in [open $build/eco_route.drc.rpt]
    foreach text [lrange [split [regsub -all {violation type:} [read $in] "\x01"] "\x01"] 1 end] {
        set owners {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
            set name [string map {\\ {}} $name]
            foreach {routed_name owner} $routed {
                if {[string map {\\ {}} $routed_name] eq $name} {
                    set name [string map {\\ {}} $owner]
                }
            }
            lappend owners $name
        }
        set owners [lsort -unique $owners]
        set branched [lmap entry $taps {string map {\\ {}} [lindex $entry 0]}]
        if {[llength $owners] == 1 && [lindex $owners 0] in $branched} {
            incr others
        } else {
            incr violations
        }
    }
    close $in
}
puts "eco route: $violations violations, and $others between a branch and its own net"
if {$violations > 0} {
    error "the router left violations on routed nets, see $build/eco_route.drc.rpt"
}
# only the routed wiring is read back, and the held wiring cannot all be written as special wiring
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $build/eco_route.def
set out [open $build/eco_route.nets w]
dict for {routed_name name} $routed {
    puts $out [expr {$routed_name eq $name ? "whole $name" : "branch $routed_name $name"}]
}
close $out
set out [open $build/eco_route.taps.rpt w]
puts $out "net, branch, segment layer and box (um), new pins"
foreach entry $taps {
    puts $out "  [join $entry {, }]"
}
close $out
