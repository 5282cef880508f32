source flow/config.tcl
source flow/handoff/views_top.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view $::env(PORT_VIEW)
set flow_corners [list $corner]
set ::clock_tree_built 1
set plain_sdc $views/${design}_${mode}_$corner.sdc

proc read_extraction {} {
    if {$::corner eq "typical"} {
        read_spef $::build/final.spef
    } else {
        read_spef $::build/final.$::corner.spef
    }
}

# database: the routed layout with the project's constraints, as sign-off reads it
# plain: the same layout with the hand-off constraints
# abstract: the timing view in a top of its own, with the hand-off constraints
switch $view {
    database - plain {
        load_kit
        read_db $build/final.odb
        read_extraction
        set ::env(FLOW_SDC) [expr {$view eq "database" ? $::env(MODE_SDC) : $plain_sdc}]
        read_constraints
    }
    abstract {
        read_liberty [dict get $cell_libs $corner]
        read_liberty $views/${design}_$corner.lib
        file mkdir $views/work
        write_views_top $views/$design.v $design $views/work/views_top.v
        read_verilog $views/work/views_top.v
        link_design views_top

        # The view holds no clock gate, so the control clock is made at the clock port with the gate's edges, and
        # every port path is judged against its own clock alone, as the layout has no port path between the two.
        # The derate of the constraints applies to the view's clock-to-output arcs, which are written without it.
        set in [open $plain_sdc]
        set text [read $in]
        close $in
        set gate {set ctrl_gates \{\}.*?create_generated_clock -name ctrl_clk [^\n]*\n}
        set top_clock "create_generated_clock -name ctrl_clk -source \[get_ports core_clk\] -master_clock core_clk\
            -edges {1 2 5} -add \[get_ports core_clk\]\n"
        if {$mode eq "func" && [regsub $gate $text $top_clock text] != 1} {
            error "$plain_sdc: no control clock gate query"
        }
        set out [open $views/work/abstract_${mode}_$corner.sdc w]
        puts $out $text
        close $out
        set ::env(FLOW_SDC) $views/work/abstract_${mode}_$corner.sdc
        read_constraints
    }
    default {
        error "PORT_VIEW must be database, plain or abstract, not $view"
    }
}

set groups {
    stack_inputs input {stack_data* stack_valid stack_first stack_frame}
    stack_ready output stack_ready
    depth_outputs output depth_*
    axi_inputs input s_axil_*
    axi_outputs output s_axil_*
    south_inputs input {core_rst_n ctrl_rst_n ctrl_clk_phase scan_en scan_in*}
    scan_outputs output scan_out*
}

# worst slack of each group, clock by clock, and with the reconvergence credit left out
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set rows {}
set credits [expr {$view eq "database" ? {1 0} : {1}}]
foreach crpr $credits {
    set ::sta_crpr_enabled $crpr
    foreach {group direction patterns} $groups {
        set ports [get_ports -filter "direction == $direction" $patterns]
        foreach side {max min} {
            set worst ""
            foreach launch $clocks {
                foreach capture $clocks {
                    set paths [find_timing_paths -from [get_clocks $launch] -through $ports -to [get_clocks $capture] \
                        -path_delay $side -group_path_count 1 -sort_by_slack]
                    if {[llength $paths] == 0} {
                        continue
                    }
                    set path [lindex $paths 0]
                    set slack [get_property $path slack]
                    if {$launch ne $capture} {
                        if {$view eq "abstract"} {
                            continue
                        }
                        lappend rows [list crossing $group $side $crpr $slack \
                            "$launch to $capture [get_full_name [get_property $path startpoint]]"]
                        continue
                    }
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack "[get_full_name [get_property $path startpoint]] to\
                            [get_full_name [get_property $path endpoint]]"]
                    }
                }
            }
            if {$worst eq ""} {
                set worst {none {no timed path}}
            }
            lappend rows [list slack $group $side $crpr {*}$worst]
        }
    }
}

set out [open $views/work/ports_${view}_${mode}_$corner.txt w]
foreach row $rows {
    lassign $row kind group side crpr slack through
    if {$slack ne "none"} {
        set slack [format %.4f $slack]
    }
    puts $out [join [list $kind $group $side $crpr $slack $through] \t]
}
close $out
puts "$view $mode $corner: [llength $rows] rows"
