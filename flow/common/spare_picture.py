# Picture of a level's spare groups

import importlib.util
import os
import re

spec = importlib.util.spec_from_file_location(
    "layout_picture", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common", "picture.py"))
drawing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(drawing)
pya = drawing.pya

lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("EXTRA_LEFS", "").split()
layout = drawing.read_def(os.environ["DEF_FILE"], lefs)
die = drawing.die_box(layout)
title = os.environ["TITLE"]
print("read", os.environ["DEF_FILE"], f"die {die.width():.2f} x {die.height():.2f} um")

picture = drawing.Picture(layout.dbu)
picture.style("cell", 0xc9d8ea)
picture.style("block", 0xf2ecdc, 0x8a6d1f)
picture.style("used", 0x1f8a3c)
picture.style("group", 0xd0453a)
picture.style("die", 0x404040)
picture.style("text", 0x202020, width=2)
picture.style("title", 0x202020, width=3)

# Sort the cells, and gather each group's box
groups = {}
used_boxes = []
used = set(os.environ.get("USED", "").split())
blocks = 0
for name, master, box, _ in drawing.instances(layout):
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        number = int(match.group(1))
        groups[number] = box if number not in groups else groups[number] + box
        if name in used:
            used_boxes.append(box)
    elif master.startswith("fakeram") or master == "tdma_channel":
        picture.add("block", box)
        picture.frame("block", box, 0.4)
        blocks += 1
    elif not drawing.is_spacer(master):
        picture.add("cell", box)
if not groups:
    drawing.fail("no spare group in the layout")
print(f"groups {len(groups)}, blocks {blocks}, spares used {len(used)}")

# Mark each group with a ring and its number, and the used spares
ring = min(die.width(), die.height()) / 70
for box in used_boxes:
    picture.add("used", box.enlarged(ring / 2, ring / 2))
for number, box in sorted(groups.items()):
    centre = box.center()
    outer = pya.DBox(centre.x - 2 * ring, centre.y - 2 * ring, centre.x + 2 * ring, centre.y + 2 * ring)
    picture.frame("group", outer, ring / 2)
    picture.text("text", f"{number}", centre.x, centre.y + 3.2 * ring, 1.8 * ring)
picture.frame("die", die, ring / 4)

# Add the title and the legend
size = ring * 2.2
picture.text("title", title, die.left, die.top + 6 * ring, size, "left")
entries = [("cell", "standard cells"), ("block", "SRAMs and partitions"), ("group", "spare group and its number")]
if used:
    entries.append(("used", "spares used by a metal-only fix"))
bottom = picture.legend(entries, die.left, die.bottom - 2 * ring, die.width(), size * 0.9, "text")

view = pya.DBox(die.left - ring, bottom - ring, die.right + ring, die.top + 9 * ring)
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
height = picture.save(os.environ["IMAGE"], view, width)
print(f"picture {os.environ['IMAGE']}, {width} by {height} pixels")
