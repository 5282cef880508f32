# Clock insertion delay and skew of a loaded design with propagated clocks, per clock and corner. Latency is the
# rising edge's arrival at a clock pin, midway between early and late. SRAMs are listed apart, each against the
# registers that capture its read data.

proc clock_arrival {pin clock corner} {
    if {$corner eq ""} {
        with_output_to_variable text {report_arrival -digits 4 $pin}
    } else {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc macro_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc report_clocks {file {corners {}}} {
    if {[llength $corners] == 0} {
        set corners [list ""]
    }
    set macros [macro_masters]
    set out [open $file w]
    puts $out [format "%-10s %-6s %9s %8s %8s %8s %8s" clock corner registers min_ns mean_ns max_ns spread_ns]
    set sram_lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            set registers {}
            set srams {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set time [clock_arrival $pin $name $corner]
                if {$time eq ""} {
                    continue
                }
                if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
                    lappend srams $pin $time
                } else {
                    dict set registers [get_full_name [get_cells -of_objects $pin]] $time
                }
            }
            if {[dict size $registers] == 0} {
                continue
            }
            set times [dict values $registers]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "%-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $name $corner [llength $times] $low [mean $times] \
                $high [expr {$high - $low}]]

            foreach {pin time} $srams {
                set sram [get_cells -of_objects $pin]
                set capture {}
                foreach endpoint [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] \
                        -endpoints_only -only_cells] {
                    set key [get_full_name $endpoint]
                    if {[dict exists $registers $key]} {
                        lappend capture [dict get $registers $key]
                    }
                }
                if {[llength $capture] > 0} {
                    lappend sram_lines [format "%-50s %-6s %8.3f %9d %8.3f %8.3f" [get_full_name $sram] $corner $time \
                        [llength $capture] [mean $capture] [expr {[mean $capture] - $time}]]
                } else {
                    lappend sram_lines [format "%-50s %-6s %8.3f %9s" [get_full_name $sram] $corner $time -]
                }
            }
        }
    }
    puts $out ""
    puts $out [format "%-50s %-6s %8s %9s %8s %8s" sram corner clock_ns capturing mean_ns later_ns]
    puts $out [join $sram_lines \n]
    puts $out ""
    foreach corner $corners {
        foreach check {setup hold} {
            if {$corner eq ""} {
                with_output_to_variable text {report_clock_skew -$check -digits 3}
            } else {
                with_output_to_variable text {report_clock_skew -$check -scene $corner -digits 3}
            }
            puts $out $text
        }
    }
    close $out
}
