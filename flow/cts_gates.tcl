# clock gates at the centre of their registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
detailed_placement
estimate_parasitics -placement
