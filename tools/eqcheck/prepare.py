#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sources", nargs="+", required=True)
parser.add_argument("--window-columns", default="")
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="3600")
parser.add_argument("--set", nargs="*", default=[], metavar="KEY=VALUE")
arguments = parser.parse_args()

# eqcheck refuses paths through links and inputs in its own folder
work = os.path.realpath(arguments.work)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for old in ("report.json", "eqcheck.log", "job.yaml"):
    if os.path.exists(os.path.join(work, old)):
        os.remove(os.path.join(work, old))

netlist = open(arguments.netlist).read()
scan = re.search(r"\bsg13g2_sdf\w*\s", netlist) is not None

# scan outputs leave the comparison
# The chains end on scan_out in the netlist, while the RTL ties it low. Only the port goes; the nets stay as wires.
if scan:
    header = re.search(r"module\s+sld_decoder\s*\((.*?)\);", netlist, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    netlist = netlist[:header.start(1)] + kept + netlist[header.end(1):]
    netlist, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", netlist)
    if count != 1:
        sys.exit("prepare: no single declaration of scan_out in the netlist")
open(os.path.join(inputs, "netlist.v"), "w").write(netlist)

reference = ["gatesyn", "ref", "--top", "sld_decoder", "-o", os.path.join(inputs, "reference.v"),
             "--findings", os.path.join(inputs, "reference.findings")]
for library in arguments.liberty:
    reference += ["--lib", library]
if arguments.window_columns:
    reference += ["-G", "WINDOW_COLUMNS=" + arguments.window_columns]
if scan:
    reference += ["--remove-port", "scan_out"]
subprocess.run(reference + arguments.sources, check=True)

# An x of the RTL (a read past the end of an array, say) may take any value in the netlist, as in the RTL check.
# The checker allows that only with registers matched by behaviour, so such a job loses the pairing by name.
findings = open(os.path.join(inputs, "reference.findings")).read().splitlines()
open_values = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
for line in open_values:
    print(f"prepare: the reference holds {line}")
shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

# job
template = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml.in")).read()
values = {
    "LIBERTY": ", ".join(f"'{os.path.realpath(library)}'" for library in arguments.liberty),
    "CLOCKS": "'core_clk'",
    "CONSTANTS": "scan_en: 0" if scan else "",
    "MODE": "replace" if open_values else "strict",
    "REGISTERS": "free" if open_values else "paired",
    "GOLDEN_X": "dont_care" if open_values else "free",
    # The rule takes the next flip-flop's scan input for a reader of a register output that the RTL lacks, and
    # stops the proof as a control hazard, though scan_en is held low.
    "CONTROL_RULE": "off" if scan else "on",
    "THREADS": arguments.threads,
    "BUDGET": arguments.budget,
}
job = re.sub(r"@(\w+)@", lambda match: values[match.group(1)], template)
if not scan:
    job = re.sub(r"^constants: \{\}\n", "", job, flags=re.M)

# keys of the caller, each in place of the template's line or added
for setting in arguments.set:
    key, value = setting.split("=", 1)
    line = f"{key}: {value}\n"
    job, count = re.subn(rf"^{re.escape(key)}: .*\n", lambda match: line, job, flags=re.M)
    if count == 0:
        job += line
open(os.path.join(work, "job.yaml"), "w").write(job)
print(f"eqcheck job in {work}, scan {'held off' if scan else 'absent'}")
