# macro field
set west_strip 250.0
set band_channel 140.0
set band_gap 30.0
set column_gap 40.0
set reference_channel 200.0
set previous_row_offset 150.0
set north_share 0.55

# pins
set stack_pin_pitch 8.4
set depth_pin_pitch 6.3
set axil_pin_pitch 4.8
set south_pin_pitch 9.6

source flow/macro_field.tcl

set band_height [expr {2 * $stack_height + $band_channel}]
set field_height [expr {3 * $band_height + 2 * $band_gap}]
set field_x0 [expr {$core_x0 + $west_strip}]
set field_x1 [expr {$field_x0 + 2 * $sram_width + 2 * $macro_halo + $column_gap}]
set spare [expr {$core_y1 - $core_y0 - $field_height}]
set field_y1 [expr {$core_y1 - $north_share * $spare}]
place_stack_field

# east region: the correspondence channel between the reference SRAMs faces the middle band's channel
# and opens on the depth pins; the previous-row SRAM lies under them, pins up to the unwrapper, and clear of
# the field by a corridor that keeps the south band's channel open to the east.
set middle_channel [expr {$field_y1 - $band_height - $band_gap - $stack_height - $band_channel / 2}]
set reference_x [expr {$core_x1 - $macro_halo - $sram_width}]
place_macro_at [$block findInst [lindex $reference_srams 0]] $reference_x \
    [expr {$middle_channel + $reference_channel / 2}] R0
place_macro_at [$block findInst [lindex $reference_srams 1]] $reference_x \
    [expr {$middle_channel - $reference_channel / 2 - $reference_height}] MX
set previous_row_top [expr {$middle_channel - $reference_channel / 2 - $reference_height - $band_channel}]
place_macro_at [$block findInst [lindex $previous_row_srams 0]] [expr {$field_x1 + $previous_row_offset}] \
    [expr {$previous_row_top - $stack_height}] MX

add_macro_halos
place_edge_pins $middle_channel $middle_channel [expr {$die_x1 / 2}] [expr {$die_x1 / 2}]
