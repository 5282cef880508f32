source flow/config.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set flow_corners [list $corner]
set ::clock_tree_built 1

load_kit
read_db $build/final.odb

# The helper picks its reference registers while the constraints are read, so the parasitics come first.
if {$corner eq "typical"} {
    read_spef $build/final.spef
} else {
    read_spef $build/final.$corner.spef
}
set ::env(FLOW_SDC) $::env(MODE_SDC)
read_constraints

set in [open $::env(MODE_SDC)]
set text [read $in]
close $in

# the clock tree is built in every view of the routed block
set pattern {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock \[all_clocks\])\s*\n\}}
if {[regsub $pattern $text {\1} text] != 1} {
    error "$::env(MODE_SDC): no conditional set_propagated_clock block"
}

# Sign-off counts a budget from the reference register's late clock arrival for an input maximum and an output
# minimum, and from its early arrival for the other two.
set budgets {}
set lines {}
foreach line [split [string trimright $text] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "# Each budget counts from the edge at core_clk plus the clock arrival at the register nearest the mean,"
        lappend lines "# late for an input maximum and an output minimum and early for the others, measured on the routed"
        lappend lines "# layout with the extraction of the $corner corner."
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "$clock: no reference register in '$words'"
        }
        set reference [lindex $words [expr {$at + 1}]]
        set early [get_property $reference arrival_min_rise]
        set late [get_property $reference arrival_max_rise]
        set mean [mean_clock_arrival $clock]
        set options ""
        lappend lines [format "# mean arrival of %s at its registers %.3f ns, at %s %.3f ns early and %.3f ns late" \
            $clock $mean [get_full_name $reference] $early $late]
        if {[get_property [get_clocks $clock] is_generated]} {
            lappend lines "# $clock is generated at a clock gate whose insertion these figures already hold, so its delays"
            lappend lines "# carry -source_latency_included."
            set options " -source_latency_included"
        }
        dict set budgets $variable [list $clock $early $late $options]
        puts [format "%s %s %s: mean %.4f early %.4f late %.4f reference %s" $mode $corner $clock $mean $early $late \
            [get_full_name $reference]]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$} $line \
            -> indent command variable side budget objects]} {
        if {![dict exists $budgets $variable]} {
            error "budget \$$variable is used before it is set: $line"
        }
        lassign [dict get $budgets $variable] clock early late options
        switch $command,$side {
            set_input_delay,max { set delay [expr {$budget + $late}] }
            set_input_delay,min { set delay [expr {$budget + $early}] }
            set_output_delay,max { set delay [expr {$budget - $early}] }
            set_output_delay,min { set delay [expr {$budget - $late}] }
        }
        lappend lines [format "%s%s -clock %s%s -%s %.3f %s" $indent $command $clock $options $side $delay $objects]
        continue
    }
    if {[regexp {at_mean_arrival|_budget|clock_tree_built|/opt/signoff} $line]} {
        error "$::env(MODE_SDC): no plain form for '$line'"
    }
    lappend lines $line
}
if {[dict size $budgets] == 0} {
    error "$::env(MODE_SDC): no port budget found"
}

set out [open $views/${design}_${mode}_$corner.sdc w]
puts $out [join $lines \n]
close $out
