source flow/config.tcl
set flow_corners {slow fast}

load_stage 5_dplace
source flow/$design/place.tcl
source flow/$design/clock.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set block [ord::get_db_block]

# clock gates at the centre of their registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
detailed_placement
estimate_parasitics -placement

# tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# The read path from each SRAM's clock to its hold registers is the tightest in the design. Where the tree gives
# an SRAM a leaf buffer of its own, the clock pin moves up to that buffer's input and the buffer goes, so the
# SRAM is clocked one stage ahead of its registers.
if {$sram_clock_ahead} {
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
}
detailed_placement

# constraints again, with port budgets taken from the built tree
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
source scripts/clock_report.tcl
report_clocks $build/6_cts.clock_tree.rpt $flow_corners

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

connect_supplies
save_stage 6_cts
estimate_parasitics -placement
report_clocks $build/6_cts.clock.rpt $flow_corners
report_stage_timing $build/6_cts.timing.rpt
report_cell_count $build/6_cts.cells.rpt
