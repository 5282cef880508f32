#!/bin/sh
# The floorplan check of the compact derivative must fail on copies of its placed layout that are broken in one
# way each. A copy fails on the line that names the fault, which passes on the layout itself, and besides that
# only on the lines that the fault must also break.
flow=${1:?the compact flow folder}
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
NET = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)


def components(text):
    return {match.group(1): match for match in COMPONENT.finditer(text)}


def net_of(text, name):
    for match in NET.finditer(text.split("\nNETS ", 1)[1]):
        if match.group(1) == name:
            return match.group(0)
    sys.exit(f"no net {name}")


def net_with(text, connection):
    for match in NET.finditer(text.split("\nNETS ", 1)[1]):
        if connection in match.group(2):
            return match.group(0)
    sys.exit(f"no net holds {connection}")


def move_pin(text, inst, pin, target):
    connection = f"( {inst} {pin} )"
    source = net_with(text, connection)
    text = text.replace(source, source.replace(" " + connection, "", 1), 1)
    old = net_of(text, target)
    end = " + USE" if " + USE" in old else " ;"
    return text.replace(old, old.replace(end, f" {connection}{end}", 1), 1)


def first_spare(text, master):
    return sorted(name for name, match in components(text).items()
                  if name.startswith("spare_") and match.group(2) == master)[0]


def write(name, text, original):
    if text == original:
        sys.exit(f"{name}: the copy is unchanged")
    (work / name).write_text(text)


# a spare gate's input on a signal net instead of its tie
write("tied_input.def", move_pin(placed, first_spare(placed, "sg13g2_nand2_1"), "A", "stack_valid"), placed)

# a spare flip-flop clocked by the core clock
write("clocked_spare.def", move_pin(placed, first_spare(placed, "sg13g2_sdfrbpq_1"), "CLK", "core_clk"), placed)

# the west reference SRAM upright in R0, where it stood turned in R90
reference = [match for name, match in components(placed).items() if name.startswith("match.reference\\[0\\]")][0]
upright = reference.group(0)[:-len(reference.group(6)) - 2] + "N ;"
write("upright_reference.def", placed.replace(reference.group(0), upright), placed)

# the column gaps' own blockages taken out, which leaves the halos on either side
def column_gap(line):
    box = re.search(r"RECT \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
    return box is not None and int(box.group(2)) - int(box.group(1)) == 40000


blockages = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", placed, re.M | re.S)
kept = [line for line in blockages.group(2).splitlines(keepends=True) if not column_gap(line)]
opened = placed.replace(blockages.group(0), f"BLOCKAGES {len(kept)} ;\n{''.join(kept)}END BLOCKAGES", 1)
write("open_column_gaps.def", opened, placed)

# the groups beside the crossing select, status registers and consistency check moved into the west end of the
# middle band's channel, with their ties
found = components(placed)
nets = {match.group(1): match.group(2) for match in NET.finditer(placed.split("\nNETS ", 1)[1])}
groups = {}
for name in found:
    target = re.match(r"spare_(crossing|status|consistency)_(\d+)$", name)
    if target:
        groups.setdefault((target.group(1), (int(target.group(2)) - 1) // 11), []).append(name)
for name in list(found):
    if name.startswith("spare_tie_"):
        tied = nets[f"spare_tie_net_{name.rsplit('_', 1)[1]}"]
        for key, members in groups.items():
            if any(f"( {member} " in tied for member in members):
                members.append(name)
                break
places = {}
for position, key in enumerate(sorted(groups)):
    members = groups[key]
    origin_x = min(int(found[member].group(4)) for member in members)
    origin_y = min(int(found[member].group(5)) for member in members)
    x = 200000 + 60000 * (position % 4)
    y = 22680 + 3780 * (196 + 8 * (position // 4))
    for member in members:
        match = found[member]
        places[member] = (x + int(match.group(4)) - origin_x, y + int(match.group(5)) - origin_y)


def moved_line(match):
    if match.group(1) not in places:
        return match.group(0)
    return match.group(0).replace(f"( {match.group(4)} {match.group(5)} )", "( %d %d )" % places[match.group(1)])


write("far_spares.def", COMPONENT.sub(moved_line, placed), placed)

# a floorplan of a die and core 10 % larger each way, the core grown by one row at its north-east corner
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
print(f"copies in {work}: tied_input, clocked_spare, upright_reference, open_column_gaps "
      f"({int(blockages.group(1)) - len(kept)} blockages out), far_spares ({len(groups)} groups), large_floorplan")
EOF

# a copy of the database with one spare gate no longer dont_touch
cat > "$work/loose_gate.tcl" <<'EOF'
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef
        RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
    read_lef $platform/lef/$lef
}
read_db $::env(GOOD_DB)
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && [$master findMTerm CLK] eq "NULL"
            && [$master getName] ni {sg13g2_tielo sg13g2_tiehi} && [$inst isDoNotTouch]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] == 0} {
    error "no dont_touch spare gate"
}
set gate [lindex [lsort $gates] 0]
[[ord::get_db_block] findInst $gate] setDoNotTouch 0
puts "loose_gate: $gate no longer dont_touch"
write_db $::env(BAD_DB)
EOF
rm -f "$work/loose_gate.odb"
GOOD_DB=$flow/5_dplace.odb BAD_DB=$work/loose_gate.odb $layout_tool -no_splash -exit "$work/loose_gate.tcl" \
    > "$work/loose_gate.write.log" 2>&1 && [ -f "$work/loose_gate.odb" ] \
    || { tail -5 "$work/loose_gate.write.log"; echo "loose_gate: no database written"; exit 1; }

check() {
    log=$1
    shift
    env FLOORPLAN_PLAN=compact FLOORPLAN_DEF=$flow/1_floorplan.def PLACED_DEF=$flow/placed.def \
        PLACED_DB=$flow/5_dplace.odb "$@" $layout_tool -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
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
    start=$(date +%s)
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
        echo "$name: check failed as it should, $(( $(date +%s) - start )) s"
        grep '^FAIL' "$work/$name.log" | grep -vxF -f "$work/good.log"
    else
        echo "$name: ${problem#; }, see $work/$name.log"
        status=1
    fi
}

run_case tied_input "PLACED_DEF=$work/tied_input.def" "spare inputs besides flip-flop clocks off a spare tie net" ""

# A clocked spare flip-flop is no verified spare, so the scan lines count it as well.
run_case clocked_spare "PLACED_DEF=$work/clocked_spare.def" "spare flip-flops clocked otherwise" \
    "scan flip-flops outside a chain|scan and clock-gate enables not fed"

# Upright, the reference SRAM is 784 um wide, so it also leaves the core, covers its twin, the cells beside it
# and the correspondence channel, and lies under no Metal5 strap.
upright_breaks="macros inside the core|macros apart|pins face 100 um|standard cells inside a"
upright_breaks="$upright_breaks|straps of VDD, on Metal5|straps of VSS, on Metal5|spare groups in every logic region"
run_case upright_reference "PLACED_DEF=$work/upright_reference.def" "reference SRAMs turned" "$upright_breaks"

run_case open_column_gaps "PLACED_DEF=$work/open_column_gaps.def" "column gaps under a hard blockage" ""
run_case far_spares "PLACED_DEF=$work/far_spares.def" "spare cells within 100 um of the crossing select" ""
run_case large_floorplan "FLOORPLAN_DEF=$work/large_floorplan.def" "starting utilization" ""
run_case loose_gate "PLACED_DB=$work/loose_gate.odb" "spare gates and ties dont_touch" ""
run_case no_database "PLACED_DB=" "spare gates and ties dont_touch" ""

# an unknown plan stops the check on its first line
check "$work/unknown_plan.log" FLOORPLAN_PLAN=compacted
if [ $? -ne 0 ] && [ "$(grep -cE '^(ok|FAIL) ' "$work/unknown_plan.log")" -eq 1 ] \
        && grep -q '^FAIL floorplan plan "compacted"' "$work/unknown_plan.log"; then
    echo "unknown_plan: check failed as it should"
    grep '^FAIL' "$work/unknown_plan.log"
else
    echo "unknown_plan: wanted a single failure on the plan, see $work/unknown_plan.log"
    status=1
fi
exit $status
