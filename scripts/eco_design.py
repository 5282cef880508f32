#!/usr/bin/env python3
import argparse
import json
import os
import sys

# the patched tree's design description, with its sources named from the project's root
parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period for a speed grade")
parser.add_argument("--sdc", nargs="+", help="the grade's layout constraints")
parser.add_argument("--add-file", action="append", default=[], metavar="FILE",
                    help="a source of the tree that the base design does not list, put ahead of the others")
parser.add_argument("--macros", nargs="+", help="the SRAM macros of a derivative with its own memory plan")
arguments = parser.parse_args()

tree = os.path.normpath(arguments.tree)
design = json.load(open(os.path.join(tree, "design.json")))


def moved(path):
    copied = os.path.join(tree, path)
    if not os.path.isfile(copied):
        sys.exit(f"eco_design: {path} is not in {tree}")
    return copied


design["files"] = [moved(path) for path in arguments.add_file + design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for setting in arguments.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"eco_design: no clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if arguments.macros:
    design["macros"] = arguments.macros
if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc
json.dump(design, open(arguments.out, "w"), indent=2)
open(arguments.out, "a").write("\n")
