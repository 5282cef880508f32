# core grid, the rails and the TopMetal1 straps that are the block's supply pins
set rail_width 0.44
set top_width 4.0
set top_pitch 37.8
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid, Metal5 straps across the upright Metal4 supply strips
# Every SRAM of this layout stands in R0 or MX. The grid's halo is half the keep-out, so that the rails of the
# first row beside a macro keep their vias.
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0
define_pdn_grid -name sram -macro -cells $macros -orient {R0 R180 MX MY} -voltage_domains Core \
    -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Each supply pin of an SRAM is a Metal4 strip across the whole macro. The stage stops unless every strip of
# every SRAM has a via from a Metal5 strap of its own net, so that an SRAM left out of the grid, or a strip that
# the straps miss, cannot pass unseen.
proc check_grid {} {
    set block [ord::get_db_block]
    set counts {}
    set missed {}
    foreach net [list $::power_net $::ground_net] {
        set vias {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend vias [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
        set vias [lsort -integer -index 0 $vias]
        set via_x [lmap via $vias {lindex $via 0}]

        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set transform [$inst getTransform]
            set strips 0
            set reached 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
                    continue
                }
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] ne "Metal4"} {
                            continue
                        }
                        set strip [odb::Rect]
                        $strip init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        $transform apply $strip
                        incr strips
                        set first [expr {[lsearch -sorted -integer -bisect $via_x [$strip xMin]] + 1}]
                        for {set index $first} {$index < [llength $vias]} {incr index} {
                            lassign [lindex $vias $index] x y
                            if {$x > [$strip xMax]} {
                                break
                            }
                            if {$y >= [$strip yMin] && $y <= [$strip yMax]} {
                                incr reached
                                break
                            }
                        }
                    }
                }
            }
            lappend counts "[$inst getName] $net $reached/$strips"
            if {$strips == 0 || $reached < $strips} {
                lappend missed "[$inst getName] reaches $reached of its $strips Metal4 strips on $net"
            }
        }
    }
    puts "grid: Metal4 supply strips reached by vias: [join $counts {, }]"
    if {[llength $missed] > 0} {
        error "grid: [join $missed {; }]"
    }
}
