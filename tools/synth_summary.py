#!/usr/bin/env python3
import re
import sys

folder = sys.argv[1]
counts = {}
areas = {}
for line in open(f"{folder}/cells.txt"):
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if match and match.group(3).startswith(("sg13g2_", "RM_IHPSG13_")):
        counts[match.group(3)] = int(match.group(1))
        areas[match.group(3)] = float(match.group(2))

results = {}
for line in open(f"{folder}/results.txt"):
    match = re.match(r"(cells|registers|area|worst slack|total negative slack|cpu)\s+(\S+)", line)
    if match:
        results[match.group(1)] = match.group(2)


def total(prefixes, table):
    return sum(value for cell, value in table.items() if cell.startswith(prefixes))


macros = ("RM_IHPSG13_",)
buffers = ("sg13g2_buf_",)
inverters = ("sg13g2_inv_",)
ties = ("sg13g2_tie",)
registers = ("sg13g2_dfrbp",)
gates = ("sg13g2_slgcp_", "sg13g2_lgcp_")
cells = sum(counts.values())
cell_area = sum(areas.values()) - total(macros, areas)
rows = [
    ("cells", cells),
    ("cells without buffers and ties", cells - total(buffers, counts) - total(ties, counts)),
    ("standard cells", cells - total(macros, counts)),
    ("buffers", total(buffers, counts)),
    ("inverters", total(inverters, counts)),
    ("ties", total(ties, counts)),
    ("flip-flops", total(registers, counts)),
    ("clock gates", total(gates, counts)),
    ("macros", total(macros, counts)),
    ("standard-cell area um2", round(cell_area)),
    ("macro area um2", round(total(macros, areas))),
    ("worst slack ns", results.get("worst slack", "?")),
    ("total negative slack ns", results.get("total negative slack", "?")),
    ("cpu s", results.get("cpu", "?")),
]
with open(f"{folder}/summary.txt", "w") as summary:
    for name, value in rows:
        summary.write(f"{name:32} {value}\n")
print(open(f"{folder}/summary.txt").read(), end="")
