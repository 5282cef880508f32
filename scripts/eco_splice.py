#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# The wiring of the nets routed in the ECO's own session, put into the layout whose connections the ECO changed:
# a net routed whole takes the new wiring, and a branch is added to the wiring that its net already has.
parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="DEF with the changed connections")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="'whole NET' and 'branch ROUTED_NET NET' lines")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

ENTRY = re.compile(r"^ *- (\S+) .*?;\n", re.M | re.S)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    return {match.group(1): match for match in ENTRY.finditer(text, start, end)}


def routing(entry):
    body = entry.group(0)
    at = body.find("+ ROUTED")
    if at < 0:
        return ""
    return body[at:].rstrip().rstrip(";").rstrip()


layout = open(arguments.layout).read()
routed = entries(open(arguments.routed).read())
targets = entries(layout)

changes = {}
for line in open(arguments.nets):
    words = line.split()
    if not words:
        continue
    if words[0] == "whole" and len(words) == 2:
        source, target, kind = words[1], words[1], "whole"
    elif words[0] == "branch" and len(words) == 3:
        source, target, kind = words[1], words[2], "branch"
    else:
        sys.exit(f"eco_splice: line not understood: {line.strip()}")
    if source not in routed or target not in targets:
        sys.exit(f"eco_splice: {source} or {target} is missing from a layout")
    wiring = routing(routed[source])
    if not wiring:
        sys.exit(f"eco_splice: {source} has no wiring")
    entry = targets[target].group(0)
    old = routing(targets[target])
    if kind == "whole" and old:
        sys.exit(f"eco_splice: {target} still has wiring")
    if kind == "branch" and not old:
        sys.exit(f"eco_splice: {target} has no wiring to branch from")
    if kind == "whole":
        new = entry.rstrip().rstrip(";").rstrip() + "\n      " + wiring + " ;\n"
    else:
        new = entry.rstrip().rstrip(";").rstrip() + "\n      NEW " + wiring[len("+ ROUTED "):] + " ;\n"
    changes[target] = (targets[target].start(), targets[target].end(), new, kind, wiring, old)

pieces = []
position = 0
for start, end, new, kind, wiring, old in sorted(changes.values()):
    pieces.append(layout[position:start])
    pieces.append(new)
    position = end
pieces.append(layout[position:])
open(arguments.out, "w").write("".join(pieces))

# layers of the new wiring, by net
def statements(wiring):
    return set(" ".join(part.split()) for part in re.split(r"\s+NEW\s+", wiring[len("+ ROUTED"):].strip()) if part.strip())


def layers_of(parts):
    found = set()
    for part in parts:
        words = part.split()
        found.add(words[0])
        via = re.search(r"\) (Via\w+|TopVia\w+)", part)
        if via:
            found.add(via.group(1).split("_")[0])
    return found


added_layers = Counter()
with open(arguments.report, "w") as report:
    report.write("net, routed, layers of the new wiring\n")
    for target, (start, end, new, kind, wiring, old) in sorted(changes.items()):
        added = layers_of(statements(wiring))
        added_layers.update(added)
        report.write(f"  {target}, {kind}, {' '.join(sorted(added))}\n")
    report.write("\nnets with new wiring, by layer: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(added_layers.items())) + "\n")
print(f"eco_splice: {sum(1 for c in changes.values() if c[3] == 'whole')} nets routed whole and "
      f"{sum(1 for c in changes.values() if c[3] == 'branch')} branches put into {arguments.out}")
