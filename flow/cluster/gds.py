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

# Read the routed channel into its own cell, with the vias and cells of
# its tree, after the strip's vias are renamed, so that no via of the same
# name but of another drawing is taken for the channel's
channel_name = os.environ["CHANNEL_TOP"]
if layout.cell(channel_name) is None:
    print(f"CHECK FAIL no cell {channel_name} in the strip")
    sys.exit(1)
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = "strip_" + cell.name
print("merge", os.environ["CHANNEL_GDS"])
layout.read(os.environ["CHANNEL_GDS"])

# Then the kit's drawings, which replace the channel's copies of the same
# cells whole, so that no shape is doubled
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["CELL_GDS"].split():
    print("merge", path)
    layout.read(path, replace)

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
