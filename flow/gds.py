# GDS of a routed DEF, with the cells' and macros' layouts put in

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cell and macro layouts
# The SRAMs share ten cells of the kit's SRAM library (bit cells, sense amplifier, write
# driver, flip-flop), drawn alike in each GDS, so the first copy of a cell is kept.
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    library.read(path, library_options)
    print(f"gds: {path}: {library.cells()} cells in all")

# DEF with the technology's layer map
# The .lyt names its LEF relative to the DEF's folder, and a DEF read without it loses its
# vias with only a warning, so the LEF files are given by their full paths. Mode 2 takes
# every cell's layout from the GDS and never draws the LEF's abstract in its place.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = [library]
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# every placed master must have a layout
masters = {}
for instance in top.each_inst():
    name = instance.cell.name
    masters[name] = masters.get(name, 0) + instance.size()
empty = [name for name in masters if not name.startswith("VIA_") and layout.cell(name).bbox().empty()]
for name in sorted(masters):
    print(f"gds: {masters[name]:8d} x {name}")
if empty:
    sys.exit(f"gds: no layout for {len(empty)} masters: {' '.join(sorted(empty))}")

# pins on drawing metal
# The DEF's pins are streamed on datatype 16 only. Each is drawn on datatype 20 as well,
# so that the port's metal reaches its pin.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    pins = db.Region(top.shapes(index))
    if pins.is_empty():
        continue
    top.shapes(layout.layer(info.layer, 20)).insert(pins)
    print(f"gds: {pins.count()} pin shapes from {info.layer}/16 to {info.layer}/20")

# write through a temporary name so that a reader never sees half a file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(args.out + ".tmp", save_options)
os.replace(args.out + ".tmp", args.out)
print(f"gds: wrote {args.out}, {os.path.getsize(args.out)} bytes")
