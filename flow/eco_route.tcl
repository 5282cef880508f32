source flow/config.tcl
source [settings_file route.tcl]

# The router moves other nets' wires when it can, whatever their status, so in this session every net that the
# change leaves alone is a special net and its wiring special wiring, which the router only avoids. A net that
# gains a pin keeps its wiring the same way and is routed as a branch from its nearest old pin to the new ones.
# Only the wiring routed here goes back into the layout.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/eco_logic.def
source $build/eco_logic.nets.tcl
set block [ord::get_db_block]

# A net's wiring as special wiring, without the shapes that lie inside the box given, so that a branch can reach
# the pin under them.
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    list [[$shape getTechLayer] getName]
}

proc hold_wiring {net {clear {}}} {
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
        if {[llength $clear] == 4} {
            lassign $clear x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
                lappend ::left_out [list [$net getName] [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set target $special
        } else {
            set target $special
        }
        if {$target eq ""} {
            continue
        }
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $target $via $x $y NONE
        } else {
            odb::dbSBox_create $target [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

set anchor_clearance 1.5
set left_out_spacing 0.3
set left_out {}
set routed [dict create]
foreach name $full_nets {
    dict set routed $name {}
}
# The anchor of a branch is the old pin nearest to the new ones whose own wiring over it lies wholly beside it.
proc pin_box {iterm margin} {
    set box [$iterm getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
        [expr {[$box yMax] + $margin}]
}

proc anchor_clear {net iterm} {
    lassign [pin_box $iterm 0] px0 py0 px1 py1
    lassign [pin_box $iterm [ord::microns_to_dbu $::anchor_clearance]] x0 y0 x1 y1
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape xMin] <= $px1 && [$shape xMax] >= $px0 && [$shape yMin] <= $py1 && [$shape yMax] >= $py0
                && !([$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1)} {
            return 0
        }
    }
    return 1
}

set anchors {}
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
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set candidates {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin ni $pins} {
            set box [$iterm getBBox]
            lappend candidates [list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] \
                $iterm $pin]
        }
    }
    set anchor ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {[anchor_clear $net [lindex $candidate 1]]} {
            set anchor [lindex $candidate 2]
            break
        }
    }
    if {$anchor eq ""} {
        error "no old pin of $name can take a branch"
    }
    dict set routed $name [concat [list $anchor] $pins]
    lappend anchors [list $name $anchor $pins]
}

# A net that gains pins is held like the rest, and a net of its own in this session joins the new pins to the old
# pin nearest to them, whose own wiring is left out here so that the router can reach it.
set held 0
set shapes 0
set branches {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $routed $name] && [llength [dict get $routed $name]] == 0)} {
        continue
    }
    set clear {}
    if {[dict exists $routed $name]} {
        set anchor [$block findITerm [lindex [dict get $routed $name] 0]]
        set box [$anchor getBBox]
        set margin [ord::microns_to_dbu $anchor_clearance]
        set clear [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set branch ""
    if {[dict exists $routed $name]} {
        set branch [odb::dbNet_create $block eco_branch_[expr {[llength $branches] / 2}]]
    }
    incr shapes [hold_wiring $net $clear]
    $net setSpecial
    incr held
    if {$branch ne ""} {
        foreach pin [dict get $routed $name] {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $branch
        }
        lappend branches [$branch getName] $name
    }
}
puts "eco route: $held nets held with $shapes shapes, [llength $full_nets] nets to route whole and\
    [expr {[llength $branches] / 2}] branches"

# routing of the touched nets, below the held layers
set_routing_layers -signal $signal_min_layer-$eco_max_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $eco_max_layer \
    -output_drc $build/eco_route.drc.rpt -verbose 1
# A violation among held shapes alone comes from the shapes left out beside an old pin, which stay in the layout,
# so only one that touches a routed net counts.
set routed_names [concat $full_nets [dict keys $branches]]
set violations 0
set others 0
if {[file exists $build/eco_route.drc.rpt]} {
    set in [open $build/eco_route.drc.rpt]
    foreach block_text [lrange [split [regsub -all {violation type:} [read $in] "\x01"] "\x01"] 1 end] {
        set nets [regexp -all -inline {net:(\S+)} $block_text]
        set touched 0
        foreach {- name} $nets {
            if {[string map {\\ {}} $name] in [string map {\\ {}} $routed_names]} {
                set touched 1
            }
        }
        if {$touched} {
            incr violations
        } else {
            incr others
        }
    }
    close $in
}
puts "eco route: $violations violations on routed nets, $others among held shapes beside old pins"
if {$violations > 0} {
    error "the router left violations on routed nets, see $build/eco_route.drc.rpt"
}
# new wiring of another net over shapes left out beside an old pin, or closer to them than the spacing rule
set gap [ord::microns_to_dbu $left_out_spacing]
set crossings {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $routed_names {
    set net [$block findNet $name]
    set owner [expr {[dict exists $branches $name] ? [dict get $branches $name] : $name}]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set layers [shape_layers $shape]
        foreach entry $left_out {
            lassign $entry other other_layers x0 y0 x1 y1
            set x0 [expr {$x0 - $gap}]
            set y0 [expr {$y0 - $gap}]
            set x1 [expr {$x1 + $gap}]
            set y1 [expr {$y1 + $gap}]
            if {$other ne $owner && [llength [lmap layer $layers {expr {$layer in $other_layers ? 1 : [continue]}}]] > 0
                    && [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                lappend crossings "$owner over $other on $layers at [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]"
            }
        }
    }
}
puts "eco route: [llength $left_out] shapes left out beside old pins, [llength $crossings] crossed or too close"
if {[llength $crossings] > 0} {
    error "new wiring over shapes left out beside old pins: [join $crossings {; }]"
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
foreach name $full_nets {
    puts $out "whole $name"
}
foreach {branch name} $branches {
    puts $out "branch $branch $name"
}
close $out
set out [open $build/eco_route.anchors.rpt w]
puts $out "net, old pin, new pins"
foreach entry $anchors {
    lassign $entry name anchor pins
    puts $out "  $name, $anchor, [join $pins { }]"
}
close $out
