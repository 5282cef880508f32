#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# copies of a design's sources with every module of its own renamed, so that two revisions of the block can be
# simulated side by side
# The kit's cells and macros are not declared in the sources and keep their names.
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description whose sources are copied")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True, help="folder for the renamed copies")
parser.add_argument("--list", required=True, help="file list written for the simulator")
parser.add_argument("--module", action="append", default=[], metavar="NAME",
                    help="a module that must be declared in the sources")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"lockstep_rename: {message}")


design = json.load(open(arguments.design))
sources = design["files"]
if not sources:
    fail(f"{arguments.design} lists no sources")

# comments are blanked, keeping their length and lines, so that a name inside one is never taken for code
comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
string = re.compile(r'"(?:[^"\\\n]|\\.)*"')


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


texts = {}
code = {}
declared = {}
for path in sources:
    if not os.path.isfile(path):
        fail(f"{path} is listed in {arguments.design} and does not exist")
    text = open(path).read()
    texts[path] = text
    code[path] = string.sub(blank, comment.sub(blank, text))
    for kind in ("package", "interface", "program", "class", "primitive"):
        if re.search(rf"^\s*{kind}\b", code[path], re.M):
            fail(f"{path} declares a {kind}, which this script does not rename")
    for name in re.findall(r"^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", code[path], re.M):
        if name in declared:
            fail(f"module {name} is declared in {declared[name]} and in {path}")
        declared[name] = path

if not declared:
    fail(f"no module is declared in the sources of {arguments.design}")
for name in arguments.module + [design["top"]]:
    if name not in declared:
        fail(f"module {name} is not declared in the sources of {arguments.design}")
for name in declared:
    if name.startswith(arguments.prefix):
        fail(f"module {name} already carries the prefix {arguments.prefix}")

# a declaration, or an instantiation with or without parameters
names = "|".join(sorted(declared, key=len, reverse=True))
declaration = re.compile(rf"^\s*module\s+(?:automatic\s+|static\s+)?({names})(?![\w$])", re.M)
instance = re.compile(rf"(?<![\w$.`])({names})(?![\w$])(?=\s*(?:#\s*\(|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*\())")
word = re.compile(rf"(?<![\w$.`])({names})(?![\w$])")

os.makedirs(arguments.out, exist_ok=True)
written = []
renamed = {name: 0 for name in declared}
for path in sources:
    cuts = [match.start(1) for match in declaration.finditer(code[path])]
    for match in instance.finditer(code[path]):
        if match.start(1) not in cuts:
            cuts.append(match.start(1))
            renamed[match.group(1)] += 1
    cuts.sort()

    # any other use of a module's name in code would now name the other revision's module
    for match in word.finditer(code[path]):
        if match.start() not in cuts:
            line = code[path].count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: {match.group(1)} is used in a way this script does not rename")

    text = texts[path]
    for start in reversed(cuts):
        text = text[:start] + arguments.prefix + text[start:]
    copy = os.path.join(arguments.out, os.path.basename(path))
    if copy in written:
        fail(f"two sources would both be copied to {copy}")
    open(copy, "w").write(text)
    written.append(copy)

for name, count in renamed.items():
    if name != design["top"] and count == 0:
        fail(f"module {name} is declared and never instantiated in the sources of {arguments.design}")

open(arguments.list, "w").write("".join(f"{path}\n" for path in written))
print(f"lockstep_rename: {len(declared)} modules of {arguments.design} renamed with {arguments.prefix} "
      f"in {len(written)} files, {sum(renamed.values())} instances")
