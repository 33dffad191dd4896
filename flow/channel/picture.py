# Picture of the routed channel

import importlib.util
import os

spec = importlib.util.spec_from_file_location(
    "layout_picture", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common", "picture.py"))
drawing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(drawing)
pya = drawing.pya

ROLES = {"fakeram7_64x256": "64x256 queue SRAM", "fakeram_256x128": "256x128 staging SRAM"}

lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
layout = drawing.read_def(os.environ["DEF_FILE"], lefs)
die = drawing.die_box(layout)
print("read", os.environ["DEF_FILE"], f"die {die.width():.2f} x {die.height():.2f} um")

picture = drawing.Picture(layout.dbu)
picture.style("spacer", 0xe6e6e6)
picture.style("cell", 0xa9c6e6, 0x6f93bd)
picture.style("sram", 0xf6ead0)
picture.style("M5", 0xd0453a)
picture.style("M6", 0x8a5cd0)
picture.style("sram frame", 0x8a6d1f)
picture.style("supply pin", 0x1f8a3c)
picture.style("signal pin", 0x202020)
picture.style("die", 0x404040)
picture.style("backing", 0xffffff, 0x8a6d1f)
picture.style("text", 0x202020, width=2)
picture.style("title", 0x202020, width=3)

# Sort the cells
srams = []
counts = {"cell": 0, "spacer": 0}
for name, master, box, _ in drawing.instances(layout):
    if master.startswith("fakeram"):
        srams.append((name, master, box))
    elif drawing.is_spacer(master):
        picture.add("spacer", box)
        counts["spacer"] += 1
    else:
        picture.add("cell", box)
        counts["cell"] += 1
print(f"cells {counts['cell']}, fill, decap and taps {counts['spacer']}, SRAMs {len(srams)}")
if len(srams) != 3:
    drawing.fail(f"expected the channel's three SRAMs, found {len(srams)}")

# Draw the supply straps
for layer in ("M5", "M6"):
    straps = drawing.layer_region(layout, layer + drawing.STRAP)
    straps = straps.select_interacting(pya.Region(die.to_itype(layout.dbu)))
    picture.add(layer, straps)
    print(f"{layer} strap shapes {straps.count()}")

# Outline and name the SRAMs, along their longer side
for name, master, box in srams:
    picture.add("sram", box)
    picture.frame("sram frame", box, 0.5)
    lines = [(name, 1.0), (master, 0.8), (ROLES.get(master, master), 0.8)]
    vertical = box.height() > box.width()
    length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    longest = max(len(line) * scale for line, scale in lines)
    size = min(2.6, 0.8 * length / longest / drawing.CHARACTER_WIDTH, 0.8 * across / 4.5)
    half_length = longest * size * drawing.CHARACTER_WIDTH / 2 + size
    half_across = 2.3 * size
    centre = box.center()
    if vertical:
        picture.add("backing", pya.DBox(centre.x - half_across, centre.y - half_length, centre.x + half_across, centre.y + half_length))
    else:
        picture.add("backing", pya.DBox(centre.x - half_length, centre.y - half_across, centre.x + half_length, centre.y + half_across))
    for number, (line, scale) in enumerate(lines):
        offset = (1 - number) * 1.35 * size
        if vertical:
            picture.text("text", line, centre.x - offset, centre.y, size * scale, vertical=True)
        else:
            picture.text("text", line, centre.x, centre.y + offset, size * scale)
    print(f"SRAM {name} {master} at ({box.left:.2f}, {box.bottom:.2f})")

# Mark the pins
edges, supply = drawing.pin_markers(layout, die, ("M4", "M5", "M6"), 1.2, 0.25)
for edge, boxes in edges.items():
    for box in boxes:
        picture.add("signal pin", box)
for box in supply:
    picture.add("supply pin", box.enlarged(0.15, 0.15))
label = 1.6
if edges["north"]:
    picture.text("text", f"{len(edges['north'])} signal pins on the north edge (M5)", die.center().x, die.top + 2.8, label)
if edges["south"]:
    picture.text("text", f"{len(edges['south'])} signal pins on the south edge (M5)", die.center().x, die.bottom - 2.8, label)
print("pins", ", ".join(f"{edge} {len(boxes)}" for edge, boxes in edges.items()), f", supply {len(supply)}")
picture.frame("die", die, 0.3)

# Add the title and the legend
picture.text("title", f"tdma_channel, final layout, die {die.width():.2f} x {die.height():.2f} um",
             die.left, die.top + 6.5, 2.4, "left")
entries = [("cell", "standard cells"), ("spacer", "fill, decap and taps"), ("sram", "SRAM"),
           ("M5", "M5 straps"), ("M6", "M6 straps"), ("signal pin", "signal pins"), ("supply pin", "supply pins (M6)")]
bottom = picture.legend(entries, die.left, die.bottom - 5.5, die.width(), 2.2, "text")

view = pya.DBox(die.left - 2, bottom - 2, die.right + 2, die.top + 9)
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
height = picture.save(os.environ["IMAGE"], view, width)
print(f"picture {os.environ['IMAGE']}, {width} by {height} pixels")
