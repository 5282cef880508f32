# Placement times the slow corner alone. From the clock tree on, stages set flow_corners to both corners, so
# that repair sees setup at the slow one and hold at the fast one.
set flow_corners {slow}

proc load_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    if {[llength $::flow_corners] > 1} {
        define_corners {*}$::flow_corners
    }
    foreach corner $::flow_corners {
        foreach lib [concat [dict get $::cell_libs $corner] [dict get $::macro_libs $corner]] {
            if {[llength $::flow_corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Every name in the constraints must match something: the object queries are wrapped while the files are
# read, so an empty match stops the stage instead of leaving a warning in the log.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    set ::unmatched {}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query args [string map [list QUERY $query] {
            set objects [::flow_QUERY {*}$args]
            if {[llength $objects] == 0 && "-quiet" ni $args} {
                lappend ::unmatched [concat QUERY $args]
            }
            return $objects
        }]
    }
    set failed [catch {
        foreach file $::env(FLOW_SDC) {
            read_sdc $file
        }
    } message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} {
        error $message
    }
    if {[llength $::unmatched] > 0} {
        error "constraints that match nothing: [join $::unmatched {; }]"
    }
}

# A spare flip-flop has its clock pin tied low, so it is the one kind of unclocked register that may stand. Its
# lines are taken out of the report, and only when every listed pin is on a tie net.
proc check_constraints {report} {
    check_setup -verbose > $report
    set lines [split [string trimright [read [open $report]]] "\n"]
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]} {
        set tied 0
        foreach line [lrange $lines 1 $count] {
            set iterm [[ord::get_db_block] findITerm [string trim $line]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [constant_of [$iterm getNet]] ne ""} {
                incr tied
            }
        }
        if {$tied == $count} {
            puts "timing setup: $count register clock pins tied low"
            set lines [lrange $lines [expr {$count + 1}] end]
            set out [open $report w]
            puts -nonewline $out [join $lines "\n"]
            close $out
        }
    }
    if {[file size $report] > 0} {
        puts [read [open $report]]
        error "timing setup is incomplete, see $report"
    }
}

proc load_stage {stage} {
    load_kit
    read_db $::build/$stage.odb
    read_constraints
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Cells held FIRM through global placement go back to legalization.
proc release_firm_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc define_supplies {} {
    foreach {net patterns} $::supply_pins {
        set type [expr {$net eq $::power_net ? "-power" : "-ground"}]
        foreach pattern $patterns {
            add_global_connection -net $net -pin_pattern $pattern $type
        }
    }
    set_voltage_domain -name Core -power $::power_net -ground $::ground_net
}

proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

proc report_stage_timing {file} {
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 20 -format end >> $file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Extract the routed wires and time each corner with the spread of the extraction rules around their nominal
# capacitance, as sign-off does.
proc read_extracted_parasitics {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    set in [open $spef]
    set text [read $in]
    close $in
    foreach corner $::flow_corners {
        set scaled [file rootname $spef].$corner.spef
        set out [open $scaled w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::extraction_spread $corner] PF"]
        close $out
        read_spef -corner $corner $scaled
    }
}

# placed standard cells, without fill, decap or tap, by kind
proc report_cell_count {file} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [string match *fill* $name] || [string match *decap* $name]} {
            continue
        }
        if {[string match *antenna* $name]} {
            set kind diode
        } elseif {[string match *tie* $name]} {
            set kind tie
        } elseif {[string match *buf* $name] || [string match *dly* $name]} {
            set kind buffer
        } elseif {[string match *inv* $name]} {
            set kind inverter
        } elseif {[$master isSequential]} {
            set kind register
        } else {
            set kind logic
        }
        dict incr counts $kind
    }
    set out [open $file w]
    puts $out "placed cells [tcl::mathop::+ {*}[dict values $counts]]"
    dict for {kind count} $counts {
        puts $out [format "%-9s %6d" $kind $count]
    }
    close $out
}
