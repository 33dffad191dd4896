# Cluster GDS

import os
import sys

import pya

top_name = os.environ["TOP"]
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options

# Give the views by full path, since the technology's own LEF paths count
# from the DEF's folder and lose the vias when the DEF lies elsewhere
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() \
    + [os.environ["CHANNEL_LEF"]]
config.read_lef_with_def = False

# Read the routed strip, then empty every cell but the vias, so that the
# kit's drawings and the channel's own GDS replace the LEF outlines
layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in os.environ["CELL_GDS"].split():
    print("merge", path)
    layout.read(path)

# Copy the routed channel under the channel's cell. Cells of the same name
# below it, the kit's cells and vias, are taken from the strip, so that
# no drawing is doubled.
channel_name = os.environ["CHANNEL_TOP"]
channel_layout = pya.Layout()
channel_layout.read(os.environ["CHANNEL_GDS"])
source = channel_layout.cell(channel_name)
target = layout.cell(channel_name)
if source is None or target is None:
    print(f"CHECK FAIL no cell {channel_name} in the channel's GDS or the strip")
    sys.exit(1)
if abs(channel_layout.dbu - layout.dbu) > 1e-9:
    print(f"CHECK FAIL the channel's GDS has a unit of {channel_layout.dbu} um, the strip {layout.dbu} um")
    sys.exit(1)
mapping = pya.CellMapping()
mapping.from_names_full(layout, target.cell_index(), channel_layout, source.cell_index())
target.copy_tree_shapes(source, mapping)
print("merge", os.environ["CHANNEL_GDS"])

# Check that every placed cell has a drawing, the SRAMs aside, which the
# kit ships as abstracts only
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(tuple(os.environ["EMPTY_CELLS"].split())):
        empty.append(cell.name)
if empty:
    print("CHECK FAIL cells without a drawing:", " ".join(sorted(empty)[:20]))
    sys.exit(1)
print("CHECK PASS every placed cell has a drawing")

# Keep only the strip's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(os.environ["GDS_FILE"])
print("FIGURE gds_cells", result.cells())
print("wrote", os.environ["GDS_FILE"])
