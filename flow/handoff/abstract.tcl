source flow/config.tcl
set views $::env(HANDOFF_DIR)

load_kit
read_db $build/final.odb

# abstract: pins, supply straps, every used layer blocked
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# pin order, each edge from its west or south end
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] <= [$die xMin]} {
        lappend pins [list west $y [$bterm getName] $shape]
    } elseif {[$shape xMax] >= [$die xMax]} {
        lappend pins [list east $y [$bterm getName] $shape]
    } elseif {[$shape yMin] <= [$die yMin]} {
        lappend pins [list south $x [$bterm getName] $shape]
    } elseif {[$shape yMax] >= [$die yMax]} {
        lappend pins [list north $x [$bterm getName] $shape]
    } else {
        error "pin [$bterm getName] is not on an edge"
    }
}

set out [open $views/$design.pins w]
puts $out "edge,order,pin,layer,position_um"
foreach edge {west north east south} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge position name shape
        puts $out [format "%s,%d,%s,%s,%.3f" $edge [incr order] $name [[$shape getTechLayer] getName] \
            [ord::dbu_to_microns $position]]
    }
}
close $out
puts "abstract: [llength $pins] signal pins"
