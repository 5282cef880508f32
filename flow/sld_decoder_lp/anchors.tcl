source flow/$design/anchors.tcl

# reference slice beside the write data
# The slice registers load on the reference beats alone, so they stand next to the write-data register that
# feeds each of them, and the long wire to the reference buffer moves on those beats only. Left free, the placer
# puts them by the reference buffer, and the write data then drives that wire on every beat.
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
