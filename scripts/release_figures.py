#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# figures of each configuration's sign-off report, side by side, for the release record
ROWS = [
    ("verdict", None, "{}"),
    ("core clock period", "period_ns", "{:.2f} ns"),
    ("setup slack, slow", "setup_slack_ns", "{:+.3f} ns"),
    ("hold slack", "hold_slack_ns", "{:+.3f} ns"),
    ("port skew", "port_skew_ns", "{:.3f} ns"),
    ("clock skew", "clock_skew_ns", "{:.3f} ns"),
    ("clock latency", "clock_latency_ns", "{:.3f} ns"),
    ("workload power", "power_mw", "{:.2f} mW"),
    ("  clock", "clock_power_mw", "{:.2f} mW"),
    ("  SRAMs", "macro_power_mw", "{:.2f} mW"),
    ("  leakage", "leakage_power_mw", "{:.3f} mW"),
    ("workload time", "workload_ns", "{:,.0f} ns"),
    ("workload energy", "workload_energy_nj", "{:,.1f} nJ"),
    ("static drop", "ir_drop_pct", "{:.3f} %"),
    ("  VDD, VSS", "drop/", "{}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area", "cell_area_um2", "{:,.0f} um2"),
    ("die area", "die_area_um2", "{:,.0f} um2"),
    ("utilization, routed", "utilisation_pct", "{:.1f} %"),
    ("wire length", "wire_length_um", "{:,.0f} um"),
    ("row period", "bench_row_cycles", "{:,.0f}"),
    ("latency", "bench_latency_cycles", "{:,.0f}"),
    ("latency spread", "bench_latency_spread_cycles", "{:,.0f}"),
    ("lines, branches", ("lines_percent", "branches_percent"), "{:.1f} %, {:.1f} %"),
    ("mutants, control", ("mutants_percent", "control_mutants_percent"), "{:.0f} %, {:.0f} %"),
    ("cells added, moved", ("cells_added", "cells_moved"), "{:.0f}, {:.0f}"),
]

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="NAME=FOLDER of a sign-off run")
args = parser.parse_args()

columns = []
for entry in args.reports:
    name, folder = entry.split("=", 1)
    path = Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"release_figures: no report at {path}")
    columns.append((name, json.load(open(path))))


# The frozen check computes cells added and moved for every configuration with a start database, but only an
# engineering change has goals on them, so a layout built anew shows none.
def judged(report, key):
    goals = report["checks"].get("goals", {}).get("items", [])
    return key not in ("cells_added", "cells_moved") or any(item["name"] == key for item in goals)


# the drop of each rail, from the items of the drop check
def rails(report):
    drops = []
    for item in report["checks"].get("ir", {}).get("items", []):
        if item["name"].startswith("drop/"):
            drops.append(item["text"].split(" %")[0])
    return ", ".join(f"{float(drop):.3f}" for drop in drops) + " %" if drops else "-"


def cell(report, keys, form):
    if keys is None:
        return report["verdict"]
    if keys == "drop/":
        return rails(report)
    keys = keys if isinstance(keys, tuple) else (keys,)
    if not all(judged(report, key) for key in keys):
        return "-"
    values = [report["figures"].get(key) for key in keys]
    if any(value is None for value in values):
        return "-"
    return form.format(*values)


width = max(len(name) for name, _ in columns) + 2
width = max(width, 16)
print(f"{'figure':<20}" + "".join(f"{name:>{width}}" for name, _ in columns))
for label, keys, form in ROWS:
    print(f"{label:<20}" + "".join(f"{cell(report, keys, form):>{width}}" for _, report in columns))
