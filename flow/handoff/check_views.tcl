source flow/handoff/views_top.tcl
set views $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set corners {slow typical fast}
set failures 0

proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

# ports of the netlist, bit by bit, and a top that holds the block alone
file mkdir $views/work
set ports [write_views_top $views/$design.v $design $views/work/views_top.v]

# every view on its own corner, with every port and no other
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend pins [[$bits next] name]
            }
            $bits finish
        } else {
            lappend pins [$port name]
        }
    }
    $iterator finish
    set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
    verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        "$corner: [llength $pins] pins for [llength $ports] netlist ports [lrange $missing 0 3] [lrange $extra 0 3]"
}

# clock to output at each corner, the clock's tree included
set in [open $views/${design}_func_slow.sdc]
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} [read $in] -> period]} {
    error "${design}_func_slow.sdc: no period for core_clk"
}
close $in
read_verilog $views/work/views_top.v
link_design views_top
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

proc arrival {corner side} {
    with_output_to_variable report [list report_checks -scenes $corner -path_delay $side -to [all_outputs] -format json]
    if {![regexp {"data_arrival_time": ([-0-9.e+]+)} $report -> seconds]} {
        error "no output path at the $corner corner"
    }
    expr {$seconds * 1e9}
}

puts [format "%-8s %12s %12s" corner "latest (ns)" "earliest (ns)"]
set latest {}
set earliest {}
foreach corner $corners {
    dict set latest $corner [arrival $corner max]
    dict set earliest $corner [arrival $corner min]
    puts [format "%-8s %12.3f %12.3f" $corner [dict get $latest $corner] [dict get $earliest $corner]]
}
foreach {faster slower} {fast typical typical slow} {
    verdict [expr {[dict get $latest $faster] < [dict get $latest $slower]
            && [dict get $earliest $faster] < [dict get $earliest $slower]}] \
        "clock to output at the $faster corner under the $slower one's"
}

puts [expr {$failures ? "view check: $failures failed" : "view check: all passed"}]
exit [expr {$failures > 0}]
