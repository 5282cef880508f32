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

# macros by master and path
set stack_srams {}
set reference_srams {}
set previous_row_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend reference_srams $name
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [string match *unwrap* $name]} {
        lappend previous_row_srams $name
    } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend stack_srams $name
    }
}
if {[llength $stack_srams] != 12 || [llength $reference_srams] != 2 || [llength $previous_row_srams] != 1} {
    error "expected 12 stack, 2 reference and 1 previous-row SRAMs, found [llength $stack_srams],\
        [llength $reference_srams] and [llength $previous_row_srams]"
}
set reference_srams [lsort -dictionary $reference_srams]

set db [ord::get_db]
set sram_width [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]]
set stack_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]]
set reference_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight]]

# Stack field of three bands, f = 0 to the north, from its west edge and its top
# SRAM (h, i) holds pattern rows 2i and 2i + 1 of half h. Band f takes i = 2f and 2f + 1, half 0 in its
# upper row (R0, pins down), half 1 under its twin (MX, pins up).
proc place_stack_field {} {
    global block stack_srams stack_sram_pattern stack_height sram_width macro_halo band_rows
    global field_x0 field_x1 field_y1 band_height band_gap band_channel column_gap
    set band_rows {}
    foreach name $stack_srams {
        if {![regexp $stack_sram_pattern [string map {\\ {}} $name] -> half index]} {
            error "can't read half and index from $name"
        }
        set band [expr {$index / 2}]
        set x [expr {$field_x0 + $macro_halo + ($index % 2) * ($sram_width + $column_gap)}]
        set band_top [expr {$field_y1 - $band * ($band_height + $band_gap)}]
        set inst [$block findInst $name]
        if {$half == 0} {
            place_macro_at $inst $x [expr {$band_top - $stack_height}] R0
        } else {
            place_macro_at $inst $x [expr {$band_top - $band_height}] MX
        }
        dict set band_rows $band,$half [$inst getBBox]
    }

    # back-to-back gaps between bands, from the macros as placed
    for {set band 0} {$band < 2} {incr band} {
        set upper [dict get $band_rows $band,1]
        set lower [dict get $band_rows [expr {$band + 1}],0]
        add_keepout $field_x0 [ord::dbu_to_microns [$lower yMax]] $field_x1 [ord::dbu_to_microns [$upper yMin]]
    }

    # column gaps
    # The gap between the two macros of a row is the only way north and south across the field, for the clock,
    # reset and scan enable trees from the south pins, so it is kept free of cells and twice the two halos wide.
    set column_x [expr {$field_x0 + $macro_halo + $sram_width}]
    dict for {row box} $band_rows {
        add_keepout $column_x [ord::dbu_to_microns [$box yMin]] [expr {$column_x + $column_gap}] \
            [ord::dbu_to_microns [$box yMax]]
    }
}

# halos around every macro, for placement and the power grid
proc add_macro_halos {} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        add_keepout [expr {[ord::dbu_to_microns [$box xMin]] - $::macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $::macro_halo}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $::macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $::macro_halo}]
    }
    cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

# pins, each edge in reading order from its low end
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

# every port on an edge: west the stack link, east the depth stream, north AXI4-Lite, south clock, resets and scan
proc place_edge_pins {west_centre east_centre north_centre south_centre} {
    global stack_pins depth_pins axil_pins south_pins
    pin_row $stack_pins west $west_centre $::stack_pin_pitch
    pin_row $depth_pins east $east_centre $::depth_pin_pitch
    pin_row $axil_pins north $north_centre $::axil_pin_pitch
    pin_row $south_pins south $south_centre $::south_pin_pitch

    set placed_pins [concat $stack_pins $depth_pins $axil_pins $south_pins]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
            error "port [$bterm getName] has no place on an edge"
        }
    }
}
