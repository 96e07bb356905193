import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cell libraries")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READ
# The LEF files are named with their full paths, since the technology file gives them
# relative to the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_layout_files = arguments.cells
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"GDS: no cell {arguments.top} in {arguments.def_file}")

# CELLS WITHOUT LAYOUT
# A macro with no layout of its own is left as an empty cell. Any other cell that is drawn
# from its LEF alone stops the stream.
drawn = set()
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
macros = set()
for path in arguments.lef:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
allowed = re.compile(arguments.allow_empty)
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in macros or cell.name in drawn:
        continue
    if allowed.match(cell.name):
        cell.clear_shapes()
        cell.clear_insts()
    else:
        missing.add(cell.name)
if missing:
    sys.exit(f"GDS: no layout for {', '.join(sorted(missing)[:10])}")

# PINS
# Port shapes come in on the pin datatype only. They are copied to the drawn datatype,
# which the platform's DRC deck reads.
for info in list(layout.layer_infos()):
    if info.datatype != config.pins_datatype:
        continue
    drawn_layer = layout.layer(info.layer, 0)
    top.shapes(drawn_layer).insert(top.shapes(layout.layer(info)))

# WRITE
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
# No dates in the header, so that a rebuilt layout gives the same file.
save_options.gds2_write_timestamps = False
layout.write(arguments.out, save_options)
print(f"GDS: {arguments.out}, {sum(1 for _ in top.each_inst())} instances in {arguments.top}")
