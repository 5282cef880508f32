#!/bin/sh
# The grid stage of the derivative on 1,024 x 64 SRAMs must stop when its stack SRAMs are left out of the SRAM
# grid, so that their Metal4 supply strips get no via, on the line that names one of them.
flow=$1
settings=$2
layout_tool=${3:?the layout tool}
work=$flow/bad_grid
rm -rf "$work" && mkdir -p "$work/settings"
cp "$settings"/*.tcl "$work/settings/"
sed -i 's/-cells \$macros/-cells [lrange $macros 0 1]/' "$work/settings/pdn.tcl"
cmp -s "$settings/pdn.tcl" "$work/settings/pdn.tcl" && { echo "grid_bad: the copy is unchanged"; exit 1; }
cp "$flow/1_floorplan.odb" "$work/"

FLOW_BUILD=$work FLOW_SETTINGS=$work/settings $layout_tool -no_splash -exit -log "$work/pdn.log" flow/pdn.tcl \
    > /dev/null 2>&1
result=$?
if [ $result -ne 0 ] && grep -q 'store\.g_half\\\[0\\\]\.g_band\\\[0\\\].* reaches 0 of its 132 Metal4 strips on VDD' \
        "$work/pdn.log"; then
    echo "grid_bad: grid stage failed as it should"
    grep -o 'grid: [^;]*;' "$work/pdn.log" | head -1
else
    echo "grid_bad: grid stage gave $result, wanted a failure on the stack SRAMs"
    exit 1
fi
