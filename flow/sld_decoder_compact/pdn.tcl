source flow/$design/pdn.tcl

# Turned SRAMs: their Metal4 supply pins run east to west, across the TopMetal1 straps, which reach them by
# via stacks alone. Metal5 straps laid as on the upright SRAMs would run along those pins.
define_pdn_grid -name sram_turned -macro -cells $macros -orient {R90 R270 MXR90 MYR90} -voltage_domains Core \
    -halo [expr {$macro_halo / 2}]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

# Whether a strap crosses a turned SRAM's pins wholly depends on where the macro lies against the straps, so
# the stage stops unless every turned SRAM has via stacks down to Metal4 on both nets.
proc check_grid {} {
    set block [ord::get_db_block]
    set counts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
            continue
        }
        set box [$inst getBBox]
        foreach net [list $::power_net $::ground_net] {
            set vias 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "Metal4"} {
                        incr vias
                    }
                }
            }
            if {$vias == 0} {
                error "grid: [$inst getName] has no via to its Metal4 pins on $net"
            }
            lappend counts "[$inst getName] $net $vias"
        }
    }
    puts "grid: Metal4 vias on the turned SRAMs: [join $counts {, }]"
}

