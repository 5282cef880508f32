# macro field
# The six macro rows fill the core height, so the top and bottom rows lie on the core edge and the height left
# over is shared by the three channels alone.
set band_gap 10.0
set column_gap 40.0
set reference_channel 200.0

# pins
set stack_pin_pitch 8.4
set depth_pin_pitch 6.3
set axil_pin_pitch 2.88
set south_pin_pitch 1.92

source flow/macro_field.tcl

set core_height [expr {$core_y1 - $core_y0}]
set band_channel [expr {($core_height - 6 * $stack_height - 2 * $band_gap) / 3}]
set band_height [expr {2 * $stack_height + $band_channel}]
set east_region [expr {$sram_width + 2 * $macro_halo}]
set field_width [expr {2 * $sram_width + 2 * $macro_halo + $column_gap}]
set west_strip [expr {$core_x1 - $core_x0 - $field_width - $east_region}]
set field_x0 [expr {$core_x0 + $west_strip}]
set field_x1 [expr {$field_x0 + $field_width}]
set field_y1 $core_y1
place_stack_field

# east region
# The reference SRAMs stand turned on the core's north-east corner, pins facing each other across an upright
# correspondence channel, so that the logic column between them and the field stays open from north to south
# beside the mouths of all three band channels. The previous-row SRAM lies on the core's south edge, pins up
# to the unwrapper, under the channel's south mouth.
set turned_width $reference_height
set east_reference_x [expr {$core_x1 - $macro_halo - $turned_width}]
set west_reference_x [expr {$east_reference_x - 2 * $macro_halo - $reference_channel - $turned_width}]
set reference_y [expr {$core_y1 - $sram_width}]
place_macro_at [$block findInst [lindex $reference_srams 0]] $west_reference_x $reference_y R90
place_macro_at [$block findInst [lindex $reference_srams 1]] $east_reference_x $reference_y R270
place_macro_at [$block findInst [lindex $previous_row_srams 0]] [expr {$field_x1 + $macro_halo}] $core_y0 MX
set logic_column [expr {$west_reference_x - $macro_halo - $field_x1}]
puts [format "floorplan: west strip %.2f um, band channels %.2f um, logic column %.2f um" $west_strip $band_channel \
    $logic_column]

# The control interface enters over the logic column and the depth stream leaves under the reference SRAMs.
# The south pins sit in the column gap, since the bottom macro row closes the rest of the south edge.
add_macro_halos
set middle_channel [expr {$field_y1 - $band_height - $band_gap - $stack_height - $band_channel / 2}]
set depth_centre [expr {$reference_y - $macro_halo - $reference_channel / 2}]
set column_middle [expr {$field_x0 + $macro_halo + $sram_width + $column_gap / 2}]
place_edge_pins $middle_channel $depth_centre [expr {$field_x1 + $logic_column / 2}] $column_middle
