#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

# lines of the floorplan check that carry targets of their own
FLOORPLAN_LINES = {
    "starting utilization": "starting utilization",
    "outline": "die aspect",
    "pin sides": "pins on their edges",
    "signal layers (flow settings)": "signal layers",
}


def placed_cells(path):
    counts = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return counts
        elif inside and line.lstrip().startswith("- "):
            master = line.split()[2]
            placed = re.search(r"\+ (PLACED|FIXED|COVER)", line) is not None
            if master.startswith("RM_IHPSG13"):
                counts["macros"] += 1
            elif re.match(r"sg13g2_(fill|decap)", master):
                counts["fill"] += 1
            elif placed:
                counts["cells"] += 1
                counts["ties"] += master.startswith("sg13g2_tie")
            else:
                counts["unplaced"] += 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--planned-cells", type=int, required=True)
    parser.add_argument("--floorplan-check", required=True, help="command of the floorplan check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    failures = []
    print(f"targets of {args.layout}, floorplan {args.floorplan_def}")

    # utilization, outline, pins and layers from the floorplan check
    environment = dict(os.environ, FLOORPLAN_DEF=args.floorplan_def, PLACED_DEF=args.layout)
    log_path = Path(args.work) / "floorplan_check.log"
    try:
        log = subprocess.run(shlex.split(args.floorplan_check), env=environment, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout).stdout
    except subprocess.TimeoutExpired:
        log = ""
        failures.append(f"floorplan check stopped after {args.timeout} s")
    log_path.write_text(log)
    for target, start in FLOORPLAN_LINES.items():
        line = re.search(r"^(ok|FAIL) +(%s.*)$" % start, log, re.M)
        if line is None:
            failures.append(f"{target}: no result, see {log_path}")
            print(f"{target:<30} none")
            continue
        print(f"{target:<30} {line.group(1):<4} {line.group(2).strip()}")
        if line.group(1) != "ok":
            failures.append(f"{target}: {line.group(2).strip()}")

    # standard cells as placed
    counts = placed_cells(args.layout) if Path(args.layout).is_file() else None
    if not counts or counts["cells"] == 0:
        failures.append(f"no placed standard cells read from {args.layout}")
    else:
        ratio = counts["cells"] / args.planned_cells
        print(f"{'standard cells':<30} {counts['cells']:,} placed ({counts['ties']:,} of them ties), {ratio:.2f} times "
              f"the {args.planned_cells:,} planned, besides {counts['fill']:,} fill cells and {counts['macros']} macros")
        if counts["unplaced"]:
            failures.append(f"{counts['unplaced']} standard cells unplaced")

    for failure in failures:
        print(f"FAIL {failure}")
    print("target check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
