source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
set eco_name $::env(ECO_NAME)
set start $::env(ECO_START)
set prefix eco_$eco_name

source flow/$design/place.tcl
source flow/$design/clock.tcl
source flow/$design/route.tcl
source flow/$design/eco_$eco_name.tcl
source $build/patch.tcl

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the layout"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every edit goes through these two, so that the nets whose pins changed can be routed again.
proc eco_connect {iterm net} {
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

proc eco_disconnect {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
        $iterm disconnect
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::touched_nets $name 1
    return $net
}

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "can't create $name of $master"
    }
    dict set ::new_cells $name $inst
    return $inst
}

# net of a cone input in the layout: a register's or macro's output pin, or an input port behind its buffer
proc source_net {source} {
    switch [lindex $source 0] {
        pin {
            lassign $source - name pin index
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm "$pin\[$index\]"]
            }
            if {$iterm eq "NULL"} {
                error "no pin $pin of $name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                regsub {\$.*$} $name {} word
                set net [new_net [string map {[ \\[ ] \\]} $word]]
                eco_connect $iterm $net
            }
            return $net
        }
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $source 1]]
            if {$bterm eq "NULL"} {
                error "no port [lindex $source 1]"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                    return [[output_iterm $buffer] getNet]
                }
            }

            # A port whose load is not one buffer (repair may leave an inverter there) gets a buffer for the
            # patch, since sign-off allows no logic on a port net.
            set port [lindex $source 1]
            if {![dict exists $::port_buffers $port]} {
                set buffer [new_cell sg13g2_buf_1 ${::prefix}_port_[dict size $::port_buffers]]
                eco_connect [$buffer findITerm A] $net
                set output [new_net [$buffer getName]_net]
                eco_connect [output_iterm $buffer] $output
                dict set ::port_buffers $port $output
            }
            return [dict get $::port_buffers $port]
        }
    }
    error "cone input $source has no net"
}

# Take away the gates that fed only a disconnected pin, back to registers, macros, ports and the clock tree.
proc sweep_dead {net} {
    if {[llength [$net getBTerms]] > 0 || [load_count $net] > 0 || [$net getSigType] eq "CLOCK"} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    dict set ::removed_cells [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_dead $input
    }
}

# first cell up a clock net that is not a buffer: a clock gate, or the port
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
        return [dict get $::clock_sources $name]
    }
    set driver [net_driver $net]
    if {[llength [$net getBTerms]] > 0} {
        set source [list port [[lindex [$net getBTerms] 0] getName]]
    } elseif {$driver eq ""} {
        set source open
    } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set source [clock_source [[[$driver getInst] findITerm A] getNet]]
    } else {
        set source [list cell [[$driver getInst] getName]]
    }
    dict set ::clock_sources $name $source
    return $source
}

# the nearest net of the candidates that has room for another load, by its driver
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

# clock leaves: nets from a tree buffer into register clock pins, by the cell or port at the top of their branch
proc clock_leaves {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$clock getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict set leaves [clock_source $net] [$net getName] $net
        }
    }
    return $leaves
}

proc scan_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [[output_iterm [$iterm getInst]] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_successor $output]
            }
        }
    }
    return $found
}

# chains from each scan input, through buffers, inverters and delay cells
proc report_scan_chains {file} {
    set out [open $file w]
    set total 0
    for {set chain 0} {[[ord::get_db_block] findBTerm [format $::scan_in_pattern $chain]] ne "NULL"} {incr chain} {
        set net [[ord::get_db_block] findNet [format $::scan_in_pattern $chain]]
        set members {}
        while {[llength [set next [scan_successor $net]]] == 1} {
            set inst [[lindex $next 0] getInst]
            lappend members [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
        puts $out "chain $chain length [llength $members]"
        foreach name $members {
            puts $out "  $name[expr {[dict exists $::new_cells $name] ? "  new" : ""}]"
        }
        incr total [llength $members]
    }
    close $out
    return $total
}

# Each new cell goes to the middle of the drivers of its inputs and the loads of its outputs, a few rounds over.
proc spread_cells {names} {
    set places [dict create]
    set moving [dict create]
    foreach name $names {
        dict set moving $name 1
    }
    for {set round 0} {$round < 12} {incr round} {
        foreach name $names {
            set inst [dict get $::new_cells $name]
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])
                            || ([$iterm isOutputSignal] && ![$other isInputSignal])} {
                        continue
                    }
                    set other_name [$neighbour getName]
                    if {[dict exists $moving $other_name]} {
                        if {[dict exists $places $other_name]} {
                            lappend points [dict get $places $other_name]
                        }
                    } else {
                        lappend points [centre $neighbour]
                    }
                }
            }
            if {[llength $points] > 0} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                dict set places $name [list $x $y]
            }
        }
    }
    foreach name $names {
        if {![dict exists $places $name]} {
            error "$name has no placed neighbour"
        }
        lassign [dict get $places $name] x y
        set inst [dict get $::new_cells $name]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Legalize the new cells alone: every other cell is LOCKED for the step and gets its own status back.
proc place_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {![dict exists $::new_cells [$inst getName]] && $status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# A constant pin joins the nearest tie net of its value with room, or a new tie cell beside it.
proc tie_pin {iterm value} {
    set master [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
    set place [centre [$iterm getInst]]
    set reach [ord::microns_to_dbu $::eco_tie_reach]
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [load_count $net] >= $::tie_group_size} {
            continue
        }
        set gap [distance [centre $inst] $place]
        if {$gap <= $reach && ($best eq "" || $gap < $best_distance)} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        set tie [new_cell $master ${::prefix}_tie_[incr ::tie_count]]
        set best [new_net [$tie getName]_net]
        eco_connect [output_iterm $tie] $best
        lassign $place x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
    }
    eco_connect $iterm $best
}

proc report_eco_paths {file registers cells} {
    set endpoints [lmap name $registers {sta::find_pin [[find_inst $name] getName]/D}]
    file delete $file
    foreach delay {max min} {
        report_checks -path_delay $delay -to $endpoints -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
        if {[llength $cells] > 0} {
            set pins {}
            foreach name $cells {
                set inst [find_inst $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                    }
                }
            }
            report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
        }
    }
}

proc worst_slacks {} {
    set slacks {}
    foreach delay {max min} {
        with_output_to_variable text {report_worst_slack -$delay -digits 4}
        if {![regexp {worst slack\s+\S+\s+([-0-9.]+)} $text -> slack]} {
            error "no worst slack in: $text"
        }
        lappend slacks $slack
    }
    return $slacks
}

# worst setup and hold slack at the pins that the patch drives
proc pin_slacks {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# net name, then each pin with its cell's master, so that a resized cell counts as a change of its nets
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] / [[[$iterm getInst] getMaster] getName]
        }]]
    }
    return $pins
}

# Route the nets whose pins changed since the last call, from their wires taken away.
proc route_touched {} {
    foreach name [dict keys $::touched_nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::routed_nets $name 1
    }
    set ::touched_nets [dict create]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::signal_min_layer -top_routing_layer $::signal_max_layer \
        -output_drc $::build/eco.drc.rpt -verbose 1
}

# Stop if any start cell has left its place.
proc check_unmoved {} {
    set moved {}
    dict for {name entry} $::start_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2])} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
    }
    return $moved
}

# start
load_kit
read_db $start.odb
read_constraints
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer
foreach corner $flow_corners {
    read_spef -corner $corner $start.$corner.spef
}
set block [ord::get_db_block]
set new_cells [dict create]
set removed_cells [dict create]
set touched_nets [dict create]
set routed_nets [dict create]
set clock_sources [dict create]
set port_buffers [dict create]
set tie_count 0

set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set changed_registers [lmap entry $eco_patch_rewired {lindex $entry 0}]
report_eco_paths $build/eco.paths_before.rpt $changed_registers {}
lassign [worst_slacks] setup_before hold_before
lassign [pin_slacks [lmap name $changed_registers {sta::find_pin [[find_inst $name] getName]/D}]] \
    setup_patch_before hold_patch_before
set chains_before [report_scan_chains $build/eco.scan_before.rpt]

# fill out of the way; it comes back the same wherever no new cell stands
remove_fillers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new registers as scan flip-flops, the cones as gates
foreach entry $eco_patch_registers {
    lassign $entry name master
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
    }
    new_cell $master [string map {[ \\[ ] \\]} $name]
}
set wiring {}
set count 0
foreach entry $eco_patch_cells {
    lassign $entry name master connections
    lappend wiring [new_cell $master ${prefix}_cell_$count] $connections
    incr count
}
foreach entry $eco_patch_registers {
    lappend wiring [find_inst [lindex $entry 0]] [lindex $entry 2]
}

# cone inputs come from the layout, every other net of the cones is new
proc patch_net {key} {
    if {![dict exists $::patch_nets $key]} {
        if {[dict exists $::eco_patch_sources $key]} {
            dict set ::patch_nets $key [source_net [dict get $::eco_patch_sources $key]]
        } else {
            dict set ::patch_nets $key [new_net ${::prefix}_net_[dict size $::patch_nets]]
        }
    }
    return [dict get $::patch_nets $key]
}

proc is_constant {key} {
    expr {[dict exists $::eco_patch_sources $key] && [lindex [dict get $::eco_patch_sources $key] 0] eq "constant"}
}

set patch_nets [dict create]
set constants {}
foreach {inst connections} $wiring {
    foreach {pin key} $connections {
        set iterm [$inst findITerm $pin]
        if {[is_constant $key]} {
            lappend constants $iterm [lindex [dict get $eco_patch_sources $key] 1]
        } else {
            eco_connect $iterm [patch_net $key]
        }
    }
}

# changed registers onto their new data, and the old cones swept
set old_nets {}
foreach entry $eco_patch_rewired {
    lassign $entry name key
    set iterm [[find_inst $name] findITerm D]
    lappend old_nets [[eco_disconnect $iterm] getName]
    if {[is_constant $key]} {
        lappend constants $iterm [lindex [dict get $eco_patch_sources $key] 1]
    } else {
        eco_connect $iterm [patch_net $key]
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep_dead $net
    }
}
puts "eco: [dict size $new_cells] cells and [dict size $patch_nets] nets of the patch, [dict size $removed_cells] cells swept"

# clock leaf, scan enable and chain place of each new flip-flop, near where its logic puts it
spread_cells [dict keys $new_cells]
set leaves [clock_leaves]
set enables [dict create]
foreach inst [scan_flops] {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
        dict set enables [$net getName] $net
    }
}
set start_flops [lmap inst [scan_flops] {expr {[dict exists $new_cells [$inst getName]] ? [continue] : $inst}}]
set attachments {}
foreach entry $eco_patch_registers {
    set inst [find_inst [lindex $entry 0]]
    set name [$inst getName]
    set place [centre $inst]

    set reference ""
    foreach {pattern register} $eco_clock_references {
        if {[string match $pattern $name]} {
            set reference $register
            break
        }
    }
    if {$reference eq ""} {
        error "no clock reference for $name"
    }
    set source [clock_source [[[find_inst $reference] findITerm CLK] getNet]]
    if {![dict exists $leaves $source]} {
        error "$reference is on no clock leaf"
    }
    set leaf [nearest_net [dict values [dict get $leaves $source]] $place $clock_cluster_size]
    if {$leaf eq ""} {
        error "every leaf of $source holds $clock_cluster_size sinks, none is free for $name"
    }
    eco_connect [$inst findITerm CLK] $leaf

    # The flip-flop goes beside its leaf buffer, so that the leaf keeps its short wires and its skew.
    lassign [centre [[net_driver $leaf] getInst]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    set place [centre $inst]

    set enable [nearest_net [dict values $enables] $place $scan_enable_fanout]
    if {$enable eq ""} {
        error "no scan enable net has room for $name"
    }
    eco_connect [$inst findITerm SCE] $enable

    set neighbours [lsort -integer -index 0 [lmap flop $start_flops {list [distance [centre $flop] $place] $flop}]]
    set previous ""
    foreach neighbour $neighbours {
        set next [scan_successor [[[lindex $neighbour 1] findITerm Q] getNet]]
        if {[llength $next] == 1} {
            set previous [lindex $neighbour 1]
            break
        }
    }
    if {$previous eq ""} {
        error "no scan flip-flop with a successor for $name"
    }
    set next [lindex $next 0]
    set link [eco_disconnect $next]
    eco_connect [$inst findITerm SCD] $link
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        eco_connect $output [new_net ${prefix}_net_[dict size $patch_nets]_scan]
    }
    eco_connect $next [$output getNet]
    lappend attachments [list $name [lindex $source 1] [$leaf getName] [$enable getName] [$previous getName] \
        [[$next getInst] getName]]
}

# legal places for the new cells, then ties beside them
set flops [lmap entry $eco_patch_registers {[find_inst [lindex $entry 0]] getName}]
spread_cells [lmap name [dict keys $new_cells] {expr {$name in $flops ? [continue] : $name}}]
place_new_cells
set placed [dict keys $new_cells]
foreach {iterm value} $constants {
    tie_pin $iterm $value
}
if {[dict size $new_cells] > [llength $placed]} {
    place_new_cells
}

check_unmoved

# route the touched nets, then extract
unset_case_analysis [get_ports $scan_enable_port]
route_touched
read_extracted_parasitics $build/final.spef
lassign [worst_slacks] setup_routed hold_routed
puts "eco: routed, setup [format %.3f $setup_routed] ns, hold [format %.3f $hold_routed] ns"

# One repair on extracted wires: slew, load and fanout always, timing where the patch endpoints need it. Every
# start cell, and every start net that the patch left alone, is dont_touch for it, so that only the patch's own
# logic changes.
set endpoints {}
foreach entry $eco_patch_rewired {
    lappend endpoints [sta::find_pin [[find_inst [lindex $entry 0]] getName]/D]
}
foreach entry $eco_patch_registers {
    set name [[find_inst [lindex $entry 0]] getName]
    lappend endpoints [sta::find_pin $name/D] [sta::find_pin $name/SCD]
}
foreach entry $attachments {
    lappend endpoints [sta::find_pin [lindex $entry 5]/SCD]
}
lassign [pin_slacks $endpoints] setup_patch hold_patch
puts "eco: patch endpoints at setup [format %.3f $setup_patch] ns, hold [format %.3f $hold_patch] ns"

set pins_before [net_pins]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $routed_nets $name] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_route -start_incremental
repair_design
if {$setup_patch < $routed_setup_margin || $setup_routed < 0} {
    repair_timing -setup -setup_margin $routed_setup_margin -skip_cell_moves
}
if {$hold_patch < $routed_hold_margin || $hold_routed < 0} {
    repair_timing -hold -hold_margin $routed_hold_margin -skip_cell_moves
}
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $new_cells $name]} {
        dict set new_cells $name $inst
        lappend repair_cells $name
    }
}
place_new_cells
foreach object $held {
    $object setDoNotTouch 0
}
set pins_after [net_pins]
set held_changes {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[dict exists $start_nets $name] && ![dict exists $routed_nets $name]} {
            lappend held_changes $name
        }
        dict set touched_nets $name 1
    }
}
if {[llength $held_changes] > 0} {
    error "repair changed [llength $held_changes] start nets that the patch left alone, such as [lrange $held_changes 0 4]"
}
route_touched
read_extracted_parasitics $build/final.spef
lassign [pin_slacks $endpoints] setup_patch hold_patch
puts "eco: [llength $repair_cells] cells of repair, patch endpoints at setup [format %.3f $setup_patch] ns,\
    hold [format %.3f $hold_patch] ns"
check_antennas -report_file $build/eco.antenna.rpt
set violations [expr {[file exists $build/eco.drc.rpt] ? [file size $build/eco.drc.rpt] : 0}]
if {$violations > 0} {
    error "the router left violations, see $build/eco.drc.rpt"
}

# fill, supplies and checks
filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# final views in functional mode, as the base writes them
set_case_analysis 0 [get_ports $scan_enable_port]
save_stage eco
file copy -force $build/eco.odb $build/final.odb
file copy -force $build/eco.def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc
read_extracted_parasitics $build/final.spef
lassign [worst_slacks] setup_after hold_after
report_stage_timing $build/eco.timing.rpt
report_cell_count $build/eco.cells.rpt
source scripts/clock_report.tcl
report_clocks $build/eco.clock.rpt $flow_corners
report_design_area > $build/eco.area.rpt
report_eco_paths $build/eco.paths_after.rpt [concat $changed_registers [lmap entry $eco_patch_registers {lindex $entry 0}]] \
    [lmap name [dict keys $new_cells] {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
set chains_after [report_scan_chains $build/eco.scan.rpt]

# changes against the start
set moved [check_unmoved]
set added {}
set resized {}
set removed [dict keys $removed_cells]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        lappend added $name $master
    } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
        lappend resized $name
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL" && $name ni $removed} {
        lappend removed $name
    }
}
set kinds [dict create]
foreach {name master} $added {
    if {[string match *tie* $master]} {
        dict incr kinds tie
    } elseif {$name in $repair_cells} {
        dict incr kinds repair
    } elseif {[[[ord::get_db] findMaster $master] isSequential]} {
        dict incr kinds flip-flop
    } else {
        dict incr kinds gate
    }
}
set out [open $build/eco.changes.rpt w]
puts $out [format "%-22s %d (%s)" "cells added" [expr {[llength $added] / 2}] \
    [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]]
puts $out [format "%-22s %d" "cells removed" [llength $removed]]
puts $out [format "%-22s %d" "cells resized" [llength $resized]]
puts $out [format "%-22s %d of %d" "cells moved" [llength $moved] [dict size $start_cells]]
set rerouted [llength [lmap name [dict keys $routed_nets] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
puts $out [format "%-22s %d" "nets routed again" $rerouted]
puts $out [format "%-22s %d before, %d after" "scan flip-flops" $chains_before $chains_after]
puts $out [format "%-22s %.3f ns before, %.3f ns after" "worst setup slack" $setup_before $setup_after]
puts $out [format "%-22s %.3f ns before, %.3f ns after" "worst hold slack" $hold_before $hold_after]
puts $out [format "%-22s %.3f ns before, %.3f ns after" "patch setup slack" $setup_patch_before $setup_patch]
puts $out [format "%-22s %.3f ns before, %.3f ns after" "patch hold slack" $hold_patch_before $hold_patch]
puts $out "\nnew flip-flop, clock source, clock leaf, scan enable net, scan predecessor, scan successor"
foreach entry $attachments {
    puts $out "  [join $entry {, }]"
}
puts $out "\nadded"
foreach {name master} $added {
    puts $out "  $name $master"
}
puts $out "\nremoved"
foreach name $removed {
    puts $out "  $name [expr {[dict exists $removed_cells $name] ? [dict get $removed_cells $name] : {}}]"
}
puts $out "\nresized"
foreach name $resized {
    puts $out "  $name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]"
}
close $out
set in [open $build/eco.changes.rpt]
puts [join [lrange [split [read $in] \n] 0 9] \n]
close $in
if {[llength $added] / 2 > $eco_cell_limit} {
    error "[expr {[llength $added] / 2}] cells added, over the limit of $eco_cell_limit"
}
