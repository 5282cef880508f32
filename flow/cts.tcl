source flow/config.tcl
set flow_corners {slow fast}

load_stage 5_dplace
source [settings_file place.tcl]
source [settings_file clock.tcl]
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set block [ord::get_db_block]

source flow/cts_gates.tcl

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

source flow/cts_repair.tcl
