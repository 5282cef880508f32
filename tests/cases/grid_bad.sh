#!/bin/sh
# The derivative's grid stage must stop when a turned SRAM is left out of the turned SRAMs' grid, so that its
# Metal4 pins get no via on one net, on the line that names that SRAM.
flow=$1
settings=$2
layout_tool=${3:?the layout tool}
work=$flow/bad_grid
rm -rf "$work" && mkdir -p "$work/settings"
cp "$settings"/*.tcl "$work/settings/"
sed -i 's/-orient {R90 R270 MXR90 MYR90}/-orient {R90 MXR90}/' "$work/settings/pdn.tcl"
cmp -s "$settings/pdn.tcl" "$work/settings/pdn.tcl" && { echo "grid_bad: the copy is unchanged"; exit 1; }
cp "$flow/1_floorplan.odb" "$work/"

FLOW_BUILD=$work FLOW_SETTINGS=$work/settings $layout_tool -no_splash -exit -log "$work/pdn.log" flow/pdn.tcl \
    > /dev/null 2>&1
result=$?
if [ $result -ne 0 ] && grep -q 'reference\\\[1\\\].*has no via to its Metal4 pins' "$work/pdn.log"; then
    echo "grid_bad: grid stage failed as it should"
    grep 'has no via' "$work/pdn.log"
else
    echo "grid_bad: grid stage gave $result, wanted a failure on the R270 reference SRAM"
    exit 1
fi
