import argparse
import re
import statistics

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1300)
args = parser.parse_args()

# masters from the LEF
masters = {}
for path in args.lef:
    name = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": db.DBox()}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] in (["USE"], ["OBS"]):
                use = words[-2] if words[0] == "USE" else None
            elif name and words[:1] == ["RECT"] and use == "SIGNAL":
                masters[name]["pins"] += db.DBox(*(float(word) for word in words[1:5]))
            elif name and words[:2] == ["END", name]:
                name = None

# placed design
component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
pin_line = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
stripe_line = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
components = []
pins = []
stripes = []
section = None
pin_name = None
pin_special = False
with open(args.def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1].replace("\\", "")
                pin_special = "SPECIAL" in words
            match = pin_line.search(line)
            if match and not pin_special:
                pins.append((pin_name, int(match.group(1)), int(match.group(2))))
        elif section == "SPECIALNETS":
            match = stripe_line.search(line)
            if match and match.group(1) in ("Metal5", "TopMetal1") and int(match.group(2)) > 0:
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
if not components or not pins or not stripes:
    raise SystemExit(f"{args.def_file}: {len(components)} components, {len(pins)} pins, {len(stripes)} straps")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
die_x1, die_y1 = die[2], die[3]
micron = units


orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(master, x, y, orient):
    width, height = masters[master]["size"]
    rotation = orientations[orient]
    corner = (rotation * db.Box(0, 0, round(width * micron), round(height * micron))).p1
    return db.Trans(x - corner.x, y - corner.y) * rotation


# macros by master and path
stack_pattern = re.compile(r"g_half\[(\d+)\].*g_macro\[(\d+)\]")
band_pattern = re.compile(r"g_half\[(\d+)\]\.g_band\[(\d+)\]")
reference_pattern = re.compile(r"reference\[(\d+)\]")
macros = []
macro_pins = []
cells = []
for name, master, x, y, orient in components:
    cell_class = masters[master]["class"]
    width, height = masters[master]["size"]
    transform = placement(master, x, y, orient)
    outline = transform * db.Box(0, 0, round(width * micron), round(height * micron))
    if cell_class == "BLOCK":
        if master == "RM_IHPSG13_1P_256x64_c2_bm_bist":
            half = int(reference_pattern.search(name).group(1))
            macros.append(("reference", f"reference row\nhalf {half}", outline))
        elif master == "RM_IHPSG13_1P_512x64_c2_bm_bist" and "unwrap" in name:
            macros.append(("previous", "previous row", outline))
        elif master == "RM_IHPSG13_1P_512x64_c2_bm_bist":
            half, index = (int(field) for field in stack_pattern.search(name).groups())
            text = f"band {index // 2}, half {half}\nrows {2 * index}-{2 * index + 1}"
            macros.append((f"band{index // 2}_half{half}", text, outline))
        elif master == "RM_IHPSG13_1P_1024x64_c2_bm_bist":
            half, band = (int(field) for field in band_pattern.search(name).groups())
            text = f"band {band}, half {half}\nrows {4 * band}-{4 * band + 3}"
            macros.append((f"band{band}_half{half}", text, outline))
        else:
            raise SystemExit(f"unknown macro {name} ({master})")
        pin_edge = masters[master]["pins"].enlarged(6, 6) & db.DBox(0, 0, width, height)
        macro_pins.append(transform * db.Box(pin_edge.to_itype(layout.dbu)))
    elif cell_class not in ("CORE SPACER", "CORE ANTENNACELL"):
        cells.append((name, outline))
roles = [role for role, text, outline in macros]
counts = (sum(role.startswith("band") for role in roles), roles.count("reference"), roles.count("previous"))
if counts not in ((12, 2, 1), (6, 2, 1)):
    raise SystemExit("expected 12 or 6 stack, 2 reference and 1 previous-row SRAMs, found %d, %d and %d" % counts)

# layers, bottom first
layer_style = {}


def add_layer(name, fill, frame=None, dither=0):
    index = layout.layer(len(layer_style) + 1, 0, name)
    layer_style[index] = (name, fill, frame or fill, dither)
    return index


die_layer = add_layer("die", 0xFFFFFF, 0x404040)
cell_layer = add_layer("standard cells", 0xC9CDD2)
topmetal_layer = add_layer("TopMetal1 straps", 0xE2C9A2, dither=3)
macro_colors = {
    "band0_half0": 0x3F6FB5, "band0_half1": 0x7FA3D6,
    "band1_half0": 0x2E8C7E, "band1_half1": 0x72BDB1,
    "band2_half0": 0x5E8F32, "band2_half1": 0x9DC271,
    "reference": 0xD07A2A, "previous": 0x8A5BB0,
}
macro_layers = {role: add_layer(role, color, 0x303030) for role, color in macro_colors.items()}
metal5_layer = add_layer("Metal5 straps", 0xFFFFFF, dither=3)
macro_pin_layer = add_layer("macro pins", 0x202020)
arrow_layer = add_layer("data flow", 0x8E2A2A)
pin_colors = {"stack": 0x2E8C3A, "depth": 0xC0392B, "axil": 0x3F6FB5, "south": 0x707070}
pin_layers = {group: add_layer(f"{group} pins", color) for group, color in pin_colors.items()}
halo_layer = add_layer("label halo", 0xFFFFFF)
text_layer = add_layer("labels", 0x1E1E1E)

# shapes
shapes = top.shapes
shapes(die_layer).insert(db.Box(0, 0, die_x1, die_y1))
for name, outline in cells:
    shapes(cell_layer).insert(outline)
for role, text, outline in macros:
    shapes(macro_layers[role]).insert(outline)
for edge in macro_pins:
    shapes(macro_pin_layer).insert(edge)
for layer, width, x0, y0, x1, y1 in stripes:
    target = metal5_layer if layer == "Metal5" else topmetal_layer
    shapes(target).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width))

tick = 30 * micron
half_width = round(1.5 * micron)
grouped_pins = []
for name, x, y in pins:
    if name.startswith("stack_"):
        group = "stack"
    elif name.startswith("depth_"):
        group = "depth"
    elif name.startswith("s_axil_"):
        group = "axil"
    else:
        group = "south"
    grouped_pins.append((name, x, y, group))
    if x <= 0.01 * die_x1:
        mark = db.Box(-tick, y - half_width, 0, y + half_width)
    elif x >= 0.99 * die_x1:
        mark = db.Box(die_x1, y - half_width, die_x1 + tick, y + half_width)
    elif y <= 0.01 * die_y1:
        mark = db.Box(x - half_width, -tick, x + half_width, 0)
    else:
        mark = db.Box(x - half_width, die_y1, x + half_width, die_y1 + tick)
    shapes(pin_layers[group]).insert(mark)

# labels and data flow
text_generator = db.TextGenerator.default_generator()


def label(text, anchor, height, rotate=False, east=False):
    glyphs = db.Region()
    for number, line in enumerate(text.split("\n")):
        line_glyphs = text_generator.text(line, layout.dbu, height / text_generator.dheight(), False, 0.25)
        line_glyphs.transform(db.Trans(-line_glyphs.bbox().center().x, -round(number * 1.5 * height * micron)))
        glyphs += line_glyphs
    glyphs.transform(db.Trans(-glyphs.bbox().center().x, -glyphs.bbox().center().y))
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    if east:
        glyphs.transform(db.Trans(-glyphs.bbox().width() // 2, 0))
    glyphs.transform(db.Trans(anchor))
    shapes(text_layer).insert(glyphs)
    shapes(halo_layer).insert(glyphs.sized(round(height * micron * 0.15)))
    return glyphs.bbox()


def arrow(*points):
    head = 45 * micron
    tip = points[-1]
    before = points[-2]
    direction = db.DVector(tip - before) * (1.0 / before.distance(tip))
    normal = db.DVector(-direction.y, direction.x)
    base = db.DPoint(tip) - direction * head
    shapes(arrow_layer).insert(db.Path(list(points[:-1]) + [base.to_itype(1)], 10 * micron))
    corners = [base + normal * 20 * micron, db.DPoint(tip), base - normal * 20 * micron]
    shapes(arrow_layer).insert(db.Polygon([corner.to_itype(1) for corner in corners]))


def unit_centre(prefix):
    points = [outline.center() for name, outline in cells if name.startswith(prefix)]
    if not points:
        raise SystemExit(f"no cells under {prefix}")
    return db.Point(statistics.median(point.x for point in points), statistics.median(point.y for point in points))


for role, text, outline in macros:
    if outline.height() > outline.width():
        label(text, outline.center(), min(46, outline.width() / micron / 3), rotate=True)
    else:
        label(text, outline.center(), min(46, outline.height() / micron / 3))

field_x0 = min(outline.left for role, text, outline in macros)
field_x1 = max(outline.right for role, text, outline in macros if role.startswith("band"))
writer = label("stack writer", db.Point(field_x0 // 2, unit_centre("writer.").y), 48, rotate=True)
# Where bands share a channel row, each arrow starts at the label of the band west of it.
fronts = []
for band in range(3):
    upper = min(outline.bottom for role, text, outline in macros if role == f"band{band}_half0")
    lower = max(outline.top for role, text, outline in macros if role == f"band{band}_half1")
    band_x1 = max(outline.right for role, text, outline in macros if role.startswith(f"band{band}_"))
    channel = (upper + lower) // 2
    front = label(f"phase front {band}", db.Point(band_x1 - 20 * micron, channel), 40, east=True)
    start = max([writer.right] + [box.right for box in fronts if box.bottom <= channel <= box.top])
    arrow(db.Point(start + 20 * micron, channel), db.Point(front.left - 20 * micron, channel))
    fronts.append(front)
unwrapper = label("unwrapper", unit_centre("unwrap."), 42)
correspondence = label("correspondence", unit_centre("match."), 42)


# An arrow that would cross a macro goes round the east end of the macros instead, where the east region
# joins the units.
def crosses_macro(*points):
    for start, end in zip(points, points[1:]):
        segment = db.Box(start, end).enlarged(1, 1)
        if any(segment.overlaps(outline) for role, text, outline in macros):
            return True
    return False


east_way = max(outline.right for role, text, outline in macros) + (die_x1 - max(
    outline.right for role, text, outline in macros)) // 2
straight = (db.Point(unwrapper.center().x, unwrapper.top + 20 * micron),
            db.Point(unwrapper.center().x, correspondence.center().y),
            db.Point(correspondence.left - 20 * micron, correspondence.center().y))
if crosses_macro(*straight):
    arrow(db.Point(unwrapper.right + 20 * micron, unwrapper.center().y),
          db.Point(east_way, unwrapper.center().y), db.Point(east_way, correspondence.center().y),
          db.Point(correspondence.right + 20 * micron, correspondence.center().y))
else:
    arrow(*straight)

# The depth stream leaves at its pins, which need not face the correspondence unit.
pin_centre = {}
for group in pin_colors:
    points = [(x, y) for name, x, y, pin_group in grouped_pins if pin_group == group]
    pin_centre[group] = db.Point(statistics.mean(x for x, y in points), statistics.mean(y for x, y in points))
depth_y = pin_centre["depth"].y
if correspondence.bottom <= depth_y <= correspondence.top:
    arrow(db.Point(correspondence.right + 20 * micron, depth_y), db.Point(die_x1 - 10 * micron, depth_y))
else:
    start_y = correspondence.bottom - 20 * micron if depth_y < correspondence.bottom else correspondence.top + 20 * micron
    straight = (db.Point(correspondence.center().x, start_y), db.Point(correspondence.center().x, depth_y),
                db.Point(die_x1 - 10 * micron, depth_y))
    if crosses_macro(*straight):
        start = db.Point(correspondence.right + 20 * micron, correspondence.center().y + 30 * micron)
        arrow(start, db.Point(east_way + 40 * micron, start.y), db.Point(east_way + 40 * micron, depth_y),
              db.Point(die_x1 - 10 * micron, depth_y))
    else:
        arrow(*straight)

label("stack link in", db.Point(-tick - 40 * micron, pin_centre["stack"].y), 48, rotate=True)
label("depth stream out", db.Point(die_x1 + tick + 40 * micron, depth_y), 48, rotate=True)
label("AXI4-Lite", db.Point(pin_centre["axil"].x, die_y1 + tick + 40 * micron), 48)
label("clock, reset, scan", db.Point(pin_centre["south"].x, -tick - 40 * micron), 48)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, dither) in layer_style.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 150 * micron
target = db.DBox(-margin * layout.dbu, -margin * layout.dbu,
                 (die_x1 + margin) * layout.dbu, (die_y1 + margin) * layout.dbu)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.out, args.width, height, 1, 3, 0, target, False)
print(f"{args.out}: {args.width} x {height} px, {len(macros)} macros, {len(cells)} cells, "
      f"{len(stripes)} straps, {len(pins)} pins")
