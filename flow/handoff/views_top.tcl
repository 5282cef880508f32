# a top that holds the block alone, from the netlist's port declarations, and the ports bit by bit
proc write_views_top {netlist design path} {
    set in [open $netlist]
    set text [read $in]
    close $in
    set ports {}
    set declarations {}
    set names {}
    foreach {line direction range msb lsb name} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[(\d+):(\d+)\])?\s*(\w+);} $text] {
        lappend declarations "  $direction $range $name;"
        lappend names $name
        if {$msb eq ""} {
            lappend ports $name
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
    set out [open $path w]
    puts $out "module views_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $design block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $out "endmodule"
    close $out
    return $ports
}
