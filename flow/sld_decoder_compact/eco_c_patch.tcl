# ECO C from the derivative's spares: the ambiguous flag only for a default choice, and STATUS bit 2

# flag, in the crossing select
# The flag register's data is the crossing count test. The gate that reads encode_first and previous_usable is
# k_valid, which ECO A's select already uses; synthesis gives it as a NOR with previous_usable inverted, or as its
# complement, a NAND with encode_first inverted.
set function flag
set flag_register [find_inst match.index_ambiguous*]
set several [d_net match.index_ambiguous*]
set steered [reader_of [list [q_net match.encode_first*] [q_net match.previous_usable*]]]
set steer_gate [driver_inst $steered]
set place [middle [list $flag_register [driver_inst $several] $steer_gate]]
switch [[$steer_gate getMaster] getName] {
    sg13g2_nor2b_1 {
        if {[pin_net $steer_gate B_N] ne [q_net match.previous_usable*]} {
            error "the gate of k_valid does not take previous_usable on its inverted input"
        }
        set several_low [spare_gate sg13g2_inv_1 $place [list A $several]]
        set flag [spare_gate sg13g2_nor2_1 $place [list A $several_low B $steered]]
    }
    sg13g2_nand2b_1 {
        if {[pin_net $steer_gate A_N] ne [q_net match.encode_first*]} {
            error "the gate of k_valid's complement does not take encode_first on its inverted input"
        }
        set flag_low [spare_gate sg13g2_nand2_1 $place [list A $several B $steered]]
        set flag [spare_gate sg13g2_inv_1 $place [list A $flag_low]]
    }
    default {
        error "the gate that reads encode_first and previous_usable is [[$steer_gate getMaster] getName]"
    }
}
move_pin [$flag_register findITerm D] $flag

# clear strobe of bit 2, beside those of bits 0 and 1
# Bit 1's strobe is the STATUS write term (low active) with write data bit 1, and bit 2 takes the same term with
# data bit 2. Synthesis puts the control reset into the data term, either after the held-or-port select (a NOR
# with the reset, read through an inverted input) or into the select itself, which bit 2 then copies.
set function clear
set strobe_register [find_inst registers.status_inconsistency_clear*]
set strobe_gate [driver_inst [pin_net $strobe_register D]]
set place [centre $strobe_register]
switch [[$strobe_gate getMaster] getName] {
    sg13g2_nor2b_1 {
        set status_write_low [pin_net $strobe_gate A]
        set data_low [reader_of [list [q_net registers.held_data[2]*] [q_net registers.data_held*]]]
        set data [reader_of [list $data_low] sg13g2_nor2_1]
        set strobe_next [spare_gate sg13g2_nor2_1 $place \
            [list A $status_write_low B [spare_gate sg13g2_inv_1 $place [list A $data]]]]
    }
    sg13g2_nor2_1 {
        set data_gate ""
        foreach pin {A B} other {B A} {
            set candidate [driver_inst [pin_net $strobe_gate $pin]]
            if {[[$candidate getMaster] getName] eq "sg13g2_a22oi_1"
                    && [q_net registers.held_data[1]*] in [lmap input {A1 A2 B1 B2} {pin_net $candidate $input}]} {
                set data_gate $candidate
                set status_write_low [pin_net $strobe_gate $other]
            }
        }
        if {$data_gate eq ""} {
            error "bit 1's strobe reads no select of held and port data bit 1"
        }
        set swaps [dict create [q_net registers.held_data[1]*] [q_net registers.held_data[2]*] \
            [port_data_net s_axil_wdata[1]] [port_data_net s_axil_wdata[2]]]
        set connections {}
        set swapped 0
        foreach input {A1 A2 B1 B2} {
            set net [pin_net $data_gate $input]
            if {[dict exists $swaps $net]} {
                set net [dict get $swaps $net]
                incr swapped
            }
            lappend connections $input $net
        }
        if {$swapped != 2} {
            error "bit 1's data select reads $swapped of held and port data bit 1, not both"
        }
        set data_low [spare_gate sg13g2_a22oi_1 $place $connections]
        set strobe_next [spare_gate sg13g2_nor2_1 $place [list A $status_write_low B $data_low]]
    }
    default {
        error "bit 1's strobe is not a NOR of the write term and the data"
    }
}
set strobe_flop [take_spare sg13g2_sdfrbpq_1 $place $function]
hook_flop $strobe_flop $strobe_next registers.status_inconsistency_clear*
set strobe [output_net $strobe_flop Q]

# sticky bit 2, beside bit 1
# next = not reset and (event or (bit and not (strobe and not phase))), as bit 1 is built
set function status
set bit1 [find_inst status.inconsistency*]
set event [q_net depth.ambiguous_event*]
set core_reset [pin_net [driver_inst [pin_net $bit1 D]] A]
set phase [pin_net [find_inst ctrl_clock_gate.gate_cell] GATE]
set place [centre $bit1]
set status_flop [take_spare sg13g2_sdfrbpq_1 $place $function]
set status [output_net $status_flop Q]
set phase_low [spare_gate sg13g2_inv_1 $place [list A $phase]]
set clear_low [spare_gate sg13g2_nand2_1 $place [list A $strobe B $phase_low]]
set kept_low [spare_gate sg13g2_a21oi_1 $place [list A1 $status A2 $clear_low B1 $event]]
hook_flop $status_flop [spare_gate sg13g2_nor2_1 $place [list A $core_reset B $kept_low]] status.inconsistency*

# read select of s_axil_rdata[2]
# The read data register keeps its value unless a read is taken. The value term of bit 2 is a NAND of two groups
# of address terms, either a gate of its own or the AND pair of the AND-OR-invert that also takes the read
# enable, and gets bit 2 of STATUS as a third input, selected by the STATUS address term of bits 0 and 1.
set function read
set read_register [find_inst registers.s_axil_rdata[2]*]
set hold_gate [driver_inst [pin_net $read_register D]]
if {[catch {reader_inst [list [q_net status.inconsistency*]] sg13g2_a22oi_1} status_gate]} {
    set status_gate [reader_inst [list [q_net status.framing_error$*]] sg13g2_a22oi_1]
    set status_select [partner_net $status_gate [q_net status.framing_error$*]]
} else {
    set status_select [partner_net $status_gate [q_net status.inconsistency*]]
}
if {[[$hold_gate getMaster] getName] eq "sg13g2_a21o_1"} {
    set value_gate [driver_inst [pin_net $hold_gate B1]]
    if {[[$value_gate getMaster] getName] ne "sg13g2_a21oi_1"} {
        error "read value bit 2 does not end in an AND-OR-invert with the read enable"
    }
    set place [middle [list $hold_gate $value_gate [driver_inst $status_select]]]
    set selected_low [spare_gate sg13g2_nand2_1 $place [list A $status_select B $status]]
    set terms_low [spare_gate sg13g2_nand3_1 $place \
        [list A [pin_net $value_gate A1] B [pin_net $value_gate A2] C $selected_low]]
    set terms [spare_gate sg13g2_inv_1 $place [list A $terms_low]]
    set value [spare_gate sg13g2_nor2_1 $place [list A $terms B [pin_net $value_gate B1]]]
    move_pin [$hold_gate findITerm B1] $value
} else {
    set select_gate [driver_inst [pin_net $hold_gate B]]
    set value_gate [driver_inst [pin_net $select_gate A2]]
    if {![string match sg13g2_nand2_* [[$value_gate getMaster] getName]]} {
        error "read value bit 2 does not end in a NAND of two terms"
    }
    set place [middle [list $select_gate $value_gate [driver_inst $status_select]]]
    set selected_low [spare_gate sg13g2_nand2_1 $place [list A $status_select B $status]]
    set value [spare_gate sg13g2_nand3_1 $place [list A [pin_net $value_gate A] B [pin_net $value_gate B] C $selected_low]]
    move_pin [$select_gate findITerm A2] $value
}
