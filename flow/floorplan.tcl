source flow/config.tcl

load_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
source $rc_script
set_dont_use $dont_use_cells
check_constraints $build/1_floorplan.setup.rpt

# outline from the block's settings, and the utilization that it gives this netlist, scan flip-flops counted at
# their own size
initialize_floorplan -site $site -die_area $die_box_um -core_area $core_box_um

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

lassign $die_box_um die_x0 die_y0 die_x1 die_y1
lassign $core_box_um core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sizes [open $build/1_floorplan.size.rpt w]
puts $sizes [format "cells %.0f um2 with %d scan flip-flops, macros %.0f um2" $cell_area $flop_count $macro_area]
puts $sizes [format "core %.2f x %.2f um, %.3f mm2, utilization %.2f %%" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $sizes [format "die %.2f x %.2f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
close $sizes

# tracks
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_x_pitch -x_offset 0 -y_pitch $track_y_pitch -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros, keep-outs and pins
source [settings_file floorplan.tcl]

# scan flip-flops
# The swap comes before the power grid, because swapping cells under a built grid has crashed on this kit.
swap_scan_flops $scan_twins

define_supplies
connect_supplies
save_stage 1_floorplan
