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

# A flip-flop that samples an input port is left off the ends of the chains.
proc samples_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Chains follow a serpentine over the core in strips of the given height, cut into equal runs, so each chain
# stays in one part of the die and no two differ by more than one flip-flop.
proc stitch_scan_chains {count strip enable_port in_pattern out_pattern buffer} {
    set block [ord::get_db_block]
    set strip_dbu [ord::microns_to_dbu $strip]
    set keyed {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set total [llength $ordered]
    if {$total < $count} {
        error "$total scan flip-flops for $count chains"
    }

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
        set start $end
        set last [expr {[llength $members] - 1}]
        for {set k $last} {$k > 0 && [samples_port [lindex $members $k]]} {incr k -1} {}
        if {$k != $last} {
            set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
        }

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
