proc swap_scan_flops {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        incr count
    }
    puts "scan: $count flip-flops swapped for their scan twins"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Take the tie-off away from a scan output: drivers that feed nothing else go too.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach output [$driver getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr loads [llength [[$output getNet] getITerms]]
            }
        }
        if {$loads == 0} {
            set inputs {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    free_output $input
                    odb::dbNet_destroy $input
                } elseif {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
        $iterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers that sample the reset port through buffers and inverters, each with its value while the port is low.
proc reset_registers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst [expr {$inverted ? 1 : 0}]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[reset_registers $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            }
        }
    }
    return $found
}

# registers and SRAMs whose outputs reach a net through logic; "open" for an undriven net
proc net_sources {net} {
    set name [$net getName]
    if {[dict exists $::scan_source_memo $name]} {
        return [dict get $::scan_source_memo $name]
    }
    dict set ::scan_source_memo $name {}
    set driver [net_driver $net]
    if {$driver eq "" && [llength [$net getBTerms]] > 0} {
        set sources {}
    } elseif {$driver eq ""} {
        set sources {open}
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set sources [list [$inst getName]]
        } else {
            set sources {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend sources {*}[net_sources [$iterm getNet]]
                }
            }
            set sources [lsort -unique $sources]
        }
    }
    dict set ::scan_source_memo $name $sources
    return $sources
}

# the sources of a flip-flop's data and of the enables of the clock gates in front of it
proc flop_sources {inst} {
    set sources [net_sources [[$inst findITerm D] getNet]]
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [concat $sources open]
        }
        set cell [$driver getInst]
        if {[$cell findITerm GATE] ne "NULL"} {
            lappend sources {*}[net_sources [[$cell findITerm GATE] getNet]]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[$cell findITerm A] ne "NULL"} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [concat $sources open]
        }
    }
    return $sources
}

# Scan flip-flops with a synchronous reset: their data is constant while the reset port is low (asserted) and its
# registers hold the reset, and not otherwise. Only those whose data and clock enables come straight from ports, the reset
# registers and other reset flip-flops are returned, so that they stay known once the reset is released.
proc reset_flops {port} {
    set registers [reset_registers [port_net $port]]
    if {[llength $registers] == 0} {
        error "no register samples $port"
    }
    set known {}
    foreach inst [scan_flops] {
        if {[sta::pin_sim_logic_value [sta::find_pin [$inst getName]/D]] in {0 1}} {
            dict set known [$inst getName] constant
        }
    }
    foreach {inst value} $registers {
        dict set known [$inst getName] register
    }

    set_case_analysis 0 [get_ports $port]
    foreach {inst value} $registers {
        set_case_analysis $value [sta::find_pin [$inst getName]/Q]
    }
    set held {}
    foreach inst [scan_flops] {
        set name [$inst getName]
        if {![dict exists $known $name] && [sta::pin_sim_logic_value [sta::find_pin $name/D]] in {0 1}} {
            dict set held $name $inst
        }
    }
    unset_case_analysis [get_ports $port]
    foreach {inst value} $registers {
        unset_case_analysis [sta::find_pin [$inst getName]/Q]
    }

    set ::scan_source_memo {}
    set fed {}
    dict for {name inst} $held {
        set outside 0
        foreach source [flop_sources $inst] {
            if {![dict exists $held $source] && ![dict exists $known $source]} {
                incr outside
            }
        }
        if {$outside == 0} {
            lappend fed $inst
        }
    }
    puts "scan: [dict size $held] flip-flops reset by $port, [llength $fed] of them fed from reset flip-flops and ports alone"
    return $fed
}

# The chains follow a serpentine over the core in strips of the given height, cut into equal runs, so each chain
# stays in one part of the die. Each chain then ends on a flip-flop reset by the reset port, so that scan_out is
# known after reset. These ends are the reset flip-flops nearest the scan outputs, taken west to east.
proc stitch_scan_chains {count strip enable_port in_pattern out_pattern buffer reset_port} {
    set block [ord::get_db_block]
    set pin_x 0
    set pin_y 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set box [[lindex [[$block findBTerm [format $out_pattern $chain]] getBPins] 0] getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / $count}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $count}]
    }
    set near {}
    foreach inst [reset_flops $reset_port] {
        lassign [$inst getLocation] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $inst]
    }
    if {[llength $near] < $count} {
        error "[llength $near] flip-flops reset by $reset_port for $count chain ends"
    }
    set ends [lmap entry [lsort -integer -index 1 [lrange [lsort -integer -index 0 $near] 0 [expr {$count - 1}]]] {
        lindex $entry 2
    }]

    set strip_dbu [ord::microns_to_dbu $strip]
    set keyed {}
    foreach inst [scan_flops] {
        if {$inst in $ends} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set total [llength $ordered]

    set enable [port_net $enable_port]
    set buffer_master [[ord::get_db] findMaster $buffer]
    set start 0
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set members {}
        foreach entry [lrange $ordered $start [expr {$end - 1}]] {
            lappend members [lindex $entry 2]
        }
        lappend members [lindex $ends $chain]
        set start $end

        set previous [port_net [format $in_pattern $chain]]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $enable
            set previous [output_net $inst Q]
        }
        set scan_out [port_net [format $out_pattern $chain]]
        free_output $scan_out
        set tail [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        $tail setLocation {*}[[lindex $members end] getLocation]
        $tail setPlacementStatus PLACED
        [$tail findITerm A] connect $previous
        [$tail findITerm X] connect $scan_out
        lappend lengths [llength $members]
        puts "scan: chain $chain ends on [[lindex $members end] getName]"
    }
    puts "scan: $count chains of [join $lengths {, }] flip-flops"
}

# Split {x y iterm} sinks into ceil(n / size) groups of at most size, by halving along the longer side.
proc split_sinks {sinks size} {
    set count [llength $sinks]
    if {$count <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size] [split_sinks [lrange $sorted $first end] $size]
}

# A buffer tree for a net of many loads, such as the scan enable: each buffer drives at most size pins that lie
# together, and is put at their centre, level by level up to the driver.
proc build_buffer_tree {net buffer size} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set input [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}] 0]
    set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set level 0
    set added 0
    while {[llength $sinks] > $size} {
        set next {}
        set index 0
        foreach group [split_sinks $sinks $size] {
            set name [$net getName]_tree_${level}_$index
            set cell [odb::dbInst_create $block $master [string map {\\ {}} $name]]
            set branch [odb::dbNet_create $block [string map {\\ {}} ${name}_net]]
            set x 0
            set y 0
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $branch
                incr x [lindex $sink 0]
                incr y [lindex $sink 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm $output] connect $branch
            [$cell findITerm $input] connect $net
            lappend next [list $x $y [$cell findITerm $input]]
            incr index
            incr added
        }
        set sinks $next
        incr level
    }
    puts "buffer tree: $added buffers in $level levels on [$net getName]"
}
