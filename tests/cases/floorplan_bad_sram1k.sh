#!/bin/sh
# The floorplan check of the derivative on 1,024 x 64 SRAMs must fail on copies of its placed layout that are
# broken in one way each. A copy fails on the line that names the fault, which passes on the layout itself, and
# besides that only on the lines that the fault must also break.
flow=${1:?the flow folder of the derivative}
layout_tool=${2:?the layout tool}
python=${3:?python}
work=${4:-$flow/bad}
mkdir -p "$work"

# copies of the DEFs
"$python" - "$flow" "$work" <<'EOF' || exit 1
import re
import sys
from pathlib import Path

flow, work = Path(sys.argv[1]), Path(sys.argv[2])
placed = (flow / "placed.def").read_text()
COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)


def macro(text, pattern):
    found = [match for match in COMPONENT.finditer(text) if re.search(pattern, match.group(1).replace("\\", ""))]
    if len(found) != 1:
        sys.exit(f"{len(found)} components match {pattern}")
    return found[0]


def moved(text, pattern, dy=0, orient=None):
    match = macro(text, pattern)
    line = match.group(0).replace(f"( {match.group(4)} {match.group(5)} )",
                                  f"( {match.group(4)} {int(match.group(5)) + dy} )")
    if orient:
        line = line[:-len(match.group(6)) - 2] + f"{orient} ;"
    return text.replace(match.group(0), line, 1)


def write(name, text, original):
    if text == original:
        sys.exit(f"{name}: the copy is unchanged")
    (work / name).write_text(text)


# the lower reference SRAM in R0, so that its pins face band 2's back across the 30 um gap
write("turned_reference.def", moved(placed, r"reference\[1\]", orient="N"), placed)

# band 1 lifted 60 um out of the row, both its SRAMs
lifted = moved(placed, r"g_half\[0\]\.g_band\[1\]", dy=60000)
write("lifted_band.def", moved(lifted, r"g_half\[1\]\.g_band\[1\]", dy=60000), placed)

# band 0's half 1 raised 30 um into its channel
write("narrow_channel.def", moved(placed, r"g_half\[1\]\.g_band\[0\]", dy=30000), placed)

# depth_valid moved onto the west edge
pin = re.search(r"^    - depth_valid \+ NET.*?FIXED \( (\d+) ", placed, re.M | re.S)
write("moved_pin.def", placed[:pin.start(1)] + "360" + placed[pin.end(1):], placed)

# the column gaps' own blockages taken out, which leaves the halos on either side
def column_gap(line):
    box = re.search(r"RECT \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
    return box is not None and int(box.group(2)) - int(box.group(1)) == 40000


blockages = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", placed, re.M | re.S)
kept = [line for line in blockages.group(2).splitlines(keepends=True) if not column_gap(line)]
opened = placed.replace(blockages.group(0), f"BLOCKAGES {len(kept)} ;\n{''.join(kept)}END BLOCKAGES", 1)
write("open_column_gaps.def", opened, placed)

# a floorplan whose die and core are 10 % larger each way, the core grown by one row at its north-east corner
floorplan = (flow / "1_floorplan.def").read_text()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", floorplan, re.M)
width, height = int(die.group(1)) * 11 // 10, int(die.group(2)) * 11 // 10
row_x = (width - 19200 - 480 - 19200) // 480 * 480 + 19200
row_y = (height - 18900 - 3780 - 18900) // 3780 * 3780 + 18900
grown = floorplan.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", 1)
last_row = list(re.finditer(r"^ROW .*;$", grown, re.M))[-1]
grown_row = f"ROW ROW_GROWN CoreSite {row_x} {row_y} N DO 1 BY 1 STEP 480 0 ;"
grown = grown.replace(last_row.group(0), last_row.group(0) + "\n" + grown_row, 1)
write("large_floorplan.def", grown, floorplan)
print(f"copies in {work}: turned_reference, lifted_band, narrow_channel, moved_pin, "
      f"open_column_gaps ({int(blockages.group(1)) - len(kept)} blockages out), large_floorplan")
EOF

check() {
    log=$1
    shift
    env FLOORPLAN_PLAN=sram1k FLOORPLAN_DEF=$flow/1_floorplan.def PLACED_DEF=$flow/placed.def "$@" \
        $layout_tool -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
}

check "$work/good.log"
good_failures=$(grep -c '^FAIL' "$work/good.log")

# case, its environment, the line of the fault, and the other lines that it breaks, parted by |
status=0
run_case() {
    name=$1
    settings=$2
    line=$3
    others=$4
    check "$work/$name.log" $settings
    result=$?
    failures=$(grep -c '^FAIL' "$work/$name.log")
    wanted=$(( good_failures + 1 + $(printf '%s\n' "$others" | awk -F'|' '{ print NF }') ))
    problem=""
    [ $result -ne 0 ] || problem="; the check passed"
    grep -q "^ok .*$line" "$work/good.log" || problem="$problem; \"$line\" does not pass on the layout itself"
    grep -q "^FAIL .*$line" "$work/$name.log" || problem="$problem; no failure on \"$line\""
    spaces=$IFS
    IFS='|'
    for other in $others; do
        grep -q "^FAIL .*$other" "$work/$name.log" || problem="$problem; no failure on \"$other\""
    done
    IFS=$spaces
    [ "$failures" -eq "$wanted" ] || problem="$problem; $failures lines failed, $wanted wanted"
    if [ -z "$problem" ]; then
        echo "$name: check failed as it should"
        grep '^FAIL' "$work/$name.log" | grep -vxF -f "$work/good.log"
    else
        echo "$name: ${problem#; }, see $work/$name.log"
        status=1
    fi
}

# Turned up, the lower reference SRAM faces band 2's back across 30 um, and the two backs no longer meet there.
run_case turned_reference "PLACED_DEF=$work/turned_reference.def" "reference SRAMs above band 2" \
    "pins face 100 um|back-to-back gaps under a hard blockage"

# Lifted, band 1 leaves the row and its column gaps, and covers the cells of its old halo.
run_case lifted_band "PLACED_DEF=$work/lifted_band.def" "bands 0, 1, 2 from west to east in one row" \
    "column gaps under a hard blockage|standard cells inside a"

run_case narrow_channel "PLACED_DEF=$work/narrow_channel.def" "half 0 (R0) over its twin of half 1 (MX)" \
    "bands 0, 1, 2 from west to east in one row|column gaps under a hard blockage|standard cells inside a"
run_case moved_pin "PLACED_DEF=$work/moved_pin.def" "pins on their edges" ""
run_case open_column_gaps "PLACED_DEF=$work/open_column_gaps.def" "column gaps under a hard blockage" ""
run_case large_floorplan "FLOORPLAN_DEF=$work/large_floorplan.def" "starting utilization" ""
exit $status
