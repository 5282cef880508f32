#!/usr/bin/env python3
"""Sum the sign-off command's per-instance power report by class, by unit and by net."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, cell_outputs

UNITS = {
    "writer": "stack writer",
    "store": "stack store",
    "sequencer": "sequencer",
    "g_band": "phase front",
    "unwrap": "unwrapper",
    "match": "correspondence",
    "depth": "depth output",
    "status": "registers and counters",
    "registers": "registers and counters",
    "core_reset": "registers and counters",
    "ctrl_reset": "registers and counters",
}
PORT_UNITS = {"stack": "stack writer", "depth": "depth output", "s_axil": "registers and counters"}
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "input", "output", "split", "wire", "max_length")
SIDE_PINS = {"SCD", "SCE", "RESET_B", "CLK", "A_CLK"}


def unit_of_name(name):
    head = re.split(r"[.\[$]", name, maxsplit=1)[0]
    return UNITS.get(head)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = (fields["cell"], float(fields["internal_w"]), float(fields["switching_w"]),
                                        float(fields["leakage_w"]), float(fields["total_w"]))
    return rows


def clock_network(netlist, roots):
    # nets from the clock ports through buffers, inverters and clock gates
    nets = set()
    cells = set()
    queue = deque(roots)
    while queue:
        net = queue.popleft()
        if net in nets:
            continue
        nets.add(net)
        for cell_name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[cell_name]
            if pin in ("CLK", "A_CLK") and "gcp" not in cell:
                continue
            if "gcp" in cell and pin != "CLK":
                continue
            if not re.search(r"buf|inv|gcp", cell):
                continue
            cells.add(cell_name)
            for out_pin, out_net in netlist.pins[cell_name].items():
                if (cell_name, out_pin) in netlist.drivers.get(out_net, []):
                    queue.append(out_net)
    return nets, cells


def output_nets(netlist, name):
    return [net for pin, net in netlist.pins[name].items() if (name, pin) in netlist.drivers.get(net, [])]


def input_nets(netlist, name):
    return [net for pin, net in netlist.pins[name].items()
            if pin not in SIDE_PINS and (name, pin) not in netlist.drivers.get(net, [])]


def nearest_units(netlist, start_nets, forward, limit=40):
    # units of the named registers, macros or ports nearest to these nets
    seen = set(start_nets)
    frontier = list(start_nets)
    for _ in range(limit):
        found = Counter()
        following = []
        for net in frontier:
            if forward:
                for port in PORT_UNITS:
                    if net.startswith(port + "_") or net.startswith(port + "["):
                        found[PORT_UNITS[port]] += 1
                ends = netlist.loads.get(net, [])
            else:
                for port in PORT_UNITS:
                    if net.startswith(port + "_"):
                        found[PORT_UNITS[port]] += 1
                ends = netlist.drivers.get(net, [])
            for cell_name, pin in ends:
                if forward and pin in SIDE_PINS:
                    continue
                unit = unit_of_name(cell_name)
                if unit:
                    found[unit] += 1
                    continue
                nets = output_nets(netlist, cell_name) if forward else input_nets(netlist, cell_name)
                for other in nets:
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        if found:
            return found
        frontier = following
        if not frontier:
            break
    return Counter()


def classify(name, cell, clock_cells):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if "gcp" in cell or name in clock_cells:
        return "clock tree"
    if re.search(r"sdfr|dfrb|dllr|dlh", cell):
        return "registers"
    if re.search(r"fill|decap|antenna|tap", cell):
        return "physical"
    if name.startswith(REPAIR_PREFIXES) or "dlygate" in cell:
        return "repair buffers"
    if "tie" in cell:
        return "physical"
    return "logic"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power report of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the report was made on")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog views of the cells and macros")
    parser.add_argument("--activity", help="activity of the same run, for the shares of cycles")
    parser.add_argument("--share", nargs="*", default=[], help="LABEL=PIN, the share of cycles in which PIN is high")
    parser.add_argument("--nets", type=int, default=25)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    netlist = Netlist(args.netlist, cell_outputs(args.cells))
    clock_roots = [net for net in ("core_clk",) if net in netlist.loads]
    _, clock_cells = clock_network(netlist, clock_roots)

    total = sum(row[4] for row in rows.values())
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    leaf_clock = defaultdict(float)
    unplaced = 0.0
    for name, (cell, internal, switching, leakage, power) in rows.items():
        kind = classify(name, cell, clock_cells)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        if kind == "physical":
            continue
        if kind == "clock tree":
            unit = "clock tree"
            below = Counter()
            for net in output_nets(netlist, name):
                for load, pin in netlist.loads.get(net, []):
                    if pin in ("CLK", "A_CLK"):
                        load_unit = unit_of_name(load)
                        if load_unit:
                            below[load_unit] += 1
            if below:
                leaf_clock[below.most_common(1)[0][0]] += power
            else:
                leaf_clock["(trunk and gates)"] += power
        else:
            unit = unit_of_name(name)
            if unit is None and name in netlist.cells:
                found = nearest_units(netlist, output_nets(netlist, name), True)
                if not found:
                    found = nearest_units(netlist, input_nets(netlist, name), False)
                unit = found.most_common(1)[0][0] if found else None
            if unit is None:
                unplaced += power
                unit = "(not traced)"
        by_unit[unit][kind] += power
        unit_cells[unit] += 1

    print(f"total {total * 1e3:.3f} mW over {len(rows)} instances")
    print()
    table("By class", ["class", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
          [[kind, entry[0], f"{entry[1] * 1e3:.3f}", f"{entry[2] * 1e3:.3f}", f"{entry[3] * 1e3:.4f}",
            f"{entry[4] * 1e3:.3f}", f"{100 * entry[4] / total:.1f} %"]
           for kind, entry in sorted(by_class.items(), key=lambda item: -item[1][4])])

    kinds = ["registers", "logic", "repair buffers", "macros", "clock tree"]
    table("By unit", ["unit", "instances"] + [f"{kind} mW" for kind in kinds] + ["total mW", "share"],
          [[unit, unit_cells[unit]] + [f"{values.get(kind, 0.0) * 1e3:.3f}" for kind in kinds]
           + [f"{sum(values.values()) * 1e3:.3f}", f"{100 * sum(values.values()) / total:.1f} %"]
           for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))])

    table("Clock tree by the unit of its leaves", ["leaves in", "mW"],
          [[unit, f"{power * 1e3:.3f}"] for unit, power in sorted(leaf_clock.items(), key=lambda item: -item[1])])

    # switching power is the driver's, on its output net; a net's buffer tree counts with the net it repeats
    buffer_input = {}
    for name, cell in netlist.cells.items():
        if name not in clock_cells and re.search(r"_(buf|inv|dlygate)", cell) and "A" in netlist.pins[name]:
            for net in output_nets(netlist, name):
                buffer_input[net] = netlist.pins[name]["A"]

    def source(net):
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        return net

    groups = defaultdict(lambda: [set(), 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in rows.items():
        if name not in netlist.cells or name in clock_cells or "gcp" in cell:
            continue
        nets = output_nets(netlist, name)
        repeater = bool(nets) and nets[0] in buffer_input
        for net in nets:
            origin = source(net)
            if origin.startswith(("net", "_")):
                continue
            group = groups[re.sub(r"\[\d+\]", "[*]", origin)]
            group[0].add(origin)
            group[1] += switching / len(nets)
            if repeater:
                group[2] += internal / len(nets)
    clock_switching = sum(rows[name][2] for name in clock_cells if name in rows)
    print(f"clock nets: {clock_switching * 1e3:.3f} mW of switching")
    print()
    table("Register and port nets by switching power, with their buffers", ["nets", "bits", "switching mW",
          "buffer internal mW"],
          [[group, len(bits), f"{switching * 1e3:.3f}", f"{buffers * 1e3:.3f}"]
           for group, (bits, switching, buffers) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.nets]])

    if args.activity:
        activity = read_activity(args.activity)
        shares = []
        for item in args.share:
            label, pin = item.split("=", 1)
            if pin not in activity:
                raise SystemExit(f"no activity for {pin}")
            shares.append([label, pin, f"{100 * activity[pin][1]:.1f} %"])
        table("Share of the workload's cycles", ["unit", "signal", "high"], shares)


if __name__ == "__main__":
    main()
