# write buses at the west mouth of their band channel
# A write-bus register that feeds the stack SRAMs of one band alone is put in an array at the west mouth of that
# band's channel, and one that feeds the registers of several bands in the west strip beside them. Both stay FIRM
# through global placement. Left free, the placer pulls all buses towards the middle of the field, and their
# branches to the outer bands then crowd the column gap, the only way north and south across the field.
set write_bus_pattern writer.*
set shared_bus_inset 30.0
set mouth_inset 15.0
set mouth_columns 8
set mouth_pitch 6.0

set block [ord::get_db_block]
set channel_middle [dict create]
set band_of_sram [dict create]
set field_west 1e12
foreach inst [$block getInsts] {
    if {![regexp $stack_sram_pattern [string map {\\ {}} [$inst getName]] -> half index]} {
        continue
    }
    set band [expr {$index / 2}]
    dict set band_of_sram [$inst getName] $band
    set box [$inst getBBox]
    dict lappend channel_middle $band [expr {$half == 0 ? [$box yMin] : [$box yMax]}]
    set field_west [expr {min($field_west, [$box xMin] - [ord::microns_to_dbu $macro_halo])}]
}
dict for {band edges} $channel_middle {
    dict set channel_middle $band [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2}]
}

proc anchor {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
}

set registers {}
foreach cell [get_cells -quiet $write_bus_pattern] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend registers $cell
    }
}

# registers of one band, row by row around the middle of the channel
set band_members [dict create]
foreach cell $registers {
    set bands {}
    foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only \
            -only_cells] {
        set inst [sta::sta_to_db_inst $endpoint]
        if {$inst ne "NULL" && [dict exists $band_of_sram [$inst getName]]} {
            lappend bands [dict get $band_of_sram [$inst getName]]
        }
    }
    set bands [lsort -unique $bands]
    if {[llength $bands] == 1} {
        dict lappend band_members $bands [sta::sta_to_db_inst $cell]
    }
}
set band_of_register [dict create]
set pitch_x [ord::microns_to_dbu $mouth_pitch]
set pitch_y [ord::microns_to_dbu [expr {2 * $row_height}]]
dict for {band members} $band_members {
    set rows [expr {([llength $members] + $mouth_columns - 1) / $mouth_columns}]
    set top [expr {[dict get $channel_middle $band] + ($rows - 1) * $pitch_y / 2}]
    set index 0
    foreach entry [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]] {
        set inst [lindex $entry 1]
        set x [expr {$field_west + [ord::microns_to_dbu $mouth_inset] + ($index % $mouth_columns) * $pitch_x}]
        set y [expr {$top - ($index / $mouth_columns) * $pitch_y}]
        anchor $inst $x $y
        dict set band_of_register [$inst getName] [list $band $y]
        incr index
    }
}

# registers that feed several bands
set shared 0
foreach cell $registers {
    set bands {}
    set ys {}
    foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only \
            -only_cells] {
        set inst [sta::sta_to_db_inst $endpoint]
        if {$inst ne "NULL" && [dict exists $band_of_register [$inst getName]]} {
            lassign [dict get $band_of_register [$inst getName]] band y
            lappend bands $band
            lappend ys $y
        }
    }
    if {[llength [lsort -unique $bands]] > 1} {
        anchor [sta::sta_to_db_inst $cell] [expr {$field_west - [ord::microns_to_dbu $shared_bus_inset]}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        incr shared
    }
}
puts "placement: [dict size $band_of_register] write-bus registers at the mouths of their band channels, $shared in the west strip"
