source flow/config.tcl
set flow_corners {slow fast}

load_stage 5_dplace
source [settings_file place.tcl]
source [settings_file clock.tcl]
source scripts/clock_report.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set block [ord::get_db_block]

source flow/cts_gates.tcl

# branch SRAMs' clock pins off their nets while the register tree is built, grouped by the net that clocks them
set branch_sources [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $branch_masters} {
        continue
    }
    set pin [$inst findITerm $branch_clock_pin]
    dict lappend branch_sources [[$pin getNet] getName] $pin
    $pin disconnect
}

# register tree, with the other SRAMs
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# An SRAM left on the tree that has a leaf buffer of its own takes that buffer's input, and the buffer goes.
set moved 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set leaf [$iterm getNet]
        set driver ""
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [llength [$leaf getITerms]] != 2 || [$driver findITerm A] eq "NULL"} {
            continue
        }
        set trunk [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        $iterm connect $trunk
        odb::dbNet_destroy $leaf
        incr moved
    }
}
puts "clock: $moved SRAM clock pins moved ahead of their leaf buffers"

# one branch for the branch SRAMs of each source, first off the output of that source's root buffer
set branches {}
set branch_nets {}
dict for {source pins} $branch_sources {
    set roots {}
    foreach iterm [[$block findNet $source] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_root_buffer} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        error "clock: $source drives [llength $roots] root buffers, expected one"
    }
    set root [lindex $roots 0]
    set index [llength $branches]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_branch_$index]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$root findITerm X] getNet]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    lappend branches [list $buffer $pins]
    lappend branch_nets [$net getName]
    puts "clock: [llength $pins] SRAMs of $source on [$net getName], off the output of [$root getName]"
}
connect_supplies
clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each branch then moves down the register tree by the lead that it has over sram_advance. Its buffer takes its
# input from the tree net of the latest arrival that keeps that advance, nearest the branch's SRAMs, and stands
# beside that net's driver, so that the tree's own wires stay as they were. The move shortens the branch's own
# wire, which raises the lead again, so the step is repeated while a later net keeps the advance. The tree's
# levels lie about 0.2 ns apart, so the lead can end up to that much over the advance.
proc slow_arrival {pin} {
    clock_arrival $pin [get_name [lindex [all_clocks] 0]] slow
}

proc lead_of {sram_pin} {
    set sram [get_cells -of_objects [sta::db_to_sta_pin $sram_pin]]
    set times {}
    foreach endpoint [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only \
            -only_cells] {
        set clock_pin [get_pins -quiet -of_objects $endpoint -filter "is_register_clock == 1"]
        if {[llength $clock_pin] == 1} {
            lappend times [slow_arrival $clock_pin]
        }
    }
    expr {[mean $times] - [slow_arrival [sta::db_to_sta_pin $sram_pin]]}
}

# latest tree net below a root net, through clock buffers alone, that arrives by a time, nearest a point
proc find_tap {root_net skip latest centre_x centre_y} {
    set best ""
    set nets [list $root_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [[$net getFirstOutput] getInst]
        set arrival [slow_arrival [sta::db_to_sta_pin [$net getFirstOutput]]]
        if {$arrival <= $latest} {
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $arrival > [lindex $best 1] + 0.02
                    || ($arrival > [lindex $best 1] - 0.02 && $distance < [lindex $best 2])} {
                set best [list $net $arrival $distance $driver]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $skip && [[$inst getMaster] getName] in $::clock_buffers} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $best
}

foreach branch $branches {
    lassign $branch buffer pins
    set input [$buffer findITerm A]
    set root_net [$input getNet]
    set centre_x 0
    set centre_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr centre_x [expr {$x / [llength $pins]}]
        incr centre_y [expr {$y / [llength $pins]}]
    }
    for {set round 1} {$round <= 3} {incr round} {
        set leads [lmap pin $pins {lead_of $pin}]
        set surplus [expr {[tcl::mathfunc::min {*}$leads] - $sram_advance}]
        set start [slow_arrival [sta::db_to_sta_pin $input]]
        puts [format "clock: [$buffer getName] on [[$input getNet] getName], its SRAMs %.3f to %.3f ns ahead at the\
            slow corner" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        if {abs($surplus) < 0.05} {
            break
        }
        set tap [find_tap $root_net $buffer [expr {$start + $surplus}] $centre_x $centre_y]
        if {$tap eq "" || [lindex $tap 0] eq [$input getNet]} {
            break
        }
        lassign $tap net arrival distance driver
        $input disconnect
        $input connect $net
        $buffer setLocation {*}[$driver getLocation]
        estimate_parasitics -placement
    }
}
detailed_placement

source flow/cts_repair.tcl
