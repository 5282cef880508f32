set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef_dir $platform/lef
set failures 0

proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "floorplan check: $::failures failed" : "floorplan check: all passed"}]
    exit [expr {$::failures > 0}]
}

# plan and inputs
# FLOORPLAN_PLAN names the plan that the layout is held to. Unset, it is the plan of release 1.0, which its
# revisions and the 133 MHz grade share. The plan sram1k is the derivative on 1,024 x 64 stack SRAMs.
set plan [expr {[info exists ::env(FLOORPLAN_PLAN)] ? $::env(FLOORPLAN_PLAN) : "base"}]
set settings_folders {base flow/sld_decoder compact flow/sld_decoder_compact sram1k flow/sld_decoder_sram1k}
if {![dict exists $settings_folders $plan]} {
    verdict 0 "floorplan plan \"$plan\" is base, compact or sram1k"
    finish
}
foreach name {FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        verdict 0 "$name names a DEF file"
    }
}
if {$failures} {
    finish
}

# spares taken by a metal-only change, from the change's own report
# Given SPARE_REPORT, the layout is the derivative after such a change. The spares that the report names are held
# to be in use and the rest to the spare structure, and the count of spares left takes the place of the plan's
# spare targets, which the change breaks by design. Every line of the report must be read.
proc read_spare_report {path} {
    set taken {}
    set new_flops {}
    set headers {}
    set unread {}
    set section none
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "spare, cell, function, distance um"} {
            set section taken
            dict set headers taken 1
        } elseif {[string match "new flip-flop, clock source, *, chain, scan predecessor, scan successor" $line]} {
            set section flops
            dict set headers flops 1
        } elseif {$line eq "" || [regexp {^spares passed over, their pins under other wiring: } $line]
                || [regexp {^nets routed whole: \d+$} $line]} {
            set section none
        } elseif {[regexp {^nets with a new branch: \d+$} $line]} {
            set section branches
        } elseif {$section eq "taken" && [regexp {^  (spare_\S+), (sg13g2_\w+), (\w+), [0-9.]+$} $line -> name master]} {
            dict set taken $name $master
        } elseif {$section eq "flops" && [regexp {^  (spare_\S+), (?:[^,]+, ){4}chain (\d+), [^,]+, [^,]+$} $line \
                -> name chain]} {
            dict set new_flops $name $chain
        } elseif {$section ne "branches" || ![regexp {^  \S+ to \S} $line]} {
            lappend unread $number
        }
    }
    list $taken $new_flops [dict keys $headers] $unread
}

set report_given [info exists ::env(SPARE_REPORT)]
if {$report_given} {
    set report $::env(SPARE_REPORT)
    if {$plan ne "compact"} {
        verdict 0 "spare report given for the $plan plan, which has no spares"
        finish
    }
    if {![file isfile $report]} {
        verdict 0 "spare report \"$report\" is a file"
        finish
    }
    lassign [read_spare_report $report] taken new_flops headers unread
    set missing [lmap section {taken flops} {expr {$section in $headers ? [continue] : "no $section section"}}]
    if {[llength $unread] > 0} {
        lappend missing "lines not read: [lrange $unread 0 4]"
    }
    set read [expr {[llength $missing] == 0 && [dict size $taken] > 0}]
    verdict $read [format "spare report %s read whole: %d spares taken, %d new flip-flops %s" [file tail $report] \
        [dict size $taken] [dict size $new_flops] [join $missing {, }]]
    if {!$read} {
        finish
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

proc inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc read_kit {} {
    ord::clear
    set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
                  $::sram_lef_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                  $::sram_lef_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
    if {$::plan eq "sram1k"} {
        lappend lefs $::sram_lef_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
    }
    foreach lef $lefs {
        read_lef $lef
    }
}

proc load {def} {
    read_kit
    read_def $def
    set ::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [ord::get_db_block]
}

proc master_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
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

proc macro_area {block} {
    set area 0.0
    foreach inst [macros_of $block] {
        set area [expr {$area + [master_area $inst]}]
    }
    return $area
}

proc core_area {block} {
    lassign [core_box $block] x0 y0 x1 y1
    expr {($x1 - $x0) * ($y1 - $y0)}
}

proc utilization {block} {
    expr {([standard_cell_area $block] + [macro_area $block]) / [core_area $block]}
}

# spares
# A spare is found by its name and then held to its structure: every input on a spare tie net, which one tie
# cell of the spares drives and which loads spares alone, and every output open. A flip-flop is left out of the
# scan checks only when it passes.
proc plain {name} {
    string map {\\ {}} $name
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc is_tie {inst} {
    expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

proc spare_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    set tied 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            incr drivers
            set tied [expr {[is_tie $inst] && [is_spare $inst]}]
        } elseif {![is_spare $inst]} {
            return 0
        }
    }
    expr {$drivers == 1 && $tied}
}

# name to kind (gate, flop or tie), input pins off a spare tie net and connected outputs
proc find_spares {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        set kind [expr {[is_tie $inst] ? "tie" : [is_flop $inst] ? "flop" : "gate"}]
        set off {}
        set driving {}
        if {$kind ne "tie"} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && ![spare_tie_net [$iterm getNet]]} {
                    lappend off $pin
                } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend driving $pin
                }
            }
        }
        dict set spares [$inst getName] [dict create inst $inst kind $kind off $off driving $driving]
    }
    return $spares
}

proc verified_spare_flops {spares} {
    set verified {}
    dict for {name spare} $spares {
        if {[dict get $spare kind] eq "flop" && [llength [dict get $spare off]] == 0 \
                && [llength [dict get $spare driving]] == 0} {
            dict set verified $name 1
        }
    }
    return $verified
}

# starting utilization, from the floorplan with its scan flip-flops
set block [load $::env(FLOORPLAN_DEF)]
if {$plan eq "base"} {
    set start [utilization $block]
    verdict [expr {abs($start - 0.46) <= 0.005}] [format "starting utilization %.1f %% (46 %% wanted)" [expr {100 * $start}]]
} elseif {$plan eq "sram1k"} {
    # The derivative keeps the outline that release 1.0 froze for 46 %, and its nine SRAMs take 217,552 um2 less
    # of it, which gives the 42.7 % that the floorplan document derives.
    set start [utilization $block]
    set frozen {19.2 18.9 3050.4 1897.56}
    verdict [expr {[core_box $block] eq $frozen && abs($start - 0.427) <= 0.005}] [format "starting utilization\
        %.1f %% in the core %s (42.7 %% in the frozen core %s wanted)" [expr {100 * $start}] [core_box $block] $frozen]
} else {
    set floorplan_cells [standard_cell_area $block]
    set floorplan_macros [macro_area $block]
    set floorplan_core [core_area $block]
    set floorplan_names {}
    foreach inst [$block getInsts] {
        dict set floorplan_names [$inst getName] 1
    }
}

set block [load $::env(PLACED_DEF)]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set placed [utilization $block]

# The spares are created in global placement, so they join the floorplan's cells from the placed layout.
set spares {}
if {$plan eq "compact"} {
    set spares [find_spares $block]
    set spare_area 0.0
    set added 0
    dict for {name spare} $spares {
        if {![dict exists $floorplan_names $name]} {
            set spare_area [expr {$spare_area + [master_area [dict get $spare inst]]}]
            incr added
        }
    }
    set start [expr {($floorplan_cells + $spare_area + $floorplan_macros) / $floorplan_core}]
    verdict [expr {$start >= 0.65}] [format "starting utilization %.2f %% with %d spare cells and ties of %.0f um2\
        (65 %% at least)" [expr {100 * $start}] $added $spare_area]
}

puts [format "     die %.1f x %.1f um, core %s, placed utilization %.1f %%" $die_width $die_height \
    [core_box $block] [expr {100 * $placed}]]
if {$plan eq "compact"} {
    set die_area [expr {$die_width * $die_height}]
    verdict [expr {$die_area <= 4190000}] [format "die area %.0f um2 (4190000 um2 at most)" $die_area]
}
verdict [expr {abs($die_width / $die_height - 1.6) <= 0.02}] \
    [format "die aspect %.3f, long side east-west (1.6 wanted)" [expr {$die_width / $die_height}]]

# The derivative's bound leaves repair and the clock tree 4.5 points over its start, about 180,000 um2, more than
# three times the area that they added in release 1.0.
set placed_limit [dict get {base 0.55 compact 0.70 sram1k 0.55} $plan]
verdict [expr {$placed <= $placed_limit}] [format "placed utilization %.1f %% within %.0f %%" [expr {100 * $placed}] \
    [expr {100 * $placed_limit}]]

# macros: count, orientation, grid, overlap
set macros [macros_of $block]
set macro_count [dict get {base 15 compact 15 sram1k 9} $plan]
verdict [expr {[llength $macros] == $macro_count}] "[llength $macros] macros ($macro_count wanted)"
set core [core_box $block]
lassign $core core_x0 core_y0 core_x1 core_y1

# by master and path, as the floorplan places them
set reference_srams {}
set previous_row_srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend reference_srams $inst
    } elseif {[string match *unwrap* [$inst getName]]} {
        lappend previous_row_srams $inst
    }
}

# edge that the signal pins lie on, from the pins as placed
# In R0 the pins of both SRAMs lie on the south edge, so R90 puts them east and R270 west.
proc pin_edge {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_of [$iterm getBBox]] x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    if {[llength $xs] == 0} {
        return none
    }
    set px0 [tcl::mathfunc::min {*}$xs]
    set px1 [tcl::mathfunc::max {*}$xs]
    set py0 [tcl::mathfunc::min {*}$ys]
    set py1 [tcl::mathfunc::max {*}$ys]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$py1 - $y0 <= 1.0} { return south }
    if {$y1 - $py0 <= 1.0} { return north }
    if {$px1 - $x0 <= 1.0} { return west }
    if {$x1 - $px0 <= 1.0} { return east }
    return none
}

proc front_of {box edge depth} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
        north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
        west { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
        east { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
        default { list $x0 $y0 $x0 $y0 }
    }
}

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
    if {[$inst getOrient] ni {R0 MX} && ($plan ne "compact" || $inst ni $reference_srams)} {
        lappend turned "$name [$inst getOrient]"
    }
    if {$x % 5 != 0 || $y % 5 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose $name
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside $name
    }

    # 100 um beyond the pin edge stay free of macros, so the pins face logic
    set edge [pin_edge $inst]
    set front [front_of $box $edge 100]
    if {$edge eq "none" || ($plan ne "base" && ![inside $front $core])} {
        lappend blind $name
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
if {$plan ne "compact"} {
    verdict [expr {[llength $turned] == 0}] "macros in R0 or MX, pins south or north [lrange $turned 0 2]"
} else {
    verdict [expr {[llength $turned] == 0}] "stack-store and previous-row SRAMs in R0 or MX [lrange $turned 0 2]"

    # the west one in R90 with its pins east, the east one in R270 with its pins west, across an upright channel
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $reference_srams]
    set facing 0
    set described "[llength $reference_srams] found"
    if {[llength $pair] == 2} {
        lassign $pair west east
        lassign [box_of [$west getBBox]] wx0 wy0 wx1 wy1
        lassign [box_of [$east getBBox]] ex0 ey0 ex1 ey1
        set shared [expr {min($wy1, $ey1) - max($wy0, $ey0)}]
        set facing [expr {[$west getOrient] eq "R90" && [pin_edge $west] eq "east" && [$east getOrient] eq "R270" \
            && [pin_edge $east] eq "west" && $ex0 > $wx1 && $shared >= 0.5 * min($wy1 - $wy0, $ey1 - $ey0)}]
        set described [format "west %s pins %s, east %s pins %s, %.2f um apart" [$west getOrient] [pin_edge $west] \
            [$east getOrient] [pin_edge $east] [expr {$ex0 - $wx1}]]
    }
    verdict $facing "reference SRAMs turned, R90 west and R270 east with pins facing across an upright channel: $described"
}
verdict [expr {[llength $loose] == 0}] "macros fixed on the manufacturing grid [lrange $loose 0 2]"
verdict [expr {[llength $outside] == 0}] "macros inside the core [lrange $outside 0 2]"
verdict [expr {[llength $overlapping] == 0}] "macros apart [lrange $overlapping 0 2]"
if {$plan eq "base"} {
    verdict [expr {[llength $blind] == 0}] "macro pins face 100 um free of macros [lrange $blind 0 2]"
} else {
    verdict [expr {[llength $blind] == 0}] "macro pins face 100 um of core free of macros [lsort -unique $blind]"
}

# bands of the derivative: half 0 above its twin of half 1 across a channel of 190 to 210 um, bands 0 to 2 from
# west to east in one row centred on the stack link's pins, and the east SRAMs in band 2's column
if {$plan eq "sram1k"} {
    set stack {}
    foreach inst $macros {
        if {[regexp {g_half\[(\d)\]\.g_band\[(\d)\]} [plain [$inst getName]] -> half band]} {
            dict set stack $half,$band $inst
        }
    }
    verdict [expr {[dict size $stack] == 6}] "[dict size $stack] stack-store SRAMs found by path (6 wanted)"
    set widths {}
    set unpaired {}
    set channel_rows {}
    set wests {}
    for {set band 0} {$band < 3 && [dict size $stack] == 6} {incr band} {
        set upper [dict get $stack 0,$band]
        set lower [dict get $stack 1,$band]
        set upper_box [box_of [$upper getBBox]]
        set lower_box [box_of [$lower getBBox]]
        set channel [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
        lappend widths [format %.1f $channel]
        lappend channel_rows [list [lindex $lower_box 3] [lindex $upper_box 1]]
        lappend wests [lindex $upper_box 0]
        if {[lindex $upper_box 0] != [lindex $lower_box 0] || $channel < 190 || $channel > 210
                || [$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
            lappend unpaired $band
        }
    }
    verdict [expr {[llength $widths] == 3 && [llength $unpaired] == 0}] \
        "half 0 (R0) over its twin of half 1 (MX) across channels of $widths um [expr {[llength $unpaired] ? "not: $unpaired" : ""}]"

    set link_ys {}
    foreach bterm [$block getBTerms] {
        if {[string match stack_* [$bterm getName]]} {
            lappend link_ys [lindex [centre [box_of [[lindex [$bterm getBPins] 0] getBBox]]] 1]
        }
    }
    set row ""
    set in_row 0
    if {[llength $wests] == 3 && [llength $link_ys] > 0} {
        lassign [lindex $channel_rows 0] row_y0 row_y1
        set link_y [expr {[tcl::mathop::+ {*}$link_ys] / [llength $link_ys]}]
        set in_row [expr {[llength [lsort -unique $channel_rows]] == 1 && [lindex $wests 0] < [lindex $wests 1]
            && [lindex $wests 1] < [lindex $wests 2] && abs(($row_y0 + $row_y1) / 2 - $link_y) <= 1.0}]
        set row [format "channels %.2f to %.2f um, link pins centred at %.2f um" $row_y0 $row_y1 $link_y]
    }
    verdict $in_row "bands 0, 1, 2 from west to east in one row centred on the stack link: $row"

    set column 0
    set described "not found"
    if {[dict size $stack] == 6 && [llength $reference_srams] == 2 && [llength $previous_row_srams] == 1} {
        lassign [box_of [[dict get $stack 0,2] getBBox]] bx0 by0 bx1 by1
        set below [lindex [box_of [[dict get $stack 1,2] getBBox]] 1]
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $reference_srams] \
            lower upper
        lassign [box_of [$lower getBBox]] lx0 ly0 lx1 ly1
        lassign [box_of [$upper getBBox]] ux0 uy0 ux1 uy1
        set previous [lindex $previous_row_srams 0]
        lassign [box_of [$previous getBBox]] px0 py0 px1 py1
        set column [expr {$lx0 == $bx0 && $ux0 == $bx0 && $px0 == $bx0 && $ly0 > $by1 && $uy0 > $ly1 && $py1 < $below
            && [$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && [$previous getOrient] eq "MX"}]
        set described [format "reference channel %.2f um, previous row %.2f um under band 2" [expr {$uy0 - $ly1}] \
            [expr {$below - $py1}]]
    }
    verdict $column "reference SRAMs above band 2 (MX under R0), previous-row SRAM (MX) under it: $described"
} else {
    # bands: half 0 above its twin of half 1, across a channel of 130 to 150 um, band f = 0 north
    set stack {}
    foreach inst $macros {
        if {[regexp {g_half\[(\d)\].*g_macro\[(\d+)\]} [plain [$inst getName]] -> half index]} {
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

proc hard_blocked {block area} {
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [inside $area [box_of [$blockage getBBox]]]} {
            return 1
        }
    }
    return 0
}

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
        incr covered [hard_blocked $block [list [lindex $a 0] [lindex $b 3] [lindex $a 2] [lindex $a 1]]]
    }
}
set back_gaps [dict get {base 4 compact 4 sram1k 1} $plan]
verdict [expr {$gaps == $back_gaps && $covered == $gaps}] \
    "$covered of $gaps back-to-back gaps under a hard blockage ($back_gaps wanted)"

# column gaps: between the two SRAMs of each stack row, under the gap's own blockage and the two halos
proc hard_covered {block area} {
    lassign $area x0 y0 x1 y1
    set pieces {}
    set edges [list $x0 $x1]
    foreach blockage [$block getBlockages] {
        set box [box_of [$blockage getBBox]]
        if {![$blockage isSoft] && [overlap $box $area]} {
            lappend pieces $box
            foreach x [list [lindex $box 0] [lindex $box 2]] {
                if {$x > $x0 && $x < $x1} {
                    lappend edges $x
                }
            }
        }
    }
    set edges [lsort -real -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set middle [expr {($left + $right) / 2}]
        set spans {}
        foreach box $pieces {
            if {[lindex $box 0] <= $middle && [lindex $box 2] >= $middle} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set reached $y0
        foreach piece [lsort -real -index 0 $spans] {
            if {[lindex $piece 0] > $reached} {
                break
            }
            set reached [expr {max($reached, [lindex $piece 1])}]
        }
        if {$reached < $y1} {
            return 0
        }
    }
    return 1
}

# Neighbours in a macro row are the two SRAMs of a pair index in the compact plan and of two bands in the
# derivative's.
if {$plan ne "base"} {
    set neighbours {}
    foreach half {0 1} {
        if {$plan eq "compact"} {
            foreach index {0 2 4} {
                lappend neighbours [list $half,$index $half,[expr {$index + 1}]]
            }
        } else {
            foreach band {0 1} {
                lappend neighbours [list $half,$band $half,[expr {$band + 1}]]
            }
        }
    }
    set gaps 0
    set covered 0
    foreach neighbour $neighbours {
        lassign $neighbour west east
        if {![dict exists $stack $west] || ![dict exists $stack $east]} {
            continue
        }
        lassign [box_of [[dict get $stack $west] getBBox]] wx0 wy0 wx1 wy1
        lassign [box_of [[dict get $stack $east] getBBox]] ex0 ey0 ex1 ey1
        if {$ex0 > $wx1 && $wy0 == $ey0 && $wy1 == $ey1} {
            incr gaps
            incr covered [hard_covered $block [list $wx1 $wy0 $ex0 $wy1]]
        }
    }
    verdict [expr {$gaps == [llength $neighbours] && $covered == $gaps}] \
        "$covered of $gaps column gaps under a hard blockage ([llength $neighbours] wanted)"
}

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
            if {[string match $pattern [plain [$inst getName]]]} {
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

# The derivative already holds both ECOs, and later changes go to its spare cells.
if {$plan eq "base"} {
    foreach {eco patterns} {
        A {match.index_* match.operand_*}
        B {status.*}
    } {
        lassign [eco_room $block $patterns] free needed
        verdict [expr {$free >= $needed && $needed > 0}] \
            [format "ECO %s room %.0f um2 within 30 um of %s (%.0f um2 wanted)" $eco $free [join $patterns { }] $needed]
    }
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

# A spare flip-flop is on no chain by design, so it is left out here once its structure is verified.
set spare_flops [verified_spare_flops $spares]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set broken {}
set chain_of {}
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
        dict set chain_of [$inst getName] $chain
        incr length
        set step [chain_next [[$inst findITerm Q] getNet]]
    }
    if {[llength $step] != 1 || [lindex $step 0] ne [list port "scan_out\[$chain\]"]} {
        lappend broken $chain
    }
    lappend lengths $length
}
set loose 0
set counted 0
set chained_spares {}
dict for {name used} $scan_flops {
    if {[dict exists $spare_flops $name]} {
        if {$used} {
            lappend chained_spares $name
        }
        continue
    }
    incr counted
    if {!$used} {
        incr loose
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $broken] == 0}] "8 chains from scan_in to scan_out, lengths $lengths [expr {[llength $broken] ? "broken: $broken" : ""}]"
verdict [expr {$longest - $shortest <= 1}] "chains balanced within one flip-flop"
if {$plan ne "compact"} {
    verdict [expr {$loose == 0 && $counted > 0}] "$loose of $counted scan flip-flops outside a chain"
} else {
    verdict [expr {$loose == 0 && $counted > 0}] \
        "$loose of $counted scan flip-flops outside a chain, [dict size $spare_flops] verified spare flip-flops left out"
}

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
    if {$sce eq "NULL" || [dict exists $spare_flops [$inst getName]]} {
        continue
    }
    incr enables
    if {[$sce getNet] eq "NULL" || [source_port [$sce getNet]] ne "scan_en"} {
        incr unreached
    }
}
if {$plan ne "compact"} {
    verdict [expr {$unreached == 0}] "$unreached of $enables scan and clock-gate enables not fed from scan_en by repeaters"
} else {
    verdict [expr {$unreached == 0}] "$unreached of $enables scan and clock-gate enables not fed from scan_en by repeaters,\
        [dict size $spare_flops] verified spare flip-flops left out"
}

# routing layers of the flow, signals on Metal1 to Metal5
set settings [interp create]
$settings eval [list set ::env(FLOW_SETTINGS) [dict get $settings_folders $plan]]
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
# A turned SRAM has its Metal4 supply pins east to west, so the vertical TopMetal1 straps cross them instead of
# Metal5.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        verdict 0 "supply net $name exists"
        continue
    }
    set layers {}
    set straps {Metal5 {} TopMetal1 {}}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            dict incr layers $layer
            set box [box_of $sbox]
            if {[dict exists $straps $layer]} {
                dict lappend straps $layer $box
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
    # In the derivative a strap must run over at least half the macro, so that the Metal5 pads of the core grid's
    # via stacks do not count.
    set bare {}
    foreach inst $macros {
        set box [box_of [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set layer [expr {[$inst getOrient] in {R0 MX R180 MY} ? "Metal5" : "TopMetal1"}]
        if {$plan eq "base"} {
            set layer Metal5
        }
        set crossing 0
        foreach strap [dict get $straps $layer] {
            lassign $strap sx0 sy0 sx1 sy1
            set run [expr {$layer eq "Metal5" ? min($sx1, $x1) - max($sx0, $x0) : min($sy1, $y1) - max($sy0, $y0)}]
            set across [expr {$layer eq "Metal5" ? $x1 - $x0 : $y1 - $y0}]
            if {[overlap $strap $box] && ($plan eq "base" || 2 * $run >= $across)} {
                incr crossing
            }
        }
        if {$crossing < 2} {
            lappend bare [$inst getName]
        }
    }
    if {$plan ne "compact"} {
        verdict [expr {[llength $bare] == 0}] "every SRAM crossed by two or more Metal5 straps of $name [lrange $bare 0 2]"
    } else {
        verdict [expr {[llength $bare] == 0}] \
            "every SRAM crossed by two or more straps of $name, on Metal5 upright and on TopMetal1 turned [lrange $bare 0 2]"
    }
}

if {$plan ne "compact"} {
    finish
}

# spares: count and cell types
# A group is one set of these cells. Legalization leaves the cells of a group in no fixed order, so the groups
# that a place holds are counted as whole sets of its spare cells.
set spare_group {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_a21oi_1
    sg13g2_a22oi_1 sg13g2_nand3_1 sg13g2_or2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1}
set per_group {}
foreach type $spare_group {
    dict incr per_group $type
}

proc type_counts {names} {
    set counts {}
    foreach name $names {
        dict incr counts [[[dict get $::spares $name inst] getMaster] getName]
    }
    return $counts
}

proc whole_groups {names} {
    set counts [type_counts $names]
    set groups 1000000
    dict for {type wanted} $::per_group {
        set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        set groups [expr {min($groups, $found / $wanted)}]
    }
    return $groups
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![string match sg13g2_decap* [$master getName]]} {
        incr cells
    }
}
set spare_cells {}
set spare_ties {}
set taken_cells {}
dict for {name spare} $spares {
    if {[dict get $spare kind] eq "tie"} {
        lappend spare_ties $name
    } elseif {$report_given && [dict exists $taken $name]} {
        lappend taken_cells $name
    } else {
        lappend spare_cells $name
    }
}

# a cell of another name with every input tied and no output in use would be a spare left uncounted
proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_tie [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst] || [is_tie $inst] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set tied 0
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {![tie_driven [$iterm getNet]]} {
                set used 1
                break
            }
            incr tied
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
            break
        }
    }
    if {!$used && $tied > 0} {
        lappend unnamed [plain [$inst getName]]
    }
}
set count [llength $spare_cells]
if {$report_given} {
    set intact {}
    dict for {name spare} $spares {
        if {[dict get $spare kind] ne "tie" && [llength [dict get $spare off]] == 0
                && [llength [dict get $spare driving]] == 0} {
            lappend intact $name
        }
    }
    set differing {}
    foreach name [concat $intact $spare_cells] {
        if {($name in $intact) != ($name in $spare_cells)} {
            lappend differing [expr {$name in $intact ? "$name intact" : "$name in use"}]
        }
    }
    set differing [lsort -unique $differing]
    verdict [expr {[llength $differing] == 0 && [llength $unnamed] == 0}] \
        [format "%d spare cells left, %d less the %d that the spare report takes, %d of them with the spare\
            structure, with %d tie cells, %d other cells of their structure %s" $count \
            [expr {$count + [llength $taken_cells]}] [dict size $taken] [llength $intact] [llength $spare_ties] \
            [llength $unnamed] [lrange [concat $differing $unnamed] 0 2]]
} else {
    verdict [expr {$count >= 300 && $count <= 360 && [llength $unnamed] == 0}] \
        [format "%d spare cells (300 to 360 wanted), %.2f %% of %d placed cells, with %d tie cells,\
            %d other cells of their structure %s" $count [expr {100.0 * $count / max($cells, 1)}] $cells \
            [llength $spare_ties] [llength $unnamed] [lrange $unnamed 0 2]]
}

# Whole groups, the spread and the nearness are the plan's targets for spares that no change has taken.
set groups [whole_groups $spare_cells]
set odd {}
dict for {type found} [type_counts $spare_cells] {
    if {![dict exists $per_group $type] || $found != $groups * [dict get $per_group $type]} {
        lappend odd "$type $found"
    }
}
if {!$report_given} {
    verdict [expr {$groups > 0 && [llength $odd] == 0}] \
        "spare cells in $groups whole groups of the 11 cells of a group [lrange $odd 0 3]"
}

# ties and outputs
proc clock_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK GCLK} && ![is_spare [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set untied {}
set inputs 0
set driving {}
set flops 0
set stray_flops {}
foreach name $spare_cells {
    set spare [dict get $spares $name]
    set inst [dict get $spare inst]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ([dict get $spare kind] eq "flop" && $pin eq "CLK")} {
            continue
        }
        incr inputs
        if {$pin in [dict get $spare off]} {
            lappend untied "[plain $name]/$pin"
        }
    }
    if {[llength [dict get $spare driving]] > 0} {
        lappend driving [plain $name]
    }
    if {[dict get $spare kind] eq "flop"} {
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        if {"CLK" in [dict get $spare off]} {
            set net_name [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]
            lappend stray_flops "[plain $name] CLK on $net_name[expr {[clock_net $clock] ? ", a clock net" : ""}]"
        } elseif {[dict get $scan_flops $name]} {
            lappend stray_flops "[plain $name] on a scan chain"
        }
    }
}
verdict [expr {[llength $untied] == 0 && $inputs > 0}] \
    "[llength $untied] of $inputs spare inputs besides flip-flop clocks off a spare tie net [lrange $untied 0 2]"
verdict [expr {[llength $driving] == 0}] "[llength $driving] of $count spare cells with an output connected [lrange $driving 0 2]"
verdict [expr {[llength $stray_flops] == 0 && $flops > 0}] \
    "[llength $stray_flops] of $flops spare flip-flops clocked otherwise than by a spare tie net or on a scan chain\
        [lrange $stray_flops 0 2]"

# spares taken: in use, of the report's types, and its new flip-flops on the chains that it names
if {$report_given} {
    set idle {}
    foreach name [dict keys $taken] {
        if {$name ni $taken_cells} {
            lappend idle "$name not a spare cell"
            continue
        }
        set spare [dict get $spares $name]
        set inst [dict get $spare inst]
        set master [[$inst getMaster] getName]
        set inputs [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$master ne [dict get $taken $name]} {
            lappend idle "$name a $master"
        } elseif {[llength [dict get $spare off]] < $inputs || [llength [dict get $spare driving]] == 0} {
            lappend idle "$name idle"
        }
    }
    set types {}
    dict for {type found} [type_counts $taken_cells] {
        lappend types "$found [string map {sg13g2_ {}} $type]"
    }
    verdict [expr {[llength $idle] == 0}] "[llength $taken_cells] spares taken, each of its type in the report, with\
        no input on a spare tie net and an output in use: [join $types {, }] [lrange $idle 0 2]"

    set chained {}
    set astray {}
    set taken_flops [lmap name $taken_cells {expr {[dict get $spares $name kind] eq "flop" ? $name : [continue]}}]
    foreach name [lsort -unique [concat $taken_flops [dict keys $new_flops]]] {
        set found [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "none"}]
        set named [expr {[dict exists $new_flops $name] ? [dict get $new_flops $name] : "none"}]
        lappend chained "$name chain $found"
        if {$found ne $named || $name ni $taken_flops} {
            lappend astray "$name in chain $found, chain $named in the report"
        }
    }
    verdict [expr {[llength $astray] == 0}] "new flip-flops on the chains that the report names: [join $chained {, }]\
        [lrange $astray 0 1]"
}

# dont_touch, which the DEF does not carry, from the database of the same layout
# The spares that a change took are free of it, as the spare flip-flops are.
proc check_dont_touch {} {
    set what [expr {$::report_given ? "spare gates and ties left dont_touch, spare flip-flops and the spares taken not"
        : "spare gates and ties dont_touch, spare flip-flops not"}]
    set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : ""}]
    if {$database eq "" || ![file isfile $database]} {
        verdict 0 "$what: no database in PLACED_DB \"$database\""
        return
    }
    read_kit
    read_db $database
    set stored [find_spares [ord::get_db_block]]
    set held 0
    set wrong {}
    dict for {name spare} $stored {
        set wanted [expr {[dict get $spare kind] ne "flop" && !($::report_given && [dict exists $::taken $name])}]
        if {[[dict get $spare inst] isDoNotTouch] == $wanted} {
            incr held
        } else {
            lappend wrong "[plain $name] [dict get $spare kind]"
        }
    }
    verdict [expr {[dict size $stored] == [dict size $::spares] && [llength $wrong] == 0 && $held > 0}] \
        "$what: $held of [dict size $stored] in [file tail $database], [dict size $::spares] in the DEF\
            [lrange $wrong 0 2]"
}

if {$report_given} {
    check_dont_touch
    finish
}

# spread: a whole group in every logic region, the regions taken from the macros as placed
# The logic column runs beside the reference SRAMs and the unwrapper area lies under them, over the
# previous-row SRAM, so that no cell is in both.
proc span {instances} {
    set boxes [lmap inst $instances {box_of [$inst getBBox]}]
    set edges {}
    foreach index {0 1 2 3} {
        lappend edges [lmap box $boxes {lindex $box $index}]
    }
    list [tcl::mathfunc::min {*}[lindex $edges 0]] [tcl::mathfunc::min {*}[lindex $edges 1]] \
        [tcl::mathfunc::max {*}[lindex $edges 2]] [tcl::mathfunc::max {*}[lindex $edges 3]]
}

set regions {}
if {[dict size $stack] == 12 && [llength $reference_srams] == 2 && [llength $previous_row_srams] == 1} {
    lassign [span [dict values $stack]] field_x0 field_y0 field_x1 field_y1
    lassign [span $reference_srams] reference_x0 reference_y0 reference_x1 reference_y1
    set west_reference_x1 [lindex [box_of [[lindex $pair 0] getBBox]] 2]
    set east_reference_x0 [lindex [box_of [[lindex $pair 1] getBBox]] 0]
    lassign [box_of [[lindex $previous_row_srams 0] getBBox]] previous_x0 previous_y0 previous_x1 previous_y1
    dict set regions "west strip" [list $core_x0 $core_y0 $field_x0 $core_y1]
    for {set band 0} {$band < 3} {incr band} {
        set upper [box_of [[dict get $stack 0,[expr {2 * $band}]] getBBox]]
        set lower [box_of [[dict get $stack 1,[expr {2 * $band}]] getBBox]]
        dict set regions "band channel $band" [list $field_x0 [lindex $lower 3] $field_x1 [lindex $upper 1]]
    }
    dict set regions "logic column" [list $field_x1 $reference_y0 $reference_x0 $core_y1]
    dict set regions "correspondence channel" [list $west_reference_x1 $reference_y0 $east_reference_x0 $core_y1]
    dict set regions "unwrapper area" [list $previous_x0 $previous_y1 $previous_x1 $reference_y0]
}
set filled {}
set empty {}
dict for {region area} $regions {
    set held {}
    foreach name $spare_cells {
        lassign [centre [box_of [[dict get $spares $name inst] getBBox]]] x y
        if {[inside [list $x $y $x $y] $area]} {
            lappend held $name
        }
    }
    set groups [whole_groups $held]
    lappend filled "$region $groups"
    if {$groups == 0} {
        lappend empty $region
    }
}
verdict [expr {[dict size $regions] == 7 && [llength $empty] == 0}] \
    "spare groups in every logic region: [expr {[dict size $regions] ? [join $filled {, }] : "regions not found"}]"

# nearness to the cells that later changes touch: a third of the spare cells within 100 um of them, and a whole
# group beside each of the three
set targets {
    crossing {match.index_* match.operand_*}
    status {status.*}
    consistency {unwrap.absolute_residual_ok* unwrap.checked_phase* unwrap.out_inconsistent*}
}
set reach 100.0
set target_points {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict for {target patterns} $targets {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend target_points $target [centre [box_of [$inst getBBox]]]
                break
            }
        }
    }
}

proc distance_to {points x y} {
    set best 1e30
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    return $best
}

set near {}
set beside {}
set sizes {}
set alone {}
dict for {target patterns} $targets {
    set points [expr {[dict exists $target_points $target] ? [dict get $target_points $target] : {}}]
    set held {}
    foreach name $spare_cells {
        lassign [centre [box_of [[dict get $spares $name inst] getBBox]]] x y
        if {[distance_to $points $x $y] <= $reach} {
            lappend held $name
            dict set near $name 1
        }
    }
    set groups [whole_groups $held]
    lappend beside "$target $groups"
    lappend sizes [llength $points]
    if {$groups == 0} {
        lappend alone $target
    }
}
verdict [expr {$count > 0 && 3 * [dict size $near] >= $count && [llength $alone] == 0}] \
    [format "%d of %d spare cells within %.0f um of the crossing select, status and consistency cells (a third wanted),\
        whole groups beside them: %s (of %s cells)" [dict size $near] $count $reach [join $beside {, }] [join $sizes {, }]]

check_dont_touch
finish
