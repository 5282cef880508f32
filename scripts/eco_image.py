import argparse
import re

import klayout.db as db
import klayout.lay as lay

# the region of a metal-only change: cells, the spares it took and left, the wiring that its routing session drew
# and the wiring that it kept, with a key and a scale bar under the picture
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
parser.add_argument("--routed", required=True, help="DEF of the change's routing session")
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

# nets of the routing session: a net routed whole has its own name there, a branch the name before its net's
sources = set()
for line in open(args.nets):
    words = line.split()
    if words[:1] == ["whole"] and len(words) == 2 or words[:1] == ["branch"] and len(words) == 3:
        sources.add(words[1])
    elif words:
        raise SystemExit(f"{args.nets}: line not understood: {line.strip()}")
used_line = re.search(r"^set used_spares (.*)$", open(args.used).read(), re.M)
if not used_line:
    raise SystemExit(f"{args.used}: no used_spares line")
used = set(used_line.group(1).strip("{} ").split())


def net_entries(text):
    start = text.index("\nNETS ")
    return re.findall(r"^\s*- (\S+) (.*?);\s*$", text[start:text.index("\nEND NETS", start)], re.M | re.S)


# wire segments of a net's routing, as a layer and its points
def segments(body):
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        words = statement.split()
        if not words or "RECT" in words:
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) >= 2:
            yield words[0], tuple(points)


text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
new_segments = set()
for name, body in net_entries(open(args.routed).read()):
    if name in sources:
        new_segments.update(segments(body))
if not new_segments:
    raise SystemExit(f"{args.routed}: no wiring of the nets in {args.nets}")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
styles = {}


def add_layer(name, fill, frame=None, width=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles[index] = (fill, frame or fill, width)
    return index


# drawn in this order, each layer over the ones before it
# The spares go over the new wiring, which ends on their pins and would hide the small ones.
cell_layer = add_layer("standard cells", 0xE6E8EB, 0xC4C8CE)
macro_layer = add_layer("SRAMs", 0x9AA5B4, 0x505A66)
old_layer = add_layer("wiring kept", 0xC9CDD3)
new_colours = {"Metal1": 0x7A3FB5, "Metal2": 0x2F5FD0, "Metal3": 0x14A38B, "Metal4": 0xE0741A}
new_layers = {metal: add_layer(f"new {metal}", colour) for metal, colour in new_colours.items()}
free_layer = add_layer("spares left", 0x4DB35E, 0x2E7D3A)
used_layer = add_layer("spares taken", 0xE0301E, 0x6E1208, 2)
key_layer = add_layer("key", 0x202020)

window = db.DBox(*args.window).to_itype(layout.dbu)
regions = {index: db.Region() for index in styles}
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

counts = {"taken": 0, "left": 0, "new": 0, "old": 0}
for name, master, x, y, orient in components:
    name = name.replace("\\", "")
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    box = orientations[orient] * db.Box(0, 0, round(width * units), round(height * units))
    outline = db.Trans(int(x) - box.p1.x, int(y) - box.p1.y) * box
    if not outline.overlaps(window):
        continue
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
    regions[layer].insert(outline)

# A segment is new when the change's routing session drew it, and every other one was kept. New wiring is drawn
# wider than the old, so that it stays visible where the two run together.
for name, body in net_entries(text):
    for metal, points in segments(body):
        corners = [db.Point(*point) for point in points]
        if not db.Path(corners, 0).bbox().overlaps(window):
            continue
        if (metal, points) in new_segments and metal in new_layers:
            regions[new_layers[metal]].insert(db.Path(corners, round(0.8 * units)).polygon())
            counts["new"] += 1
        elif metal.startswith("Metal"):
            regions[old_layer].insert(db.Path(corners, units // 5).polygon())
            counts["old"] += 1
if counts["taken"] == 0 or counts["new"] == 0:
    raise SystemExit(f"{args.def_file}: {counts['taken']} spares taken, {counts['new']} new wire segments in the window")
for index, region in regions.items():
    top.shapes(index).insert(region & db.Region(window))
edge = round(0.3 * units)
top.shapes(key_layer).insert(db.Region(window.enlarged(edge, edge)) - db.Region(window))

# key and scale bar, in a band under the window, in microns from its lower left corner
scale = (args.window[2] - args.window[0]) / 220.0
letter = 3.4 * scale
row = 7.0 * scale
column = (args.window[2] - args.window[0]) / 2
glyphs = db.TextGenerator.default_generator()


def label(words, x, y):
    shapes = glyphs.text(words, layout.dbu, letter / (glyphs.height() * glyphs.dbu()))
    top.shapes(key_layer).insert(shapes.moved(round(x * units), round(y * units)))


def swatch(index, x, y, words, wire=False):
    x0, y0 = args.window[0] + x, args.window[1] + y
    high = 1.2 * scale if wire else letter
    box = db.DBox(x0, y0 + (letter - high) / 2, x0 + 8 * scale, y0 + (letter + high) / 2)
    top.shapes(index).insert(box.to_itype(layout.dbu))
    label(words, x0 + 11 * scale, y0)


entries = [
    (used_layer, f"spare cell taken ({counts['taken']} of {len(used)} in view)", False),
    (free_layer, f"spare cell left ({counts['left']} in view)", False),
    (cell_layer, "other standard cell", False),
]
if not regions[macro_layer].is_empty():
    entries.append((macro_layer, "SRAM", False))
entries.append((old_layer, "wiring kept from the derivative", True))
for metal, index in new_layers.items():
    if not regions[index].is_empty():
        entries.append((index, f"new wiring, {metal}", True))
rows = (len(entries) + 1) // 2
for position, (index, words, wire) in enumerate(entries):
    swatch(index, 2 * scale + column * (position // rows), -row * (1.6 + position % rows), words, wire)

# scale bar of a round length near a tenth of the window, with a tick at each end
bar = min((5, 10, 20, 50, 100, 200, 500), key=lambda length: abs(length - column / 5))
bar_y = args.window[1] - row * (rows + 1.8)
x0 = args.window[0] + 2 * scale
tick_low, tick_high = bar_y - 1.2 * scale, bar_y + 2.1 * scale
for box in (db.DBox(x0, bar_y, x0 + bar, bar_y + 0.9 * scale), db.DBox(x0, tick_low, x0 + 0.5 * scale, tick_high),
            db.DBox(x0 + bar - 0.5 * scale, tick_low, x0 + bar, tick_high)):
    top.shapes(key_layer).insert(box.to_itype(layout.dbu))
label(f"{bar} um", x0 + bar + 3 * scale, bar_y - 1.3 * scale)
label(f"x {args.window[0]:.0f} to {args.window[2]:.0f} um, y {args.window[1]:.0f} to {args.window[3]:.0f} um",
      args.window[0] + column, bar_y - 1.3 * scale)
margin = 0.5 * scale
frame = db.DBox(args.window[0] - margin, bar_y - row, args.window[2] + margin, args.window[3] + margin)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (fill, frame_colour, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 1, 1, 0, frame, False)
print(f"{args.out}: {args.width} x {height} px, {counts['taken']} spares taken, {counts['left']} left, "
      f"{counts['new']} new and {counts['old']} old wire segments in the window")
