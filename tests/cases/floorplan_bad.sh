#!/bin/sh
# The floorplan check must fail on copies of the placed layout with one stack SRAM turned to R180, with the
# depth_valid pin moved to the west edge, and with an SRAM pushed off the grid onto its twin, each time on the
# line that names the fault.
flow=$1
layout_tool=${2:?the layout tool}
work=$flow/bad
mkdir -p "$work"

awk '/g_half\\\[0\\\]\.g_macro\\\[0\\\]\.memory\.sram_macro RM_/ { sub(/\) N ;$/, ") S ;") } { print }' \
    "$flow/placed.def" > "$work/turned_macro.def"
awk '/^    - depth_valid \+ NET/ { pin = 1 } pin && /FIXED/ { sub(/FIXED \( [0-9]+ /, "FIXED ( 360 "); pin = 0 } { print }' \
    "$flow/placed.def" > "$work/moved_pin.def"
awk '/g_half\\\[1\\\]\.g_macro\\\[0\\\]\.memory\.sram_macro RM_/ { $(NF - 3) += 150001 } { print }' \
    "$flow/placed.def" > "$work/stacked_macro.def"

status=0
for case in turned_macro:"macros in R0 or MX" moved_pin:"pins on their edges" stacked_macro:"macros apart"; do
    name=${case%%:*}
    line=${case#*:}
    cmp -s "$flow/placed.def" "$work/$name.def" && { echo "$name: the copy is unchanged"; status=1; continue; }
    FLOORPLAN_DEF=$flow/1_floorplan.def PLACED_DEF=$work/$name.def \
        $layout_tool -no_splash -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    result=$?
    if [ $result -ne 0 ] && grep -q "^FAIL.*$line" "$work/$name.log"; then
        echo "$name: check failed as it should"
        grep '^FAIL' "$work/$name.log"
    else
        echo "$name: check gave $result, wanted a failure on \"$line\""
        status=1
    fi
done
exit $status
