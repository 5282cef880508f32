#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from netlist import Netlist, cell_outputs, statements

REPEATERS = {"sg13g2_buf_": ("X", 0), "sg13g2_dlygate": ("X", 0), "sg13g2_inv_": ("Y", 1), "assign": ("X", 0)}


def repeater(cell):
    for prefix, output in REPEATERS.items():
        if cell.startswith(prefix):
            return output
    return None


def scan_loads(netlist, net, inverted=0, visited=None):
    visited = set() if visited is None else visited
    if net in visited:
        return []
    visited.add(net)
    found = []
    for name, pin in netlist.loads.get(net, []):
        output = repeater(netlist.cells[name])
        if pin == "SCD":
            found.append(("flop", name, inverted))
        elif output and output[0] in netlist.pins[name]:
            found += scan_loads(netlist, netlist.pins[name][output[0]], inverted ^ output[1], visited)
    if net.startswith("scan_out["):
        found.append(("port", net, inverted))
    return found


def flop_loads(netlist, name):
    found = []
    for pin, flip in (("Q", 0), ("Q_N", 1)):
        if pin in netlist.pins[name]:
            found += scan_loads(netlist, netlist.pins[name][pin], flip)
    return found


def trace(netlist):
    chains = []
    used = set()
    for index, port in enumerate(netlist.bus("scan_in")):
        members = []
        inverted = 0
        step = scan_loads(netlist, port)
        problem = None
        while len(step) == 1 and step[0][0] == "flop":
            _, name, flip = step[0]
            if name in used:
                problem = f"reaches {name} a second time"
                break
            used.add(name)
            members.append(name)
            inverted ^= flip
            step = flop_loads(netlist, name)
        length = len(members)
        if problem is None:
            if not step:
                problem = f"ends after {length} flip-flops with no scan load"
            elif len(step) > 1:
                problem = f"forks after {length} flip-flops into {', '.join(entry[1] for entry in step[:3])}"
            elif step[0][1] != f"scan_out[{index}]":
                problem = f"ends at {step[0][1]}"
            else:
                inverted ^= step[0][2]
        chains.append({"length": length, "members": members, "inverted": inverted, "problem": problem})
    flops = {name for name, pins in netlist.pins.items() if "SCD" in pins}
    return chains, flops - used


def cell_inputs(paths):
    inputs = {}
    for path in paths:
        cell = None
        for statement in statements(path):
            header = re.search(r"\bmodule\s+(\w+)", statement)
            if header:
                cell = header.group(1)
                inputs[cell] = set()
                statement = ""
            words = statement.replace(",", " ").split()
            if cell and words and words[0] == "input":
                inputs[cell].update(word for word in words[1:] if not word.startswith("["))
    return inputs


# A spare flip-flop is on no chain by design. It is left out of the chains' count only when its structure shows
# it: every input, the clock included, on a net that one tie cell of the spares drives and that loads spares
# alone, and no output connected.
def spare_flops(netlist, inputs, outputs):
    def spare(name):
        return name.startswith("spare_")

    def spare_tie_net(net):
        drivers = netlist.drivers.get(net, [])
        return (net not in netlist.ports and len(drivers) == 1 and spare(drivers[0][0])
                and netlist.cells[drivers[0][0]] in ("sg13g2_tielo", "sg13g2_tiehi")
                and all(spare(name) for name, _ in netlist.loads.get(net, [])))

    found = set()
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        if not spare(name) or "SCD" not in pins or "CLK" not in inputs.get(cell, ()):
            continue
        tied = all(pin in pins and spare_tie_net(pins[pin]) for pin in inputs[cell])
        if tied and not any(pin in pins for pin in outputs[cell]):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for their output pins")
    parser.add_argument("--simulate", required=True, help="simulator command; netlist and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # chains by the netlist
    start = time.time()
    outputs = cell_outputs(args.cells)
    netlist = Netlist(args.netlist, outputs)
    chains, loose = trace(netlist)
    spares = spare_flops(netlist, cell_inputs(args.cells), outputs) & loose
    loose -= spares
    if len(chains) != len(netlist.bus("scan_out")) or not chains:
        failures.append(f"{len(chains)} scan inputs and {len(netlist.bus('scan_out'))} scan outputs")
    for index, chain in enumerate(chains):
        if chain["problem"]:
            failures.append(f"chain {index} {chain['problem']}")
    if loose:
        failures.append(f"{len(loose)} scan flip-flops in no chain, such as {sorted(loose)[0]}")
    print(f"trace: {len(chains)} chains, {sum(chain['length'] for chain in chains)} of "
          f"{sum(chain['length'] for chain in chains) + len(loose)} scan flip-flops, {len(spares)} verified spare "
          f"flip-flops left out, {time.time() - start:.1f} s")

    # shift simulation
    plusargs = [f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+chain_length{index}={max(chain['length'], 1)}", f"+chain_invert{index}={chain['inverted']}"]
    command = shlex.split(args.simulate) + [args.netlist] + plusargs
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    start = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        log = run.stdout
        if run.returncode != 0:
            failures.append(f"simulator exit {run.returncode}")
    except subprocess.TimeoutExpired as timeout:
        log = timeout.stdout.decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        failures.append(f"simulation stopped after {args.timeout} s")
    (work / "simulate.log").write_text(log)
    results = {int(match[0]): match[1:] for match in
               re.findall(r"^chain (\d+) length (\d+) bits (\d+) errors (\d+) (pass|FAIL)$", log, re.M)}
    for line in re.findall(r"^chain \d+: .*$", log, re.M)[:6]:
        print(f"  {line}")
    if "SCAN PASS" not in log.splitlines():
        failures.append("the testbench gave no SCAN PASS")
    print(f"simulation: {time.time() - start:.1f} s, log {work / 'simulate.log'}")

    # table
    print(f"{'chain':>5} {'length':>7} {'inverted':>8}  {'trace':<5} {'shift':<5}")
    for index, chain in enumerate(chains):
        result = results.get(index)
        if result is None:
            failures.append(f"chain {index} has no result line")
        shift = result[3] if result else "none"
        trace_result = "FAIL" if chain["problem"] else "pass"
        print(f"{index:>5} {chain['length']:>7} {chain['inverted']:>8}  {trace_result:<5} {shift:<5}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
