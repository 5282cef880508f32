# constant value of a net, through buffers and inverters back to a tie cell; empty if it is not constant
proc constant_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::tie_low_cell} {
            return [expr {$inverted ? 1 : 0}]
        } elseif {$master eq $::tie_high_cell} {
            return [expr {$inverted ? 0 : 1}]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Remove a driver chain that no longer feeds anything.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# Each macro's tied inputs share tie cells, a cell for every run of neighbouring pins of one value, up to the
# fanout limit and within a span along the macro's edge. The cell is put just outside the keep-out in front of its
# pins and stays FIRM through global placement; the tie nets are dont_touch, so repair leaves them whole.
proc share_macro_ties {group_size group_span halo} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create 0 [$db findMaster $::tie_low_cell] 1 [$db findMaster $::tie_high_cell]]
    set row_dbu [ord::microns_to_dbu $::row_height]
    set site_dbu [ord::microns_to_dbu $::track_x_pitch]
    set halo_dbu [ord::microns_to_dbu $halo]
    set span_dbu [ord::microns_to_dbu $group_span]
    set core [$block getCoreArea]
    set old_nets {}
    set tie_count 0
    set pin_count 0

    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set groups [dict create]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set value [constant_of [$iterm getNet]]
            if {$value eq ""} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set side below
            } else {
                set side above
            }
            dict lappend groups $value,$side [list $x $iterm]
        }

        dict for {key pins} $groups {
            lassign [split $key ,] value side
            set run {}
            set runs {}
            foreach entry [lsort -integer -index 0 $pins] {
                if {[llength $run] == $group_size
                        || ([llength $run] > 0 && [lindex $entry 0] - [lindex $run 0 0] > $span_dbu)} {
                    lappend runs $run
                    set run {}
                }
                lappend run $entry
            }
            lappend runs $run

            foreach run $runs {
                set tie [odb::dbInst_create $block [dict get $masters $value] macro_tie_$tie_count]
                set net [odb::dbNet_create $block macro_tie_net_$tie_count]
                [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
                set sum 0
                foreach entry $run {
                    set iterm [lindex $entry 1]
                    lappend old_nets [[$iterm getNet] getName]
                    $iterm disconnect
                    $iterm connect $net
                    incr sum [lindex $entry 0]
                }
                set width [[$tie getMaster] getWidth]
                set x [expr {$sum / [llength $run] - $width / 2}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
                if {$side eq "below"} {
                    set edge [expr {[$box yMin] - $halo_dbu - $row_dbu}]
                    set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_dbu) * $row_dbu}]
                } else {
                    set edge [expr {[$box yMax] + $halo_dbu}]
                    set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
                }
                $tie setLocation $x $y
                $tie setPlacementStatus FIRM
                $net setDoNotTouch 1
                incr tie_count
                incr pin_count [llength $run]
            }
        }
    }

    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_dead_driver $net
        }
    }
    puts "ties: $pin_count macro pins on $tie_count shared tie cells"
}
