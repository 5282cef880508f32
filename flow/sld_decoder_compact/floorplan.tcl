# macro field
# The six macro rows fill the core height, so the top and bottom rows lie on the core edge and the height left
# over is shared by the three channels alone.
set band_gap 10.0
set column_gap 40.0
set reference_channel 200.0

# pins
set stack_pin_pitch 8.4
set depth_pin_pitch 6.3
set axil_pin_pitch 4.8
set south_pin_pitch 1.92

source flow/macro_field.tcl

set core_height [expr {$core_y1 - $core_y0}]
set band_channel [expr {($core_height - 6 * $stack_height - 2 * $band_gap) / 3}]
set band_height [expr {2 * $stack_height + $band_channel}]
set east_column [expr {$sram_width + 2 * $macro_halo}]
set field_width [expr {2 * $sram_width + 2 * $macro_halo + $column_gap}]
set west_strip [expr {$core_x1 - $core_x0 - $field_width - $east_column}]
set field_x0 [expr {$core_x0 + $west_strip}]
set field_x1 [expr {$field_x0 + $field_width}]
set field_y1 $core_y1
place_stack_field
puts [format "floorplan: west strip %.2f um, band channels %.2f um" $west_strip $band_channel]

# east column, beside the field: the reference SRAMs face each other across the correspondence channel, which
# continues the middle band's channel to the depth pins. The previous-row SRAM lies on the core's south edge,
# pins up to the unwrapper, so that the south band's channel opens east onto the unwrapper.
set middle_channel [expr {$field_y1 - $band_height - $band_gap - $stack_height - $band_channel / 2}]
set reference_x [expr {$core_x1 - $macro_halo - $sram_width}]
place_macro_at [$block findInst [lindex $reference_srams 0]] $reference_x \
    [expr {$middle_channel + $reference_channel / 2}] R0
place_macro_at [$block findInst [lindex $reference_srams 1]] $reference_x \
    [expr {$middle_channel - $reference_channel / 2 - $reference_height}] MX
place_macro_at [$block findInst [lindex $previous_row_srams 0]] $reference_x $core_y0 MX

# The control interface enters over the east column, north of the reference SRAMs, and the south pins sit in
# the column gap, since the bottom macro row closes the rest of the south edge.
add_macro_halos
set column_middle [expr {$field_x0 + $macro_halo + $sram_width + $column_gap / 2}]
place_edge_pins $middle_channel $middle_channel [expr {$reference_x + $sram_width / 2}] $column_middle
