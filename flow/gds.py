import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell and SRAM layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--top", required=True)
parser.add_argument("--empty", default="", help="cells that may have no layout (regular expression)")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# READ
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef
lefdef.map_file = args.map
lefdef.macro_resolution_mode = 2  # every cell from its layout, none drawn from LEF
lefdef.macro_layout_files = args.gds
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = kdb.Layout()
layout.read(args.def_file, options)

# CHECKS
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

allowed = re.compile(args.empty) if args.empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing))}")

for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        other.prune_cell()

# WRITE
save = kdb.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.output, save)
print(f"gds: {args.output}, {len(list(top.called_cells()))} cells under {args.top}", flush=True)
