lassign $argv settings netlist_file start_file patch_file
set model_files [lrange $argv 4 end]
source $settings

proc strip_comments {text} {
    regsub -all {/\*(?:[^*]|\*+[^*/])*\*+/|//[^\n]*} $text {} text
    return $text
}

proc plain {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return $name
}

# output pins of every cell and macro model
proc read_outputs {files} {
    set outputs [dict create]
    foreach file $files {
        set in [open $file]
        set text [strip_comments [read $in]]
        close $in
        foreach body [lrange [split [string map [list endmodule \x01] $text] \x01] 0 end-1] {
            if {![regexp {\mmodule\s+(\w+)} $body -> name]} {
                continue
            }
            set pins {}
            foreach {- list} [regexp -all -inline {\moutput\M(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]+);} $body] {
                foreach pin [split $list ,] {
                    lappend pins [string trim $pin]
                }
            }
            dict set outputs $name $pins
        }
    }
    return $outputs
}

# each connection as a list of bit nets, most significant first
proc connection_bits {expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits [plain $part]
        }
        return $bits
    }
    return [list [plain $expression]]
}

# cells: name -> {master {pin {bits}}}, drivers and loads: net -> {cell pin bit}
proc read_netlist {file outputs} {
    set in [open $file]
    set text [strip_comments [read $in]]
    close $in
    set cells [dict create]
    set drivers [dict create]
    set loads [dict create]
    set ports [dict create input {} output {} inout {}]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|endmodule|wire|reg|supply0|supply1)\M} $statement]} {
            continue
        }
        if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
            set name [plain $name]
            set bits [list $name]
            if {$high ne ""} {
                set bits {}
                for {set bit [expr {max($high, $low)}]} {$bit >= min($high, $low)} {incr bit -1} {
                    lappend bits "$name\[$bit\]"
                }
            }
            foreach bit $bits {
                dict lappend ports $direction $bit
                if {$direction eq "input"} {
                    dict set drivers $bit [list port $bit 0]
                }
            }
            continue
        }
        if {[string match "assign *" $statement]} {
            error "$file: assign statements are not handled: [string range $statement 0 80]"
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "$file: statement not understood: [string range $statement 0 120]"
        }
        set name [plain $name]
        if {![dict exists $outputs $master]} {
            error "$file: no model of cell $master ($name)"
        }
        set pins [dict create]
        foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)} $body] {
            if {[string trim $expression] eq ""} {
                continue
            }
            set bits [connection_bits $expression]
            dict set pins $pin $bits
            set index [llength $bits]
            foreach bit $bits {
                incr index -1
                if {$pin in [dict get $outputs $master]} {
                    dict set drivers $bit [list $name $pin $index]
                } else {
                    dict lappend loads $bit [list $name $pin $index]
                }
            }
        }
        dict set cells $name [list $master $pins]
    }
    return [dict create cells $cells drivers $drivers loads $loads outputs [dict get $ports output]]
}

# Registers, latches, clock gates and macros bound a cone: cells with a clock or gate pin, or no model of the kit.
proc is_boundary {netlist name} {
    lassign [dict get $netlist cells $name] master pins
    return [expr {[dict exists $pins CLK] || [dict exists $pins GATE] || ![string match sg13g2_* $master]}]
}

proc registers_of {netlist} {
    set names {}
    dict for {name cell} [dict get $netlist cells] {
        lassign $cell master pins
        if {[dict exists $pins CLK] && [dict exists $pins D]} {
            lappend names $name
        }
    }
    return $names
}

# RTL name of a register instance: match.index_low[0]$_DFF_P_ is match.index_low, bit 0
proc register_matches {instance patterns} {
    regsub {\$.*$} $instance {} base
    regsub {\[\d+\]$} $base {} word
    return [expr {$base in $patterns || $word in $patterns}]
}

set outputs [read_outputs $model_files]
set patched [read_netlist $netlist_file $outputs]
set start [read_netlist $start_file $outputs]

# register names against the start netlist
set patched_registers [registers_of $patched]
set start_registers [registers_of $start]
foreach name $start_registers {
    set in_start($name) 1
}
foreach name $patched_registers {
    set in_patched($name) 1
}
set added [lmap name $patched_registers {expr {[info exists in_start($name)] ? [continue] : $name}}]
set lost [lmap name $start_registers {expr {[info exists in_patched($name)] ? [continue] : $name}}]
set new_registers [lmap name $patched_registers {expr {[register_matches $name $eco_new_registers] ? $name : [continue]}}]
set changed_registers [lmap name $patched_registers {expr {[register_matches $name $eco_changed_registers] ? $name : [continue]}}]
puts "cone: [llength $patched_registers] registers in the patched netlist, [llength $start_registers] in the start netlist"
if {[llength $lost] > 0} {
    error "registers of the start netlist missing from the patched one: [lrange $lost 0 9]"
}
if {[lsort $added] ne [lsort $new_registers]} {
    error "new registers [lsort $added] differ from the listed ones [lsort $new_registers]"
}
foreach pattern [concat $eco_changed_registers $eco_new_registers] {
    if {![llength [lmap name $patched_registers {expr {[register_matches $name [list $pattern]] ? $name : [continue]}}]]} {
        error "no register of the patched netlist is named $pattern"
    }
}

# each new register on the clock of its reference register
foreach name $new_registers {
    set reference ""
    foreach {pattern register} $eco_clock_references {
        if {[string match $pattern $name]} {
            set reference $register
            break
        }
    }
    if {$reference eq "" || ![dict exists $patched cells $reference]} {
        error "no clock reference register for $name"
    }
    set clock [dict get [lindex [dict get $patched cells $name] 1] CLK]
    if {$clock ne [dict get [lindex [dict get $patched cells $reference] 1] CLK]} {
        error "$name and its clock reference $reference are on different clocks"
    }
}

# cones, each cell once
set sources [dict create]
set cone_cells [dict create]
proc walk {net} {
    global patched sources cone_cells
    if {[dict exists $sources $net]} {
        return
    }
    if {[regexp {^1'b([01])$} $net -> value]} {
        dict set sources $net [list constant $value]
        return
    }
    if {![dict exists $patched drivers $net]} {
        error "net $net of the patched netlist has no driver"
    }
    lassign [dict get $patched drivers $net] cell pin index
    if {$cell eq "port"} {
        dict set sources $net [list port $pin]
        return
    }
    lassign [dict get $patched cells $cell] master pins
    if {$pin in {L_HI L_LO}} {
        dict set sources $net [list constant [expr {$pin eq "L_HI"}]]
        return
    }
    if {[is_boundary $patched $cell]} {
        dict set sources $net [list pin $cell $pin $index]
        return
    }
    dict set sources $net [list cell $cell $pin]
    if {[dict exists $cone_cells $cell]} {
        return
    }
    dict set cone_cells $cell 1
    dict for {input bits} $pins {
        if {$input ni [dict get $::outputs $master]} {
            foreach bit $bits {
                walk $bit
            }
        }
    }
}

set rewired {}
foreach name $changed_registers {
    set net [lindex [dict get [lindex [dict get $patched cells $name] 1] D] 0]
    walk $net
    lappend rewired [list $name $net]
}
set created {}
foreach name $new_registers {
    lassign [dict get $patched cells $name] master pins
    set connections {}
    dict for {pin bits} $pins {
        set net [lindex $bits 0]
        if {$pin eq "CLK"} {
            continue
        }
        if {$pin in [dict get $outputs $master]} {
            lappend connections $pin $net
        } else {
            walk $net
            lappend connections $pin $net
        }
    }
    lappend created [list $name $master $connections]
}

# every load of a new register must lie in the copied cones or be a listed register
foreach name $new_registers {
    foreach bits [dict values [lindex [dict get $patched cells $name] 1]] {
        foreach bit $bits {
            if {[dict exists $patched drivers $bit] && [lindex [dict get $patched drivers $bit] 0] eq $name} {
                foreach load [expr {[dict exists $patched loads $bit] ? [dict get $patched loads $bit] : {}}] {
                    set cell [lindex $load 0]
                    if {![dict exists $cone_cells $cell] && $cell ni $new_registers && $cell ni $changed_registers} {
                        error "$name feeds $cell, which is outside the listed cones"
                    }
                }
                if {$bit in [dict get $patched outputs]} {
                    error "$name drives the port $bit"
                }
            }
        }
    }
}

set cells {}
foreach name [lsort -dictionary [dict keys $cone_cells]] {
    lassign [dict get $patched cells $name] master pins
    set connections {}
    dict for {pin bits} $pins {
        lappend connections $pin [lindex $bits 0]
    }
    lappend cells [list $name $master $connections]
}

# only the nets that leave the cones need a source in the layout
set boundary [dict create]
dict for {net source} $sources {
    if {[lindex $source 0] ne "cell"} {
        dict set boundary $net $source
    }
}

set out [open $patch_file w]
puts $out [list set eco_patch_cells $cells]
puts $out [list set eco_patch_registers $created]
puts $out [list set eco_patch_rewired $rewired]
puts $out [list set eco_patch_sources $boundary]
close $out
set kinds [dict create]
foreach source [dict values $boundary] {
    dict incr kinds [lindex $source 0]
}
puts "cone: [llength $cells] gates, [llength $created] new and [llength $rewired] changed registers,\
    cone inputs [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"
