source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
set eco_name $::env(ECO_NAME)
set start $::env(ECO_START)
set prefix eco_$eco_name

source [settings_file place.tcl]
source [settings_file clock.tcl]
source [settings_file route.tcl]

proc find_inst {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        error "$pattern matches [llength $cells] cells, not one"
    }
    return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc q_net {pattern} {
    pin_net [find_inst $pattern] Q
}

# net of an input port as the logic reads it, behind its input buffer
proc port_data_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

proc d_net {pattern} {
    pin_net [find_inst $pattern] D
}

proc driver_inst {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "[$net getName] has no driver"
    }
    return [$driver getInst]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# the one cell of a type that reads every net given, and its output net
proc reader_inst {nets {master *}} {
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match $master [[$inst getMaster] getName]]} {
            continue
        }
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? [$other getNet] : [continue]}}]
        if {[llength [lmap net $nets {expr {$net in $inputs ? [continue] : $net}}]] == 0} {
            lappend found $inst
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "[llength $found] cells of $master read [join [lmap net $nets {$net getName}] { and }], not one"
    }
    return [lindex $found 0]
}

proc reader_of {nets {master *}} {
    [output_iterm [reader_inst $nets $master]] getNet
}

# the other input of the AND pair of an AND-OR cell that holds a net
proc partner_net {inst net} {
    foreach {first second} {A1 A2 B1 B2} {
        set pair [list [pin_net $inst $first] [pin_net $inst $second]]
        if {[lindex $pair 0] eq $net} {
            return [lindex $pair 1]
        } elseif {[lindex $pair 1] eq $net} {
            return [lindex $pair 0]
        }
    }
    error "[$net getName] is in no input pair of [$inst getName]"
}

# layers of a net's wiring
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach box [$via getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            } else {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    lsort -unique $layers
}

proc above_held {net} {
    expr {[llength [lmap layer [wire_layers $net] {expr {$layer in $::held_layers ? $layer : [continue]}}]] > 0}
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc middle {insts} {
    set points [lmap inst $insts {centre $inst}]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc driver_and_loads {net} {
    lmap iterm [$net getITerms] {$iterm getInst}
}

# Pins that a net gains and loses are kept apart. A net that loses a pin is routed again whole, and so is one that
# gains a pin, unless its wiring reaches a held layer: it then keeps its wiring and gets a branch to the new pins.
proc note_gain {iterm net} {
    dict lappend ::gained_pins [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc note_loss {net} {
    dict set ::lost_pins [$net getName] 1
}

proc eco_connect {iterm net} {
    $iterm connect $net
    note_gain $iterm $net
}

proc eco_disconnect {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        note_loss $net
        $iterm disconnect
    }
    return $net
}

proc move_pin {iterm net} {
    eco_disconnect $iterm
    eco_connect $iterm $net
}

# Wiring on the layers that reach a cell's pins, in bins, so that a spare whose pins lie under another net's wiring
# can be passed over: the other net's wiring is held, so the router could not reach the pin.
proc index_pin_layer_wiring {} {
    set ::pin_wiring [dict create]
    set bin [ord::microns_to_dbu $::pin_wiring_bin]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $::pin_layers} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
            for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
                for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
                    dict lappend ::pin_wiring $x,$y $box
                }
            }
        }
    }
}

proc pins_covered {inst} {
    set bin [ord::microns_to_dbu $::pin_wiring_bin]
    set own [lmap iterm [$inst getITerms] {$iterm getNet}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                if {![dict exists $::pin_wiring $x,$y]} {
                    continue
                }
                foreach shape [dict get $::pin_wiring $x,$y] {
                    lassign $shape x0 y0 x1 y1 net
                    if {$net ni $own && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# The nearest unused spare of a cell type whose pins are clear, taken off its ties and freed for the change.
proc take_spare {master place function} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $::spare_pattern $name] || [[$inst getMaster] getName] ne $master
                || [dict exists $::used_spares $name]} {
            continue
        }
        if {[pins_covered $inst]} {
            dict set ::covered_spares $name 1
            continue
        }
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no spare $master is left for $function"
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [constant_of $net] ne ""} {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            eco_disconnect $iterm
            $net setDoNotTouch $held
        }
    }
    dict set ::used_spares [$best getName] [list $master $function $place]
    return $best
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${::prefix}_[string map {. _} $::function]_[incr ::net_count]]
        $iterm connect $net
    }
    $iterm getNet
}

# A spare gate of the given type beside the place, with its inputs joined to the nets given; returns its output.
proc spare_gate {master place connections} {
    set inst [take_spare $master $place $::function]
    foreach {pin net} $connections {
        eco_connect [$inst findITerm $pin] $net
    }
    output_net $inst [[[output_iterm $inst] getMTerm] getName]
}

# clock leaves: nets from a tree buffer into register clock pins, with the cell or port at the top of their branch
proc clock_source {net} {
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] > 0} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
    } elseif {$driver eq ""} {
        return open
    } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return [clock_source [[[$driver getInst] findITerm A] getNet]]
    }
    list cell [[$driver getInst] getName]
}

proc nearest_net {nets place limit} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [load_count $net] >= $limit} {
            continue
        }
        set gap [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

proc scan_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[scan_successor [[output_iterm [$iterm getInst]] getNet]]
        }
    }
    return $found
}

# chain and length of every chained flip-flop, from each scan input
proc trace_chains {} {
    set ::chain_of [dict create]
    set ::chain_lengths {}
    set block [ord::get_db_block]
    for {set chain 0} {[$block findBTerm [format $::scan_in_pattern $chain]] ne "NULL"} {incr chain} {
        set net [$block findNet [format $::scan_in_pattern $chain]]
        set length 0
        while {[llength [set next [scan_successor $net]]] == 1} {
            set inst [[lindex $next 0] getInst]
            dict set ::chain_of [$inst getName] $chain
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        lappend ::chain_lengths $length
    }
}

# nearest flip-flop of a leaf with one scan successor, a Q net below the held layers and a place in one of the
# shortest chains, and that successor; the chains stay balanced within one flip-flop
proc scan_place {leaf place} {
    set shortest [tcl::mathfunc::min {*}$::chain_lengths]
    set best {}
    set best_distance 0
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [$flop findITerm SCD] eq "NULL"
                || ![dict exists $::chain_of [$flop getName]]
                || [lindex $::chain_lengths [dict get $::chain_of [$flop getName]]] != $shortest} {
            continue
        }
        set next [scan_successor [pin_net $flop Q]]
        set gap [distance [centre $flop] $place]
        if {[llength $next] == 1 && ![above_held [pin_net $flop Q]] && ($best eq "" || $gap < $best_distance)} {
            set best [list $flop [lindex $next 0]]
            set best_distance $gap
        }
    }
    return $best
}

# A spare flip-flop joins the nearest leaf with room of the clock that the reference register takes and with a
# place in one of the shortest chains, the nearest scan enable net and constant 1 with room, and the chain after
# the nearest flip-flop of its leaf.
proc hook_flop {inst data reference} {
    set place [centre $inst]
    set source [clock_source [pin_net [find_inst $reference] CLK]]
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
        if {[llength $sinks] > 0 && [clock_source $net] eq $source} {
            lappend leaves $net
        }
    }
    # The flip-flop joins the nearest leaf with room, since it stays where the spare stands and a long branch
    # would break the clock slew limit. Its chain place follows the nearest flip-flop of a shortest chain on that
    # leaf, or else on another leaf of the same clock.
    set leaf ""
    set leaf_distance 0
    foreach net $leaves {
        set gap [distance [centre [[net_driver $net] getInst]] $place]
        if {[load_count $net] < $::clock_cluster_size && ($leaf eq "" || $gap < $leaf_distance)} {
            set leaf $net
            set leaf_distance $gap
        }
    }
    if {$leaf eq ""} {
        error "no leaf of $source has room for [$inst getName]"
    }
    set chain_place [scan_place $leaf $place]
    if {$chain_place eq ""} {
        set chain_distance 0
        foreach net $leaves {
            set candidate [scan_place $net $place]
            if {$candidate ne ""} {
                set gap [distance [centre [lindex $candidate 0]] $place]
                if {$chain_place eq "" || $gap < $chain_distance} {
                    set chain_place $candidate
                    set chain_distance $gap
                }
            }
        }
    }
    if {$chain_place eq ""} {
        error "no flip-flop of a shortest chain on a leaf of $source for [$inst getName]"
    }
    lassign $chain_place previous successor

    set enables {}
    set ones {}
    foreach flop [scan_flops] {
        if {[string match $::spare_pattern [$flop getName]]} {
            continue
        }
        lappend enables [pin_net $flop SCE]
        set reset [[$flop findITerm RESET_B] getNet]
        if {$reset ne "NULL" && [constant_of $reset] eq "1"} {
            lappend ones $reset
        }
    }
    set enable [nearest_net [lsort -unique $enables] $place $::scan_enable_fanout]
    set one [nearest_net [lsort -unique $ones] $place $::tie_group_size]
    if {$enable eq "" || $one eq ""} {
        error "no scan enable or constant 1 net has room for [$inst getName]"
    }

    foreach {pin net} [list D $data CLK $leaf SCE $enable RESET_B $one] {
        eco_connect [$inst findITerm $pin] $net
    }
    set link [eco_disconnect $successor]
    eco_connect [$inst findITerm SCD] $link
    eco_connect $successor [output_net $inst Q]
    set chain [dict get $::chain_of [$previous getName]]
    dict set ::chain_of [$inst getName] $chain
    lset ::chain_lengths $chain [expr {[lindex $::chain_lengths $chain] + 1}]
    lappend ::hookups [list [$inst getName] [lindex $source 1] [$leaf getName] [$enable getName] [$one getName] \
        "chain $chain" [$previous getName] [[$successor getInst] getName]]
}

# start
load_kit
read_db $start.odb
read_constraints
source $rc_script
foreach corner $flow_corners {
    read_spef -corner $corner $start.$corner.spef
}
set block [ord::get_db_block]
set used_spares [dict create]
set gained_pins [dict create]
set lost_pins [dict create]
set hookups {}
set net_count 0
set start_nets [lmap net [$block getNets] {$net getName}]
set covered_spares [dict create]
trace_chains
set pin_layers {Metal1 Metal2}
set pin_wiring_bin 10.0
index_pin_layer_wiring

source [settings_file eco_$eco_name.tcl]

# timing of the start, at the registers that the change rewires and beside which it adds its own
set file $build/eco.paths_before.rpt
file delete $file
foreach delay {max min} {
    report_checks -path_delay $delay -to [lmap pattern $eco_timing_points {get_pins $pattern}] -group_path_count 12 \
        -format end >> $file
    report_checks -path_delay $delay -to [lmap pattern $eco_timing_points {get_pins $pattern}] -group_path_count 3 \
        -fields {slew cap fanout} -digits 3 >> $file
}

source [settings_file eco_${eco_name}_patch.tcl]

# which nets are routed whole and which get a branch
set held_changes {}
set full {}
set branches {}
foreach net [$block getNets] {
    set name [$net getName]
    set gained [dict exists $gained_pins $name]
    if {$name ni $start_nets || [dict exists $lost_pins $name] || ($gained && ![above_held $net])} {
        if {[above_held $net]} {
            lappend held_changes $name
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[load_count $net] > 0} {
            lappend full $name
        }
    } elseif {$gained} {
        set pins [lsort -unique [dict get $gained_pins $name]]
        lappend branches [list $name $pins]
    }
}

if {[llength $held_changes] > 0} {
    error "nets that lose a pin reach a held layer: [join $held_changes {, }]"
}

save_stage eco_logic
set out [open $build/eco_logic.nets.tcl w]
puts $out "set full_nets [list $full]"
puts $out "set branch_nets [list $branches]"
puts $out "set used_spares [list [dict keys $used_spares]]"
puts $out "set held_changes [list $held_changes]"
puts $out "set eco_max_layer $eco_max_layer"
puts $out "set spare_pattern $spare_pattern"
close $out

# spares taken, with their distance from the logic they serve
set out [open $build/eco.spares.rpt w]
puts $out "spare, cell, function, distance um"
dict for {name entry} $used_spares {
    lassign $entry master function place
    puts $out [format "  %s, %s, %s, %.1f" $name $master $function \
        [ord::dbu_to_microns [distance [centre [$block findInst $name]] $place]]]
}
puts $out "\nnew flip-flop, clock source, clock leaf, scan enable net, constant 1 net, chain, scan predecessor, scan successor"
foreach entry $hookups {
    puts $out "  [join $entry {, }]"
}
puts $out "\nspares passed over, their pins under other wiring: [join [lsort [dict keys $covered_spares]] {, }]"
puts $out "\nnets routed whole: [llength $full]\nnets with a new branch: [llength $branches]"
foreach entry $branches {
    lassign $entry name pins
    puts $out "  $name to [join $pins {, }]"
}
close $out
puts [read [open $build/eco.spares.rpt]]
