import argparse
import math

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--tile", type=int, default=4, help="side of a ranked tile, in gcells")
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

# map
stage = None
units = None
die = None
grid = {}
macros = []
layers = {}
layer = None
try:
    map_file = open(args.map_file)
except OSError as error:
    raise SystemExit(f"no congestion map: {error}")
with map_file:
    for line in map_file:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "stage":
            stage = words[1]
        elif key == "units":
            units = int(words[1])
        elif key == "die":
            die = [int(word) for word in words[1:5]]
        elif key in ("grid_x", "grid_y"):
            grid[key] = np.array([int(word) for word in words[1:]])
        elif key == "macro":
            macros.append([int(word) for word in words[2:6]])
        elif key == "layer":
            layer = words[1]
            layers[layer] = {"direction": words[2], "capacity": {}, "usage": {}, "wires": {}}
        elif key in ("capacity", "usage", "wires") and layer:
            layers[layer][key][int(words[1])] = [int(word) for word in words[2:]]
        else:
            raise SystemExit(f"{args.map_file}: unexpected line '{line.strip()[:60]}'")
if units is None or die is None or len(grid) != 2 or not layers:
    raise SystemExit(f"{args.map_file}: no congestion map (units, die, grid or layers missing)")
columns = len(grid["grid_x"])
rows = len(grid["grid_y"])
for name, data in layers.items():
    for key in ("capacity", "usage", "wires"):
        if sorted(data[key]) != list(range(rows)) or any(len(row) != columns for row in data[key].values()):
            raise SystemExit(f"{args.map_file}: {key} of {name} does not cover {columns} x {rows} gcells")
        data[key] = np.array([data[key][row] for row in range(rows)])
    data["blocked"] = data["usage"] - data["wires"]
    data["free"] = data["capacity"] - data["blocked"]
    if (data["blocked"] < 0).any():
        raise SystemExit(f"{args.map_file}: wires exceed usage on {name}")

    # The grid also lists the top row of a vertical layer and the east column of a horizontal one, though no
    # edge leaves the die there. Their tracks are taken out, so that the totals are the router's own.
    if data["direction"] == "VERTICAL":
        data["free"][-1, :] = 0
    else:
        data["free"][:, -1] = 0
if sum(data["wires"].sum() for data in layers.values()) == 0:
    raise SystemExit(f"{args.map_file}: no wires, the design was not routed")

# usage per gcell
# Usage is taken against the tracks that blockages and layer adjustments leave. Wires where no track is left
# count as overflow.
micron = float(units)
x_edges = np.append(grid["grid_x"], die[2]) / micron
y_edges = np.append(grid["grid_y"], die[3]) / micron
horizontal = [name for name, data in layers.items() if data["direction"] == "HORIZONTAL"]
vertical = [name for name, data in layers.items() if data["direction"] == "VERTICAL"]
groups = {"all": list(layers), "H": horizontal, "V": vertical}
groups.update({name: [name] for name in layers})


def group_sum(members, key):
    return sum(layers[name][key] for name in members)


def percent(wires, free):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(free > 0, 100.0 * wires / np.maximum(free, 1), np.where(wires > 0, np.inf, np.nan))


usage = {group: percent(group_sum(members, "wires"), group_sum(members, "free")) for group, members in groups.items()}

# tightest tiles
# Tiles slide by one gcell and are ranked by their fuller direction, the larger count of free tracks first among
# equals. A tile that overlaps one already listed is passed over.
tile = args.tile


def tile_sum(values):
    total = np.pad(values, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    return total[tile:, tile:] - total[:-tile, tile:] - total[tile:, :-tile] + total[:-tile, :-tile]


tile_wires = {group: tile_sum(group_sum(members, "wires")) for group, members in groups.items()}
tile_free = {group: tile_sum(group_sum(members, "free")) for group, members in groups.items()}
tile_usage = {group: percent(tile_wires[group], tile_free[group]) for group in groups}
fuller = np.where(np.nan_to_num(tile_usage["H"], nan=-1) >= np.nan_to_num(tile_usage["V"], nan=-1), "H", "V")
fuller_usage = np.fmax(tile_usage["H"], tile_usage["V"])
fuller_free = np.where(fuller == "H", tile_free["H"], tile_free["V"])
order = np.lexsort((-fuller_free.ravel(), -np.nan_to_num(fuller_usage, nan=-1).ravel()))
tightest = []
for flat in order:
    row, column = divmod(int(flat), fuller_usage.shape[1])
    if any(abs(row - other[0]) < tile and abs(column - other[1]) < tile for other in tightest):
        continue
    tightest.append((row, column))
    if len(tightest) == args.count:
        break


def tile_box(row, column):
    return (x_edges[column], y_edges[row], x_edges[column + tile], y_edges[row + tile])


tile_um = tile * (x_edges[1] - x_edges[0])
print(f"tightest tiles of {tile} x {tile} gcells ({tile_um:.1f} um), in % of the tracks left to wires")
print(f"{'rank':>4}  {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7}  {'direction':<10} {'usage':>6}  {'all':>5}  tightest layer")
tile_layers = []
for rank, (row, column) in enumerate(tightest, 1):
    direction = str(fuller[row, column])
    layer_usage = {name: tile_usage[name][row, column] for name in groups[direction]}
    layer_name = max(layer_usage, key=lambda name: np.nan_to_num(layer_usage[name], nan=-1))
    tile_layers.append(layer_name)
    box = " ".join(f"{value:7.1f}" for value in tile_box(row, column))
    name = "horizontal" if direction == "H" else "vertical"
    print(f"{rank:>4}  {box}  {name:<10} {fuller_usage[row, column]:5.0f} %  {tile_usage['all'][row, column]:3.0f} %  "
          f"{layer_name} {layer_usage[layer_name]:.0f} %")
for group, text in (("all", "over all layers"), ("H", "horizontal"), ("V", "vertical")):
    row, column = np.unravel_index(np.nanargmax(tile_usage[group]), tile_usage[group].shape)
    box = " ".join(f"{value:.1f}" for value in tile_box(row, column))
    print(f"tightest tile, {text}: {box} um, {tile_usage[group][row, column]:.0f} %")
for group in ("all", "H", "V") + tuple(layers):
    wires = group_sum(groups[group], "wires").sum()
    free = group_sum(groups[group], "free").sum()
    over = int(np.nansum(usage[group] > 100.0))
    print(f"{group}: {wires} of {free} tracks ({100.0 * wires / free:.2f} %), highest gcell {np.nanmax(usage[group]):.0f} %, "
          f"gcells over 100 %: {over}")

# colour scale
# It runs on to 150 %, so that a floorplan that overflows still shows where it overflows most.
scale_top = 150
scale_nodes = [
    (0, (0.17, 0.20, 0.52)),
    (25, (0.16, 0.47, 0.76)),
    (50, (0.25, 0.72, 0.64)),
    (70, (0.85, 0.89, 0.29)),
    (85, (0.99, 0.68, 0.20)),
    (100, (0.84, 0.19, 0.12)),
    (125, (0.62, 0.04, 0.42)),
    (150, (0.30, 0.00, 0.36)),
]
blocked_colour = (0.80, 0.80, 0.80)


def colours(values):
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=scale_top), 0, scale_top)
    result = np.stack([np.interp(clipped, [node[0] for node in scale_nodes], [node[1][channel] for node in scale_nodes])
                       for channel in range(3)], axis=-1)
    result[np.isnan(values)] = blocked_colour
    return result


# canvas, one unit a pixel
layout = db.Layout()
layout.dbu = 1.0
top = layout.create_cell("congestion")
layer_style = {}


def add_layer(name, colour):
    index = layout.layer(len(layer_style) + 1, 0, name)
    layer_style[index] = colour
    return index


halo_layer = add_layer("halo", 0xFFFFFF)
frame_layer = add_layer("frames", 0x202020)
marker_layer = add_layer("marker", 0x000000)
text_layer = add_layer("labels", 0x1E1E1E)
text_generator = db.TextGenerator.default_generator()


def label(text, x, y, height, align="left", halo=False):
    glyphs = text_generator.text(text, 1.0, height / text_generator.dheight(), False, 0.0)
    box = glyphs.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    glyphs.transform(db.Trans(round(x) + shift_x - box.left, round(y) - box.bottom))
    if halo:
        top.shapes(halo_layer).insert(glyphs.bbox().enlarged(4, 3))
    top.shapes(text_layer).insert(glyphs)


def ring(box, width, target=frame_layer):
    outer = db.Region(box)
    top.shapes(target).insert(outer - outer.sized(-width))


images = []


def image(rgb, x, y):
    height, width = rgb.shape[:2]
    channels = [rgb[:, :, channel].ravel().tolist() for channel in range(3)]
    images.append(lay.Image(width, height, db.DCplxTrans(1, 0, False, x, y), *channels))


die_width = (die[2] - die[0]) / micron
die_height = (die[3] - die[1]) / micron


def panel(group, x, y, width, frame):
    scale = width / die_width
    height = round(die_height * scale)
    centres_x = (np.arange(width) + 0.5) / scale
    centres_y = (np.arange(height) + 0.5) / scale
    pick_x = np.clip(np.searchsorted(x_edges, centres_x, side="right") - 1, 0, columns - 1)
    pick_y = np.clip(np.searchsorted(y_edges, centres_y, side="right") - 1, 0, rows - 1)
    image(colours(usage[group])[pick_y][:, pick_x], x, y)
    ring(db.Box(x - frame, y - frame, x + width + frame, y + height + frame), frame)
    for x0, y0, x1, y1 in macros:
        ring(db.Box(round(x + x0 / micron * scale), round(y + y0 / micron * scale),
                    round(x + x1 / micron * scale), round(y + y1 / micron * scale)), frame)
    return scale, height


def tile_frame(x, y, scale, row, column):
    x0, y0, x1, y1 = (value * scale for value in tile_box(row, column))
    return db.Box(round(x + x0), round(y + y0), round(x + x1), round(y + y1))


def marker(outline):
    top.shapes(halo_layer).insert(outline.sized(2) - outline.sized(-4))
    top.shapes(marker_layer).insert(outline - outline.sized(-2))


def circle(centre, radius):
    points = [db.Point(round(centre.x + radius * math.cos(step * math.pi / 16)),
                       round(centre.y + radius * math.sin(step * math.pi / 16))) for step in range(32)]
    marker(db.Region(db.Polygon(points)))


def group_title(group):
    if group == "all":
        return f"all signal layers ({', '.join(layers)})"
    if group in ("H", "V"):
        members = ", ".join(groups[group])
        return f"{'horizontal' if group == 'H' else 'vertical'} ({members})"
    return f"{group} ({layers[group]['direction'].lower()})"


margin = 20
main_x = 70
main_width = round(args.width * 0.66)
small_width = (args.width - main_x - 2 * 30 - margin) // 3
small_height = round(die_height * small_width / die_width)
small_rows = [list(groups)[1:4], list(groups)[4:7]]
small_y = [margin + 30 + (small_height + 60) * index for index in reversed(range(len(small_rows)))]
main_y = small_y[0] + small_height + 90
main_scale, main_height = panel("all", main_x, main_y, main_width, 2)
canvas_height = main_y + main_height + 110

# picture title and the main panel
label(f"Global route usage after stage {stage}, in % of the tracks that blockages and layer adjustments leave",
      main_x, canvas_height - 45, 20)
label(group_title("all"), main_x, main_y + main_height + 14, 18)
for tick in range(0, int(die_width) + 1, 500):
    tick_x = main_x + round(tick * main_scale)
    top.shapes(frame_layer).insert(db.Box(tick_x - 1, main_y - 10, tick_x + 1, main_y - 2))
    label(f"{tick}", tick_x, main_y - 30, 14, "centre")
for tick in range(0, int(die_height) + 1, 500):
    tick_y = main_y + round(tick * main_scale)
    top.shapes(frame_layer).insert(db.Box(main_x - 10, tick_y - 1, main_x - 2, tick_y + 1))
    label(f"{tick}", main_x - 14, tick_y - 7, 14, "right")
label("um", main_x - 14, main_y - 30, 14, "right")

# tightest tiles on the main panel
# The others are framed, and numbered where the number has room.
numbers = db.Region()
for rank, (row, column) in enumerate(tightest, 1):
    frame = tile_frame(main_x, main_y, main_scale, row, column)
    centre = frame.center()
    if rank == 1:
        circle(centre, 24)
        direction = "horizontal" if fuller[row, column] == "H" else "vertical"
        text = f"tightest: {direction} {fuller_usage[row, column]:.0f} %"
        east = centre.x + 36 + 12 * len(text) < main_x + main_width
        label(text, centre.x + (30 if east else -30), centre.y + 24, 16, "left" if east else "right", halo=True)
        continue
    marker(db.Region(frame.enlarged(2, 2)))
    number = db.Box(frame.left - 6 - 10 * len(str(rank)), centre.y - 8, frame.left - 4, centre.y + 8)
    if not numbers.interacting(db.Region(number.enlarged(2, 2))):
        label(f"{rank}", frame.left - 6, centre.y - 7, 13, "right", halo=True)
        numbers.insert(number)

# colour bar and legend
bar_x = main_x + main_width + 60
bar_y = main_y + main_height - 330
bar_width = 28
bar_height = 300
bar_values = np.repeat((np.arange(bar_height) + 0.5)[:, None] * scale_top / bar_height, bar_width, axis=1)
image(colours(bar_values), bar_x, bar_y)
ring(db.Box(bar_x - 1, bar_y - 1, bar_x + bar_width + 1, bar_y + bar_height + 1), 1)
for value in range(0, scale_top + 1, 25):
    tick_y = bar_y + round(value * bar_height / scale_top)
    top.shapes(frame_layer).insert(db.Box(bar_x + bar_width, tick_y - 1, bar_x + bar_width + 8, tick_y + 1))
    text = f"{value} % and over" if value == scale_top else f"{value} %"
    label(text, bar_x + bar_width + 14, tick_y - 8, 16)
top.shapes(marker_layer).insert(db.Box(bar_x - 6, bar_y + bar_height * 100 // scale_top - 1,
                                       bar_x + bar_width, bar_y + bar_height * 100 // scale_top + 1))
label("usage", bar_x, bar_y + bar_height + 14, 16)
swatch_y = bar_y - 50
image(np.tile(np.array(blocked_colour), (22, bar_width, 1)), bar_x, swatch_y)
ring(db.Box(bar_x - 1, swatch_y - 1, bar_x + bar_width + 1, swatch_y + 23), 1)
label("no track left", bar_x + bar_width + 14, swatch_y + 3, 16)
legend_y = bar_y - 120
legend = [
    f"gcell {x_edges[1] - x_edges[0]:.1f} um, macros outlined",
    f"tiles of {tile_um:.1f} um, ranked by",
    "their fuller direction",
    "ring: the tightest tile",
    f"frames: the next {len(tightest) - 1}",
]
for index, text in enumerate(legend):
    label(text, bar_x, legend_y - 24 * index, 16)

# small panels
for panel_row, panel_y in zip(small_rows, small_y):
    for index, group in enumerate(panel_row):
        panel_x = main_x + index * (small_width + 30)
        small_scale, _ = panel(group, panel_x, panel_y, small_width, 1)
        label(group_title(group), panel_x, panel_y + small_height + 10, 16)
        if tightest and group in (str(fuller[tightest[0]]), tile_layers[0]):
            circle(tile_frame(panel_x, panel_y, small_scale, *tightest[0]).center(), 14)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, colour in layer_style.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for picture in images:
    view.insert_image(picture)
view.max_hier()
view.save_image_with_options(args.out, args.width, canvas_height, 0, 1, 0, db.DBox(0, 0, args.width, canvas_height), False)
print(f"{args.out}: {args.width} x {canvas_height} px")
