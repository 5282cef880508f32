#!/bin/sh
# The floorplan check of revision C, held to ECO C's spare report, must fail on copies of the routed layout and
# of the report that are broken in one way each. A copy fails on the line that names the fault, which passes on
# revision C itself, and besides that only on the lines that the fault must also break. A report that cannot be
# read stops the check on its first line.
eco=${1:?the folder of revision C}
flow=${2:?the compact flow folder}
layout_tool=${3:?the layout tool}
python=${4:?python}
work=${5:-$eco/bad}
mkdir -p "$work"

# copies of the routed DEF and of the spare report
"$python" - "$eco" "$work" <<'EOF' || exit 1
import re
import sys
from pathlib import Path

eco, work = Path(sys.argv[1]), Path(sys.argv[2])
routed = (eco / "final.def").read_text()
report = (eco / "eco.spares.rpt").read_text()
NET = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)


def nets(text):
    return NET.finditer(text.split("\nNETS ", 1)[1])


def net_of(text, name):
    for match in nets(text):
        if match.group(1) == name:
            return match.group(0)
    sys.exit(f"no net {name}")


def net_with(text, connection):
    for match in nets(text):
        if connection in match.group(2):
            return match.group(1), match.group(0)
    sys.exit(f"no net holds {connection}")


def move_pin(text, inst, pin, target):
    connection = f"( {inst} {pin} )"
    source = net_with(text, connection)[1]
    text = text.replace(source, source.replace(" " + connection, "", 1), 1)
    old = net_of(text, target)
    end = " + USE" if " + USE" in old else " ;"
    return text.replace(old, old.replace(end, f" {connection}{end}", 1), 1)


def write(name, text, original):
    if text == original:
        sys.exit(f"{name}: the copy is unchanged")
    (work / name).write_text(text)


# the strobe flip-flop taken out of chain 6 and put ahead of the first flip-flop of chain 7, which the first
# attempt of ECO C did with both new flip-flops
strobe = re.search(r"^  (spare_\S+), ctrl_clock_gate\.gate_cell, \S+, \S+, \S+, chain 6,", report, re.M)
if strobe is None:
    sys.exit("no strobe flip-flop on chain 6 in the spare report")
flop = strobe.group(1)
before, _ = net_with(routed, f"( {flop} SCD )")
after, after_text = net_with(routed, f"( {flop} Q )")
successor = re.search(r"\( (\S+) SCD \)", after_text)
chains = re.search(r"^chain 7 length \d+\n  (\S+)", (eco / "eco.scan.rpt").read_text(), re.M)
if successor is None or chains is None:
    sys.exit(f"no scan successor of {flop} or no chain 7 in eco.scan.rpt")
head = chains.group(1)
head_net, _ = net_with(routed, f"( {head} SCD )")
moved = move_pin(routed, successor.group(1), "SCD", before)
moved = move_pin(moved, flop, "SCD", head_net)
moved = move_pin(moved, head, "SCD", after)
write("chain_seven.def", moved, routed)

# the report without its last spare taken, and with a spare that the change left
taken = re.findall(r"^  spare_\S+, sg13g2_\w+, \w+, [0-9.]+\n", report, re.M)
write("untaken_spare.rpt", report.replace(taken[-1], "", 1), report)
write("unused_taken.rpt", report.replace(taken[-1], taken[-1] + "  spare_status_84, sg13g2_a22oi_1, read, 110.0\n", 1),
      report)

# a taken spare's line without its distance
write("unread_line.rpt", report.replace(taken[-1], taken[-1].rsplit(", ", 1)[0] + "\n", 1), report)
print(f"copies in {work}: chain_seven ({flop} ahead of {head}), untaken_spare, unused_taken, unread_line")
EOF

check() {
    log=$1
    shift
    env FLOORPLAN_PLAN=compact FLOORPLAN_DEF=$flow/1_floorplan.def PLACED_DEF=$eco/final.def PLACED_DB=$eco/final.odb \
        SPARE_REPORT=$eco/eco.spares.rpt "$@" $layout_tool -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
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
    grep -q "^ok .*$line" "$work/good.log" || problem="$problem; \"$line\" does not pass on revision C itself"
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

# case, its environment and the first line, which alone must fail
run_stop() {
    name=$1
    settings=$2
    line=$3
    check "$work/$name.log" $settings
    if [ $? -ne 0 ] && [ "$(grep -cE '^(ok|FAIL) ' "$work/$name.log")" -eq 1 ] \
            && grep -q "^FAIL $line" "$work/$name.log"; then
        echo "$name: check failed as it should"
        grep '^FAIL' "$work/$name.log"
    else
        echo "$name: wanted a single failure on \"$line\", see $work/$name.log"
        status=1
    fi
}

run_case chain_seven "PLACED_DEF=$work/chain_seven.def" "new flip-flops on the chains that the report names" \
    "chains balanced within one flip-flop"

# The spare left out of the report is in use, so it also breaks the structure of the spares left.
untaken_breaks="spare inputs besides flip-flop clocks off a spare tie net|spare cells with an output connected"
untaken_breaks="$untaken_breaks|spare gates and ties left dont_touch"
run_case untaken_spare "SPARE_REPORT=$work/untaken_spare.rpt" "spare cells left, .* less the" "$untaken_breaks"
run_case unused_taken "SPARE_REPORT=$work/unused_taken.rpt" "spare cells left, .* less the" \
    "spares taken, each of its type|spare gates and ties left dont_touch"

run_stop unread_line "SPARE_REPORT=$work/unread_line.rpt" "spare report unread_line.rpt read whole"
run_stop no_report "SPARE_REPORT=$work/no_such.rpt" "spare report .* is a file"
run_stop base_plan "FLOORPLAN_PLAN=base" "spare report given for the base plan"
exit $status
