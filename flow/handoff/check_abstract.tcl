set views $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set failures 0

proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

# ports of the netlist, bit by bit
set ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\])?\s*(\w+);} \
        [read_text $views/$design.v]] {
    if {$msb eq ""} {
        lappend ports $name
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}

# die of the routed layout
set def [read_text $::env(FINAL_DEF)]
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> def_units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    verdict 0 "$design.lef holds the macro $design"
    exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "size %.2f x %.2f um, die of the layout %.2f x %.2f um" $width $height $die_width $die_height]

set signal {}
set supply {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply [$mterm getName] $mterm
    } else {
        lappend signal [$mterm getName]
    }
}
set missing [lmap port $ports {expr {$port in $signal ? [continue] : $port}}]
set extra [lmap pin $signal {expr {$pin in $ports ? [continue] : $pin}}]
verdict [expr {[llength $signal] == [llength $ports] && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $signal] signal pins for [llength $ports] netlist ports [lrange $missing 0 3] [lrange $extra 0 3]"

foreach net {VDD VSS} {
    if {![dict exists $supply $net]} {
        verdict 0 "supply pin $net"
        continue
    }
    set layers {}
    set straps 0
    foreach mpin [[dict get $supply $net] getMPins] {
        foreach shape [$mpin getGeometry] {
            dict incr layers [[$shape getTechLayer] getName]
            incr straps
        }
    }
    verdict [expr {[dict keys $layers] eq "TopMetal1"}] "$net: $straps shapes on [dict keys $layers]"
}

set blocked {}
foreach obstruction [$master getObstructions] {
    dict incr blocked [[$obstruction getTechLayer] getName]
}
verdict [expr {[dict exists $blocked Metal1] && [dict exists $blocked Metal5] && ![dict exists $blocked TopMetal2]}] \
    "obstructions on [dict keys $blocked], none on TopMetal2"

# pin order file against the abstract
set rows [lrange [split [string trim [read_text $views/$design.pins]] \n] 1 end]
set listed [lmap row $rows {lindex [split $row ,] 2}]
verdict [expr {[lsort $listed] eq [lsort $signal]}] "[llength $rows] pins in $design.pins, each a pin of the abstract"

puts [expr {$failures ? "abstract check: $failures failed" : "abstract check: all passed"}]
exit [expr {$failures > 0}]
