# spare cells for later metal-only changes
# A group holds the cell types that ECO A and ECO B added. Its gates are dont_touch, its flip-flop is not,
# because a dont_touch flip-flop stops the clock tree builder. Every input is tied low through tie cells of the
# group on dont_touch nets, so repair leaves them whole, and every output is left open. The flip-flop is on no
# clock net and, created after stitching, on no scan chain.
set spare_group {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_a21oi_1
    sg13g2_a22oi_1 sg13g2_nand3_1 sg13g2_or2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1}
set spare_tie_fanout 8

# four groups beside each of the crossing select, the status registers and the unwrapper's consistency check
set spare_targets {
    crossing {match.index_* match.operand_*}
    status {status.*}
    consistency {unwrap.absolute_residual_ok* unwrap.checked_phase* unwrap.out_inconsistent*}
}
set spare_groups_near 4
set spare_group_pitch 12.0

# one group at each point of a grid, on the standard cell nearest to that point
# The grid's first column stands in the middle of the west strip, west of the westmost macro, and its last one
# 60 um inside the core's east edge, so that the writer's strip gets spares as well.
set spare_grid_columns 6
set spare_grid_rows 3
set spare_grid_east_inset 60.0

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $tie_low_cell]
set cell_sites {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        lappend cell_sites [concat [$inst getLocation] [$inst getName]]
    }
}

proc nearest_cell {x y {names {}}} {
    set best {}
    set best_distance 1e30
    foreach site $::cell_sites {
        lassign $site site_x site_y name
        if {[llength $names] > 0 && ![dict exists $names $name]} {
            continue
        }
        set distance [expr {hypot($site_x - $x, $site_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $site_x $site_y]
            set best_distance $distance
        }
    }
    return $best
}

set spare_count 0
set tie_count 0
proc add_spare_group {name x y} {
    set inputs {}
    set held {}
    set offset 0
    foreach cell $::spare_group {
        set master [$::db findMaster $cell]
        set inst [odb::dbInst_create $::block $master spare_${name}_[incr ::spare_count]]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
            lappend held $inst
        }
        incr offset [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set index [incr ::tie_count]
        set tie [odb::dbInst_create $::block $::tie_master spare_tie_$index]
        $tie setLocation [expr {$x + $offset}] $y
        $tie setPlacementStatus PLACED
        lappend held $tie
        incr offset [$::tie_master getWidth]
        set net [odb::dbNet_create $::block spare_tie_net_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# beside the targets: on the target cell nearest to their centre, groups stacked a few rows apart
set pitch [ord::microns_to_dbu $spare_group_pitch]
dict for {target patterns} $spare_targets {
    set names [dict create]
    set sum_x 0
    set sum_y 0
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set inst [sta::sta_to_db_inst $cell]
            dict set names [$inst getName] 1
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[dict size $names] == 0} {
        error "spares: no cell matches $patterns"
    }
    lassign [nearest_cell [expr {$sum_x / [dict size $names]}] [expr {$sum_y / [dict size $names]}] $names] x y
    for {set group 0} {$group < $spare_groups_near} {incr group} {
        add_spare_group $target [expr {$x - $pitch}] [expr {$y + ($group - $spare_groups_near / 2) * $pitch}]
    }
}

# over the core
set core [$block getCoreArea]
set field_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set field_west [expr {min($field_west, [[$inst getBBox] xMin] - [ord::microns_to_dbu $macro_halo])}]
    }
}
set grid_west [expr {([$core xMin] + $field_west) / 2}]
set grid_east [expr {[$core xMax] - [ord::microns_to_dbu $spare_grid_east_inset]}]
for {set column 0} {$column < $spare_grid_columns} {incr column} {
    for {set row 0} {$row < $spare_grid_rows} {incr row} {
        set x [expr {$grid_west + $column * ($grid_east - $grid_west) / ($spare_grid_columns - 1)}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid_rows}]
        lassign [nearest_cell $x $y] x y
        add_spare_group grid [expr {int($x)}] [expr {int($y)}]
    }
}
puts "spares: $spare_count spare cells in [expr {[dict size $spare_targets] * $spare_groups_near + $spare_grid_columns * $spare_grid_rows}] groups, $tie_count tie cells"
