# write buses at the west end of their band channel
# A write-bus register that feeds the SRAMs of one band alone is put in an array at the west end of that band's
# channel, and one that feeds the registers of several bands in the west strip beside band 0. Both stay FIRM
# through global placement. The buses of bands 1 and 2 then cross the channels west of them once, as registered
# wires, and the branches to both SRAMs of a band start inside its own channel.
set write_bus_pattern writer.*
set shared_bus_inset 30.0
set mouth_inset 15.0
set mouth_columns 8
set mouth_pitch 6.0

set block [ord::get_db_block]
set channel_middle [dict create]
set channel_west [dict create]
set band_of_sram [dict create]
foreach inst [$block getInsts] {
    if {![regexp $stack_sram_pattern [string map {\\ {}} [$inst getName]] -> half band]} {
        continue
    }
    dict set band_of_sram [$inst getName] $band
    set box [$inst getBBox]
    dict lappend channel_middle $band [expr {$half == 0 ? [$box yMin] : [$box yMax]}]
    dict set channel_west $band [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo]}]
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
    set west [dict get $channel_west $band]
    set index 0
    foreach entry [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]] {
        set inst [lindex $entry 1]
        set x [expr {$west + [ord::microns_to_dbu $mouth_inset] + ($index % $mouth_columns) * $pitch_x}]
        set y [expr {$top - ($index / $mouth_columns) * $pitch_y}]
        anchor $inst $x $y
        dict set band_of_register [$inst getName] [list $band $y]
        incr index
    }
}

# registers that feed several bands
set field_west [tcl::mathfunc::min {*}[dict values $channel_west]]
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
puts "placement: [dict size $band_of_register] write-bus registers at the west ends of their band channels, $shared in the west strip"

# reference slice beside the write data
# The slice registers load on the reference beats alone, so they stand next to the write-data register that
# feeds each of them, and the long wire to the reference buffer moves on those beats only.
set slice_offset [ord::microns_to_dbu 6.0]
set sliced 0
foreach cell [get_cells -quiet writer.ref_slice_*] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set drivers {}
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -only_cells] {
        set driver [sta::sta_to_db_inst $start]
        if {$driver ne "NULL" && [$driver getPlacementStatus] eq "FIRM"} {
            lappend drivers $driver
        }
    }
    if {[llength $drivers] == 0} {
        continue
    }
    lassign [[lindex $drivers 0] getLocation] x y
    anchor $inst [expr {$x - $slice_offset}] $y
    incr sliced
}
puts "placement: $sliced reference slice registers beside their write data"
