"""Stream a routed DEF to GDS, with the cells' and macros' own layouts in place of their LEF views."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.map_file = args.map
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds
config.produce_lef_pins = True
config.produce_pins = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# every instance must have found its layout
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    sys.exit(f"cells without a layout: {', '.join(empty[:10])}")

layout.write(args.out)
print(f"{args.out}: {len(list(top.each_inst()))} instances, {layout.cells()} cells")
