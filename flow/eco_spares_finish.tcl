source flow/config.tcl
set flow_corners {slow fast}
set ::clock_tree_built 1
source [settings_file place.tcl]
source [settings_file route.tcl]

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

proc scan_successor {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successor [$output getNet]]
                }
            }
        }
    }
    return $found
}

# the spliced layout, with the spares that the change left alone dont_touch again, as the derivative has them
load_kit
read_def $build/final.def
read_constraints
source $rc_script
source $build/eco_logic.nets.tcl
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [$inst getName] ni $used_spares
            && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr kept
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
puts "eco finish: $kept spare gates and ties dont_touch"

# final views in functional mode
set_case_analysis 0 [get_ports $scan_enable_port]
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc $build/final.sdc
read_extracted_parasitics $build/final.spef
report_stage_timing $build/eco.timing.rpt
report_cell_count $build/eco.cells.rpt
source scripts/clock_report.tcl
report_clocks $build/eco.clock.rpt $flow_corners
report_design_area > $build/eco.area.rpt

# paths through the spares that the change took
set pins {}
foreach name $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
}
set file $build/eco.paths_after.rpt
file delete $file
foreach delay {max min} {
    report_checks -path_delay $delay -through $pins -group_path_count 12 -format end >> $file
    report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
}
lassign [worst_slacks] setup hold

# chains from each scan input
set out [open $build/eco.scan.rpt w]
set total 0
for {set chain 0} {[$block findBTerm [format $scan_in_pattern $chain]] ne "NULL"} {incr chain} {
    set net [$block findNet [format $scan_in_pattern $chain]]
    set members {}
    while {[llength [set next [scan_successor $net]]] == 1} {
        set inst [[lindex $next 0] getInst]
        lappend members [$inst getName]
        set net [[$inst findITerm Q] getNet]
    }
    puts $out "chain $chain length [llength $members]"
    foreach name $members {
        puts $out "  $name[expr {$name in $used_spares ? "  spare" : ""}]"
    }
    incr total [llength $members]
}
close $out
puts "eco finish: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $total flip-flops in chains"

# No repair may follow a metal-only change, so a miss stops the stage for another choice of spares or taps.
if {$setup < 0 || $hold < 0} {
    error "revision C misses timing on its extracted wires, see $build/eco.timing.rpt"
}
