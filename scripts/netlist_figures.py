#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path


def goals(limits):
    entries = tomllib.load(open(limits, "rb")).get("goal", [])
    return {entry["figure"]: entry for entry in entries if entry["figure"].startswith("bench_")}


# bench_NAME comes from the workload run, else the first that prints it; bench_max_NAME and bench_min_NAME span all runs
def figure(name, runs):
    for kind, pick in (("max_", max), ("min_", min)):
        if name.startswith("bench_" + kind):
            values = [run[name[len("bench_" + kind):]] for run in runs if name[len("bench_" + kind):] in run]
            return pick(values) if values else None
    key = name[len("bench_"):]
    ordered = sorted(runs, key=lambda run: "workload" not in run["name"])
    return next((run[key] for run in ordered if key in run), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--simulate", required=True, help="simulator command; netlist and plusargs are appended")
    parser.add_argument("--runs", required=True, help="plusargs of each run, separated by commas")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    period = json.load(open(args.design))["clocks"][0]["period_ns"]
    wanted = goals(args.limits)
    failures = []
    if not wanted:
        failures.append(f"no bench goals in {args.limits}")
    rows = []

    for netlist in args.netlists:
        label = Path(netlist).stem
        runs = []
        for plusargs in args.runs.split(","):
            name = plusargs.replace("+", "").replace(" ", ",")
            log_path = work / f"{label}.{name}.log"
            command = shlex.split(args.simulate) + [netlist] + shlex.split(plusargs) + [f"+period_ns={period}"]
            log_path.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
            start = time.time()
            try:
                run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                     timeout=args.timeout)
                log = run.stdout
                verdict = "pass" if run.returncode == 0 and log.rstrip().endswith("BENCH PASS") else "FAIL"
            except subprocess.TimeoutExpired:
                log = ""
                verdict = "timeout"
            log_path.write_text(log)
            result = {"name": name, "verdict": verdict, "seconds": time.time() - start}
            result.update({key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", log, re.M)})
            runs.append(result)
            if verdict != "pass":
                failures.append(f"{label} {name}: bench {verdict}, see {log_path}")
        values = {}
        for goal, entry in wanted.items():
            values[goal] = figure(goal, runs)
            if values[goal] is None:
                failures.append(f"{label}: no figure for {goal}")
            elif "max" in entry and values[goal] > entry["max"]:
                failures.append(f"{label}: {goal} {values[goal]} above {entry['max']}")
            elif "min" in entry and values[goal] < entry["min"]:
                failures.append(f"{label}: {goal} {values[goal]} below {entry['min']}")
        rows.append((label, runs, values))

    # table
    columns = {goal: len(goal) + 2 for goal in wanted}
    print(f"{'netlist':<22}" + "".join(f"{goal:>{width}}" for goal, width in columns.items()) + "  runs")
    limits = {goal: ("max " if "max" in entry else "min ") + f"{entry.get('max', entry.get('min')):,}"
              for goal, entry in wanted.items()}
    print(f"{'limit':<22}" + "".join(f"{limits[goal]:>{width}}" for goal, width in columns.items()))
    for label, runs, values in rows:
        shown = {goal: "missing" if values[goal] is None else f"{values[goal]:,}" for goal in columns}
        run_text = ", ".join(f"{run['name']} {run['verdict']} {run['seconds']:.0f} s" for run in runs)
        print(f"{label:<22}" + "".join(f"{shown[goal]:>{width}}" for goal, width in columns.items()) + f"  {run_text}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("netlist figures: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
