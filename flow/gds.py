import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
args = parser.parse_args()

# cell layouts that replace the LEF abstracts
libraries = []
library_cells = set()
for path in args.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    library_cells.update(cell.name for cell in library.each_cell())

# The technology's LEF list counts from the DEF's folder, so every LEF is named here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layouts = libraries
# The SRAM LEFs name no FOREIGN cell, so by default their abstracts would be streamed in place of their
# layouts; every macro is taken from its GDS instead.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Both SRAMs hold bit-cell and flop layouts of the same names but not the same shapes; the reader keeps
# the second under a numbered name, so a name counts without that number.
missing = sorted(
    cell.name
    for cell in (layout.cell(index) for index in top.called_cells())
    if cell.name.split("$")[0] not in library_cells and not cell.name.startswith("VIA")
)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# Pins are streamed on datatype 16 only. A copy on the drawing datatype lets the wires of a level above end on them.
for layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    top.shapes(layout.layer(layer, 20)).insert(top.shapes(pin))

layout.write(args.gds_file)
print(f"gds: {top.name} with {len(list(top.each_inst()))} instances written to {args.gds_file}")
