# macro field
set west_strip 150.0
set band_channel 200.0
set column_gap 40.0
set back_gap 30.0

# The corridor is centred on the stack link's and the depth stream's pins, which stay where the low-power
# revision has them.
set link_centre 945.70

# pins
set stack_pin_pitch 8.4
set depth_pin_pitch 6.3
set axil_pin_pitch 4.8
set south_pin_pitch 9.6

set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]
set die_box [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die_box xMax]]
set die_y1 [ord::dbu_to_microns [$die_box yMax]]

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_macro_at {inst x y orient} {
    set x [snap $x $::core_x0 $::track_x_pitch]
    set y [snap $y $::core_y0 $::track_y_pitch]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc add_keepout {x0 y0 x1 y1} {
    odb::dbBlockage_create $::block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# macros by master and path
set stack_srams [dict create]
set reference_srams {}
set previous_row_srams {}
set unknown {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $stack_macro && [regexp $stack_sram_pattern $name -> half band]} {
        dict set stack_srams $half,$band $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend reference_srams $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [string match *unwrap* $name]} {
        lappend previous_row_srams $inst
    } else {
        lappend unknown $name
    }
}
if {[dict size $stack_srams] != 6 || [llength $reference_srams] != 2 || [llength $previous_row_srams] != 1
        || [llength $unknown] > 0} {
    error "expected 6 stack, 2 reference and 1 previous-row SRAMs, found [dict size $stack_srams],\
        [llength $reference_srams] and [llength $previous_row_srams], and [llength $unknown] others"
}
set reference_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reference_srams]

set sram_width [ord::dbu_to_microns [[$db findMaster $stack_macro] getWidth]]
set stack_height [ord::dbu_to_microns [[$db findMaster $stack_macro] getHeight]]
set reference_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight]]

# bands in one row, band 0 to the west
# In each band half 0 lies above in R0 with its pins down and half 1 below in MX with its pins up, so that the
# two read buses meet in the band channel. The three channels line up into one corridor from the west strip to
# the east column.
set field_x0 [expr {$core_x0 + $west_strip}]
set field_x1 [expr {$field_x0 + 3 * $sram_width + 2 * $macro_halo + 2 * $column_gap}]
set channel_y0 [expr {$link_centre - $band_channel / 2}]
set channel_y1 [expr {$link_centre + $band_channel / 2}]
for {set band 0} {$band < 3} {incr band} {
    set x [expr {$field_x0 + $macro_halo + $band * ($sram_width + $column_gap)}]
    place_macro_at [dict get $stack_srams 0,$band] $x $channel_y1 R0
    place_macro_at [dict get $stack_srams 1,$band] $x [expr {$channel_y0 - $stack_height}] MX
}

# east macros in band 2's column
# The lower reference SRAM stands back to back with band 2, the upper one on the core's north edge, and the
# correspondence unit takes the channel between them, which opens east onto the east column. The previous-row
# SRAM lies on the core's south edge with its pins up to the unwrapper under band 2.
set band_box [box_um [dict get $stack_srams 0,2]]
set east_x [lindex $band_box 0]
set east_x1 [lindex $band_box 2]
set band_top [lindex $band_box 3]
set band_bottom [lindex [box_um [dict get $stack_srams 1,2]] 1]
set upper_y [expr {$core_y0 + floor(($core_y1 - $reference_height - $core_y0) / $track_y_pitch) * $track_y_pitch}]
place_macro_at [lindex $reference_srams 0] $east_x $upper_y R0
place_macro_at [lindex $reference_srams 1] $east_x [expr {$band_top + $back_gap}] MX
place_macro_at [lindex $previous_row_srams 0] $east_x $core_y0 MX

lassign [box_um [lindex $reference_srams 1]] lower_x0 lower_y0 lower_x1 lower_y1
set previous_top [lindex [box_um [lindex $previous_row_srams 0]] 3]
puts [format "floorplan: corridor %.2f to %.2f um, east column %.2f um, reference channel %.2f um, unwrapper %.2f um" \
    $channel_y0 $channel_y1 [expr {$core_x1 - $field_x1}] [expr {$upper_y - $lower_y1}] [expr {$band_bottom - $previous_top}]]

# keep-outs: column gaps beside each macro row, the back-to-back gap, and a halo round every macro
for {set band 0} {$band < 2} {incr band} {
    foreach half {0 1} {
        lassign [box_um [dict get $stack_srams $half,$band]] x0 y0 x1 y1
        add_keepout $x1 $y0 [expr {$x1 + $column_gap}] $y1
    }
}
add_keepout [expr {$east_x - $macro_halo}] $band_top [expr {$east_x1 + $macro_halo}] $lower_y0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_um $inst] x0 y0 x1 y1
        add_keepout [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] \
            [expr {$y1 + $macro_halo}]
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, each edge in reading order from its low end, as the low-power revision has them
proc pin_row {names edge centre pitch} {
    set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        if {$edge in {west east}} {
            set y [snap $position 0 $::track_y_pitch]
            set x [expr {$edge eq "west" ? 0 : $::die_x1}]
            place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
        } else {
            set x [snap $position 0 $::track_x_pitch]
            set y [expr {$edge eq "south" ? 0 : $::die_y1}]
            place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set stack_pins [concat [bus stack_data 64] stack_valid stack_first stack_frame stack_ready]
set depth_pins [concat depth_valid depth_first depth_last depth_frame [bus depth_flags 4] [bus depth_disparity 16]]
set axil_pins [concat \
    s_axil_awvalid s_axil_awready [bus s_axil_awaddr 12] \
    s_axil_wvalid s_axil_wready [bus s_axil_wstrb 4] [bus s_axil_wdata 32] \
    s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
    s_axil_arvalid s_axil_arready [bus s_axil_araddr 12] \
    s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
set south_pins [concat [bus scan_in 8] core_rst_n ctrl_rst_n ctrl_clk_phase core_clk scan_en [bus scan_out 8]]

pin_row $stack_pins west $link_centre $stack_pin_pitch
pin_row $depth_pins east $link_centre $depth_pin_pitch
pin_row $axil_pins north [expr {$die_x1 / 2}] $axil_pin_pitch
pin_row $south_pins south [expr {$die_x1 / 2}] $south_pin_pitch

set placed_pins [concat $stack_pins $depth_pins $axil_pins $south_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
        error "port [$bterm getName] has no place on an edge"
    }
}
