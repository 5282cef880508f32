set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef_dir $platform/lef
set failures 0

proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_of {object} {
    list [um [$object xMin]] [um [$object yMin]] [um [$object xMax]] [um [$object yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc load {def} {
    ord::clear
    foreach lef [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
                     $::sram_lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                     $::sram_lef_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef] {
        read_lef $lef
    }
    read_def $def
    set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [ord::get_db_block]
}

proc standard_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

proc macros_of {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc core_box {block} {
    box_of [$block getCoreArea]
}

proc utilization {block} {
    set macro_area 0.0
    foreach inst [macros_of $block] {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [core_box $block] x0 y0 x1 y1
    expr {([standard_cell_area $block] + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}
}

# starting utilization, from the floorplan with its scan flip-flops
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set block [load $::env(FLOORPLAN_DEF)]
    set start [utilization $block]
    verdict [expr {abs($start - 0.46) <= 0.005}] [format "starting utilization %.1f %% (46 %% wanted)" [expr {100 * $start}]]
}

set block [load $::env(PLACED_DEF)]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set placed [utilization $block]
puts [format "     die %.1f x %.1f um, core %s, placed utilization %.1f %%" $die_width $die_height \
    [core_box $block] [expr {100 * $placed}]]
verdict [expr {abs($die_width / $die_height - 1.6) <= 0.02}] \
    [format "die aspect %.3f, long side east-west (1.6 wanted)" [expr {$die_width / $die_height}]]
verdict [expr {$placed <= 0.55}] [format "placed utilization %.1f %% within 55 %%" [expr {100 * $placed}]]

# macros: count, orientation, grid, overlap
set macros [macros_of $block]
verdict [expr {[llength $macros] == 15}] "[llength $macros] macros (15 wanted)"
set core [core_box $block]
lassign $core core_x0 core_y0 core_x1 core_y1
set turned {}
set loose {}
set outside {}
set overlapping {}
set blind {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MX}} {
        lappend turned "$name [$inst getOrient]"
    }
    if {$x % 5 != 0 || $y % 5 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose $name
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside $name
    }

    # 100 um beyond the pin edge stay free of macros, so the pins face logic
    if {[$inst getOrient] eq "R0"} {
        set front [list $x0 [expr {$y0 - 100}] $x1 $y0]
    } else {
        set front [list $x0 $y1 $x1 [expr {$y1 + 100}]]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        if {[overlap $box [box_of [$other getBBox]]]} {
            lappend overlapping $name
        }
        if {[overlap $front [box_of [$other getBBox]]]} {
            lappend blind $name
        }
    }
}
verdict [expr {[llength $turned] == 0}] "macros in R0 or MX, pins south or north [lrange $turned 0 2]"
verdict [expr {[llength $loose] == 0}] "macros fixed on the manufacturing grid [lrange $loose 0 2]"
verdict [expr {[llength $outside] == 0}] "macros inside the core [lrange $outside 0 2]"
verdict [expr {[llength $overlapping] == 0}] "macros apart [lrange $overlapping 0 2]"
verdict [expr {[llength $blind] == 0}] "macro pins face 100 um free of macros [lrange $blind 0 2]"

# bands: half 0 above its twin of half 1, across a channel of 130 to 150 um, band f = 0 north
set stack {}
foreach inst $macros {
    if {[regexp {g_half\[(\d)\].*g_macro\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> half index]} {
        dict set stack $half,$index $inst
    }
}
verdict [expr {[dict size $stack] == 12}] "[dict size $stack] stack-store SRAMs found by path (12 wanted)"
set channels {}
set widths {}
set unpaired {}
for {set index 0} {$index < 6 && [dict size $stack] == 12} {incr index} {
    set upper [dict get $stack 0,$index]
    set lower [dict get $stack 1,$index]
    set upper_box [box_of [$upper getBBox]]
    set lower_box [box_of [$lower getBBox]]
    set channel [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
    lappend channels [lindex $upper_box 1]
    lappend widths [format %.1f $channel]
    if {[lindex $upper_box 0] != [lindex $lower_box 0] || $channel < 130 || $channel > 150
            || [$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
        lappend unpaired $index
    }
}
verdict [expr {[llength $channels] == 6 && [llength $unpaired] == 0}] \
    "half 0 (R0) over its twin of half 1 (MX) across channels of $widths um [expr {[llength $unpaired] ? "not: $unpaired" : ""}]"
if {[llength $channels] == 6} {
    set ordered [expr {[lindex $channels 0] == [lindex $channels 1] && [lindex $channels 2] == [lindex $channels 3] \
        && [lindex $channels 4] == [lindex $channels 5] && [lindex $channels 0] > [lindex $channels 2] \
        && [lindex $channels 2] > [lindex $channels 4]}]
    verdict $ordered "bands of SRAMs 0-1, 2-3, 4-5 from north to south"
}

# keep-outs: no standard cell within 10 um of a macro, none between bands
set halo 10.0
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_of [$inst getBBox]]
    foreach macro $macros {
        if {[overlap $box [grow [box_of [$macro getBBox]] [expr {$halo - 0.01}]]]} {
            incr crowded
            break
        }
    }
}
verdict [expr {$crowded == 0}] "$crowded standard cells inside a ${halo}-um macro halo"
set gaps 0
set covered 0
foreach upper $macros {
    foreach lower $macros {
        set a [box_of [$upper getBBox]]
        set b [box_of [$lower getBBox]]
        set gap [expr {[lindex $a 1] - [lindex $b 3]}]
        if {[$upper getOrient] ne "MX" || [$lower getOrient] ne "R0" || $gap <= 0 || $gap > 60 \
                || [lindex $a 0] != [lindex $b 0]} {
            continue
        }
        incr gaps
        set between [list [lindex $a 0] [lindex $b 3] [lindex $a 2] [lindex $a 1]]
        foreach blockage [$block getBlockages] {
            set area [box_of [$blockage getBBox]]
            if {![$blockage isSoft] && [lindex $area 0] <= [lindex $between 0] && [lindex $area 1] <= [lindex $between 1] \
                    && [lindex $area 2] >= [lindex $between 2] && [lindex $area 3] >= [lindex $between 3]} {
                incr covered
                break
            }
        }
    }
}
verdict [expr {$gaps == 4 && $covered == $gaps}] "$covered of $gaps back-to-back gaps under a hard blockage (4 wanted)"

# ECO room: free sites within 30 um of the crossing select and of the status register, for 200 average cells each
proc eco_room {block patterns} {
    set step 10.0
    set reach 30.0
    set area 0.0
    set count 0
    set marked {}
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        set cell [expr {($x1 - $x0) * ($y1 - $y0)}]
        set area [expr {$area + $cell}]
        incr count
        set bin [list [expr {int(($x0 + $x1) / 2 / $step)}] [expr {int(($y0 + $y1) / 2 / $step)}]]
        dict set used $bin [expr {[dict exists $used $bin] ? [dict get $used $bin] + $cell : $cell}]
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lassign $bin column row
                set span [expr {int($reach / $step)}]
                for {set i -$span} {$i <= $span} {incr i} {
                    for {set j -$span} {$j <= $span} {incr j} {
                        dict set marked [list [expr {$column + $i}] [expr {$row + $j}]] 1
                    }
                }
                break
            }
        }
    }
    if {[dict size $marked] == 0} {
        return [list 0 0]
    }
    set free 0.0
    foreach row [$block getRows] {
        lassign [box_of [$row getBBox]] x0 y0 x1 y1
        set bin_row [expr {int(($y0 + $y1) / 2 / $step)}]
        for {set column [expr {int($x0 / $step)}]} {$column * $step < $x1} {incr column} {
            if {[dict exists $marked [list $column $bin_row]]} {
                set left [expr {max($x0, $column * $step)}]
                set right [expr {min($x1, ($column + 1) * $step)}]
                set free [expr {$free + ($right - $left) * ($y1 - $y0)}]
            }
        }
    }
    dict for {bin cells} $used {
        if {[dict exists $marked $bin]} {
            set free [expr {$free - $cells}]
        }
    }
    list $free [expr {200 * $area / $count}]
}

foreach {eco patterns} {
    A {match.index_* match.operand_*}
    B {status.*}
} {
    lassign [eco_room $block $patterns] free needed
    verdict [expr {$free >= $needed && $needed > 0}] \
        [format "ECO %s room %.0f um2 within 30 um of %s (%.0f um2 wanted)" $eco $free [join $patterns { }] $needed]
}

# pins: edge, layer and order
proc edge_of {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {$x0 <= $::die_x0} { return [list west $layer [expr {($y0 + $y1) / 2}]] }
            if {$x1 >= $::die_x1} { return [list east $layer [expr {($y0 + $y1) / 2}]] }
            if {$y0 <= $::die_y0} { return [list south $layer [expr {($x0 + $x1) / 2}]] }
            if {$y1 >= $::die_y1} { return [list north $layer [expr {($x0 + $x1) / 2}]] }
        }
    }
    return {none none 0}
}
set sides {
    west  {stack_*}
    east  {depth_*}
    north {s_axil_*}
    south {core_clk ctrl_clk_phase core_rst_n ctrl_rst_n scan_*}
}
set pin_layers {west Metal3 east Metal3 north Metal2 south Metal2}
set misplaced {}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted none
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    lassign [edge_of $bterm] side layer position
    if {$side ne $wanted || $layer ne [dict get $pin_layers $wanted]} {
        lappend misplaced "$name on $side $layer"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $position]
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their edges and layers [lrange $misplaced 0 3]"
set scrambled {}
dict for {bus bits} $buses {
    set positions {}
    foreach entry [lsort -integer -index 0 $bits] {
        lappend positions [lindex $entry 1]
    }
    if {$positions ne [lsort -real $positions]} {
        lappend scrambled $bus
    }
}
verdict [expr {[llength $scrambled] == 0}] "bus bits in order along their edges $scrambled"

# scan chains: scan_in[i] to scan_out[i] through SCD pins, repeaters allowed between
# Repair buffers with inverter pairs and pads hold with delay cells, so all of these are followed, with their
# polarity.
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [$inst findITerm X] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [$inst findITerm Y] 1]
    }
    return {}
}

proc chain_next {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && !$inverted} {
            lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [llength [repeater_output $inst]] > 0} {
            lassign [repeater_output $inst] output flip
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[chain_next [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && !$inverted} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set step [chain_next [$bterm getNet]]
    set length 0
    while {[llength $step] == 1 && [lindex $step 0 0] eq "flop"} {
        set inst [lindex $step 0 1]
        if {[dict get $scan_flops [$inst getName]]} {
            break
        }
        dict set scan_flops [$inst getName] 1
        incr length
        set step [chain_next [[$inst findITerm Q] getNet]]
    }
    if {[llength $step] != 1 || [lindex $step 0] ne [list port "scan_out\[$chain\]"]} {
        lappend broken $chain
    }
    lappend lengths $length
}
set loose 0
dict for {name used} $scan_flops {
    if {!$used} {
        incr loose
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $broken] == 0}] "8 chains from scan_in to scan_out, lengths $lengths [expr {[llength $broken] ? "broken: $broken" : ""}]"
verdict [expr {$longest - $shortest <= 1}] "chains balanced within one flip-flop"
verdict [expr {$loose == 0 && [dict size $scan_flops] > 0}] "$loose of [dict size $scan_flops] scan flip-flops outside a chain"

# scan enable: every scan flip-flop and clock gate from scan_en through repeaters, not inverted
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength [repeater_output $driver]] == 0} {
            return ""
        }
        set inverted [expr {$inverted ^ [lindex [repeater_output $driver] 1]}]
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set unreached 0
set enables 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} {
        continue
    }
    incr enables
    if {[$sce getNet] eq "NULL" || [source_port [$sce getNet]] ne "scan_en"} {
        incr unreached
    }
}
verdict [expr {$unreached == 0}] "$unreached of $enables scan and clock-gate enables not fed from scan_en by repeaters"

# routing layers of the flow, signals on Metal1 to Metal5
set settings [interp create]
$settings eval {
    set ::env(FLOW_DESIGN) sld_decoder
    set ::env(FLOW_BUILD) build/flow
    source flow/config.tcl
}
set lowest [$settings eval {set signal_min_layer}]
set highest [$settings eval {set signal_max_layer}]
verdict [expr {$lowest in {Metal1 Metal2 Metal3 Metal4 Metal5} && $highest eq "Metal5"}] \
    "signal layers $lowest to $highest within Metal1 to Metal5"

# supply: rails on Metal1, straps on Metal5 and TopMetal1, pins on TopMetal1, nothing on TopMetal2
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        verdict 0 "supply net $name exists"
        continue
    }
    set layers {}
    set metal5 {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            dict incr layers $layer
            set box [box_of $sbox]
            if {$layer eq "Metal5"} {
                lappend metal5 $box
            }
            if {$layer eq "TopMetal1" && [lindex $box 2] - [lindex $box 0] > [lindex $box 3] - [lindex $box 1]} {
                dict incr layers TopMetal1-horizontal
            }
            if {$layer eq "Metal5" && [lindex $box 3] - [lindex $box 1] > [lindex $box 2] - [lindex $box 0]} {
                dict incr layers Metal5-vertical
            }
        }
    }
    verdict [expr {[dict exists $layers Metal1] && [dict exists $layers Metal5] && [dict exists $layers TopMetal1]}] \
        "$name on Metal1, Metal5 and TopMetal1: [dict keys $layers]"
    verdict [expr {![dict exists $layers TopMetal2] && ![dict exists $layers TopMetal1-horizontal] \
        && ![dict exists $layers Metal5-vertical]}] "$name straps horizontal on Metal5, vertical on TopMetal1, none on TopMetal2"
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[dict keys $pin_layers] eq "TopMetal1"}] "$name block pins on TopMetal1 alone: [dict keys $pin_layers]"
    set bare {}
    foreach inst $macros {
        set crossing 0
        foreach strap $metal5 {
            if {[overlap $strap [box_of [$inst getBBox]]]} {
                incr crossing
            }
        }
        if {$crossing < 2} {
            lappend bare [$inst getName]
        }
    }
    verdict [expr {[llength $bare] == 0}] "every SRAM crossed by two or more Metal5 straps of $name [lrange $bare 0 2]"
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures > 0}]
