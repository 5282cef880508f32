source flow/config.tcl
set flow_corners {slow fast}

load_stage 5_dplace
source flow/$design/place.tcl
source flow/$design/clock.tcl
source flow/sld_decoder_133/clock.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set block [ord::get_db_block]

source flow/cts_gates.tcl

# SRAM clock pins off their nets while the register tree is built, grouped by the net that clocks them
set sram_sources [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    dict lappend sram_sources [[$pin getNet] getName] $pin
    $pin disconnect
}

# register tree
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# One branch for the SRAMs of each source, taken off the output of that source's root buffer and built by the
# tree builder alone. The branch is four to five levels shorter than the register tree, which clocks the SRAMs
# ahead of their read-data registers by the advance that the specification plans for this grade.
set branches {}
dict for {source pins} $sram_sources {
    set roots {}
    foreach iterm [[$block findNet $source] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_root_buffer} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        error "clock: $source drives [llength $roots] root buffers, expected one"
    }
    set root [lindex $roots 0]
    set index [llength $branches]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_branch_$index]
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$root findITerm X] getNet]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    lappend branches [$net getName]
    puts "clock: [llength $pins] SRAMs of $source on [$net getName], off the output of [$root getName]"
}
connect_supplies
clock_tree_synthesis -clk_nets $branches -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
detailed_placement

source flow/cts_repair.tcl
