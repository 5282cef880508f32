import argparse
import re

import klayout.db as db
import klayout.lay as lay

# the region of a metal-only change: cells, the spares it took and left, and the wiring of the nets it routed
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True, help="'whole NET' and 'branch ROUTED_NET NET' lines")
parser.add_argument("--used", required=True, help="the logic stage's nets file, with its used_spares line")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1300)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None

routed = set()
for line in open(args.nets):
    words = line.split()
    if words:
        routed.add(words[-1].replace("\\", ""))
used_line = re.search(r"^set used_spares (.*)$", open(args.used).read(), re.M)
if not used_line:
    raise SystemExit(f"{args.used}: no used_spares line")
used = set(used_line.group(1).strip("{} ").split())

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
nets_start = text.index("\nNETS ")
nets_text = text[nets_start:text.index("\nEND NETS", nets_start)]
entries = re.findall(r"^\s*- (\S+) (.*?);\s*$", nets_text, re.M | re.S)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
styles = {}


def add_layer(name, fill, frame=None, dither=0):
    index = layout.layer(len(styles) + 1, 0, name)
    styles[index] = (name, fill, frame or fill, dither)
    return index


cell_layer = add_layer("standard cells", 0xDADDE1, 0xB8BCC2)
macro_layer = add_layer("SRAMs", 0x9AA5B4, 0x505A66)
free_layer = add_layer("spares left", 0x58B368, 0x2E7D3A)
used_layer = add_layer("spares taken", 0xD9412B, 0x8E1F10)
wire_layers = {
    "Metal2": add_layer("Metal2", 0x3F6FB5),
    "Metal3": add_layer("Metal3", 0x2E8C7E),
    "Metal4": add_layer("Metal4", 0xD07A2A),
}
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

counts = {"cells": 0, "taken": 0, "left": 0, "segments": 0}
for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    rotation = orientations[orient]
    box = rotation * db.Box(0, 0, round(width * units), round(height * units))
    outline = db.Trans(int(x) - box.p1.x, int(y) - box.p1.y) * box
    if master.startswith("RM_"):
        layer = macro_layer
    elif name in used:
        layer = used_layer
        counts["taken"] += 1
    elif name.startswith("spare_") and not name.startswith("spare_tie"):
        layer = free_layer
        counts["left"] += 1
    else:
        layer = cell_layer
        counts["cells"] += 1
    top.shapes(layer).insert(outline)

# routed segments of the changed nets, drawn as wires of a fixed width
for name, body in entries:
    if name.replace("\\", "") not in routed:
        continue
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = statement.split()
        if not words or words[0] not in wire_layers:
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) == 2:
            top.shapes(wire_layers[words[0]]).insert(db.Path([db.Point(*point) for point in points], units // 2))
            counts["segments"] += 1

if counts["taken"] == 0 or counts["segments"] == 0:
    raise SystemExit(f"{args.def_file}: {counts['taken']} spares taken, {counts['segments']} segments of routed nets")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
window = db.DBox(*args.window)
height = round(args.width * window.height() / window.width())
view.save_image_with_options(args.out, args.width, height, 1, 1, 0, window, False)
print(f"{args.out}: {args.width} x {height} px, {counts['taken']} spares taken, {counts['left']} left, "
      f"{counts['segments']} wire segments of the routed nets")
