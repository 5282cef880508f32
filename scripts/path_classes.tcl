# Worst setup and hold path of each path class of a stage database, on extracted wires where the stage has them.
# PATH_STAGE names the stage (9_finish reads final.CORNER.spef, other stages their own estimate).
source flow/config.tcl
set flow_corners {slow fast}
set stage $::env(PATH_STAGE)
set ::clock_tree_built [expr {[scan $stage %d] >= 6}]
set report $::env(PATH_REPORT)

load_stage $stage
source [settings_file place.tcl]
source [settings_file route.tcl]
set_case_analysis 0 [get_ports $scan_enable_port]
set_routing_layers -signal $signal_min_layer-$signal_max_layer
if {[file exists $build/final.slow.spef] && $stage eq "9_finish"} {
    foreach corner $flow_corners {
        read_spef -corner $corner $build/final.$corner.spef
    }
    set wires extracted
} elseif {$stage in {7_groute 8_droute}} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires placement
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}

# class of a path from its two ends
proc path_class {from to to_clock} {
    set from [string map {\\ {}} $from]
    set to [string map {\\ {}} $to]
    set from_inst [file dirname $from]
    set to_inst [file dirname $to]
    if {$from_inst eq "." || $to_inst eq "."} {
        return ports
    }
    if {$to_clock eq "ctrl_clk" || [string match registers.* $from]} {
        return control
    }
    if {$from_inst in $::macros} {
        return sram_read
    }
    if {$to_inst in $::macros} {
        return sram_input
    }
    if {[string match store.capture* $from] || [string match store.keep* $from]} {
        return capture_select
    }
    foreach {class pattern} {
        store {store.*}
        phase_front {g_band*}
        unwrapper {unwrap.*}
        window_select {match.*}
        output {depth.*}
        writer {writer.* writer_*}
        sequencer {sequence.* status.*}
    } {
        foreach glob $pattern {
            if {[string match $glob $to]} {
                return $class
            }
        }
    }
    return other
}

set classes {sram_read capture_select store sram_input phase_front unwrapper window_select output writer sequencer control
    ports other}
set out [open $report w]
puts $out "stage $stage, wires from $wires"
puts $out [format "%-6s %-15s %9s %9s  %s" check class worst_ns failing "worst path"]
foreach {check delay limit} {setup max 3.0 hold min 0.3} {
    set worst [dict create]
    set failing [dict create]
    set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
    foreach path $ends {
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set to_clock [get_name [get_property $path endpoint_clock]]
        set class [path_class $from $to $to_clock]
        if {$slack < 0} {
            dict incr failing $class
        }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $from $to]
        }
    }

    # the capture selects, whose own paths lie behind the SRAM reads at the same endpoints
    set selects [get_cells {store.capture* store.keep*}]
    set path [lindex [find_timing_paths -path_delay $delay -from $selects -group_path_count 1] 0]
    dict set worst capture_select [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]

    foreach class $::classes {
        if {![dict exists $worst $class]} {
            puts $out [format "%-6s %-15s %9s %9d" $check $class "> $limit" 0]
            continue
        }
        lassign [dict get $worst $class] slack from to
        set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        puts $out [format "%-6s %-15s %9.3f %9d  %s -> %s" $check $class $slack $count $from $to]
    }
}
close $out
puts [read [open $report]]
