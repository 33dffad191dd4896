#!/usr/bin/env python3
"""Strip picture from a DEF"""

import argparse
import csv
import importlib.util
import os

spec = importlib.util.spec_from_file_location(
    "layout_picture", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common", "picture.py"))
drawing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(drawing)
pya = drawing.pya

# Top cells by the block they belong to, first match wins
GROUPS = [
    ("ring head", ("u_ring_head",), 0xe8743b),
    ("translation and IOMMU port", ("u_translation",), 0x2f7fc1),
    ("register bus", ("u_reg_bus",), 0x3a9e3a),
    ("event queue", ("u_events",), 0xc8323c),
    ("AXI read ports", ("u_axi0", "u_axi1"), 0xb8a21a),
    ("memory BIST", ("u_test",), 0x8e5bbf),
    ("clocks and resets", ("clkbuf", "shift_delay", "u_core_clock_mux", "u_ring_clock_mux",
                           "u_core_reset", "u_ring_reset", "west_rst_n"), 0x16a7b8),
    ("gates and buffers", ("",), 0x9a9a9a),
]
STRAPS = {"M7": 0xb4c6e6, "M8": 0x7a5cc0, "M9": 0xd0453a}


def darker(colour, share=0.65):
    return sum(int(((colour >> shift) & 0xff) * share) << shift for shift in (16, 8, 0))


def group_of(name):
    for label, prefixes, _ in GROUPS:
        if name.startswith(prefixes):
            return label
    return GROUPS[-1][0]


def channel_cell(picture, def_file, lefs):
    """The routed channel as one cell: its cells faint, its SRAMs outlined."""
    layout = drawing.read_def(def_file, lefs)
    cell = picture.cell("channel")
    count = 0
    for _, master, box, _ in drawing.instances(layout):
        if master.startswith("fakeram"):
            picture.add("channel sram", box, cell)
            picture.frame("channel sram frame", box, 0.4, cell)
        elif drawing.is_spacer(master):
            picture.add("channel spacer", box, cell)
        else:
            picture.add("channel cell", box, cell)
            count += 1
    print(f"channel {def_file}: {count} cells, die {drawing.die_box(layout)}")
    return cell, drawing.die_box(layout), layout.top_cell().child_instances()


def check_merged(gds_file, name, die, instances):
    """Make sure that the channel drawn is the one merged into the strip's GDS."""
    layout = pya.Layout()
    layout.read(gds_file)
    cell = layout.cell(name)
    if cell is None:
        drawing.fail(f"{gds_file} has no cell {name}")
    if cell.dbbox() != die or cell.child_instances() != instances:
        drawing.fail(f"{name} in {gds_file} ({cell.dbbox()}, {cell.child_instances()} instances) "
                 f"is not the channel drawn ({die}, {instances} instances)")
    print(f"channel matches {name} in {gds_file}: {instances} instances")


def focus_box(cells, channels, prefixes, share):
    """Box around the cells and channels named, each set trimmed of its outliers."""
    box = pya.DBox()
    for prefix in prefixes:
        found = [channel for name, channel in channels if name == prefix]
        boxes = [cell_box for name, cell_box in cells if name.startswith(prefix)]
        if found:
            part = found[0]
        elif boxes:
            part = drawing.trimmed_box(boxes, share)
        else:
            drawing.fail(f"no instance named {prefix}*")
        print(f"focus {prefix}: {1 if found else len(boxes)} instances in {part}")
        box += part
    return box


def pin_labels(picture, layout, die, size):
    """Name the runs of pins on the west edge by their first word."""
    runs = []
    for name, box in drawing.pin_shapes(layout, [f"M{number}" for number in range(1, 10)]):
        if name is not None and name not in ("VDD", "VSS") and box.left - die.left < 0.5:
            runs.append((box.center().y, str(name)))
    runs.sort()
    groups = []
    for y, name in runs:
        word = name.split("_")[0]
        if groups and groups[-1][2] == word:
            groups[-1][1] = y
            groups[-1][3] += 1
        else:
            groups.append([y, y, word, 1, name])
    placed = []
    for low, high, word, count, name in groups:
        text = f"{word}_* ({count})" if count > 1 else name
        y = (low + high) / 2
        if placed and y - placed[-1][0] < 1.3 * size:
            placed[-1][1] += ", " + text
        else:
            placed.append([y, text])
    for y, text in placed:
        length = len(text) * size * drawing.CHARACTER_WIDTH
        picture.text("text", text, die.left - 3 - length, y, size, "left")
    return max((len(text) for _, text in placed), default=0) * size * drawing.CHARACTER_WIDTH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--bumps", help="bump map whose pads are drawn as outlines")
    parser.add_argument("--channel-def", help="routed channel, drawn into each of its instances")
    parser.add_argument("--channel-name", default="tdma_channel")
    parser.add_argument("--merged-gds", help="strip GDS whose channel cell must match the channel drawn")
    parser.add_argument("--focus", nargs="+", help="instances or name prefixes whose cells the picture is cut to")
    parser.add_argument("--trim", type=float, default=0.05, help="share of each set's cells left out at each side")
    parser.add_argument("--title", default="final layout")
    args = parser.parse_args()

    layout = drawing.read_def(args.def_file, args.lef)
    die = drawing.die_box(layout)
    print(f"read {args.def_file}, die {die.width():.2f} x {die.height():.2f} um")

    picture = drawing.Picture(layout.dbu)
    picture.style("spacer", 0xececec)
    picture.style("channel", 0xfafafa)
    picture.style("channel spacer", 0xf0f0f0)
    picture.style("channel cell", 0xc9d3de)
    picture.style("channel sram", 0xf6ead0)
    picture.style("channel sram frame", 0x9c8040)
    for layer, colour in STRAPS.items():
        picture.style(layer, colour, pattern=0 if layer == "M7" else 3)
    for label, _, colour in GROUPS:
        picture.style(label, colour, darker(colour))
    picture.style("channel frame", 0x303030)
    picture.style("signal pin", 0x202020)
    picture.style("bump", 0x202020, pattern=1, width=2)
    picture.style("die", 0x404040)
    picture.style("backing", 0xffffff, 0x303030)
    picture.style("text", 0x202020, width=2)
    picture.style("title", 0x202020, width=3)

    # Read the routed channel once
    inside = None
    if args.channel_def:
        inside, channel_die, channel_instances = channel_cell(picture, args.channel_def, args.lef)
        if args.merged_gds:
            check_merged(args.merged_gds, args.channel_name, channel_die, channel_instances)

    # Sort the top's cells and place the channels
    channels = []
    cells = []
    counts = {}
    for name, master, box, instance in drawing.instances(layout):
        if master == args.channel_name:
            channels.append((name, box))
            picture.add("channel", box)
            if inside is not None:
                if abs(box.width() - channel_die.width()) > 0.001 or abs(box.height() - channel_die.height()) > 0.001:
                    drawing.fail(f"{name} is {box.width():.3f} x {box.height():.3f} um, the channel drawn "
                             f"{channel_die.width():.3f} x {channel_die.height():.3f} um")
                picture.place(inside, instance.dcplx_trans)
        elif drawing.is_spacer(master):
            picture.add("spacer", box)
        else:
            group = group_of(name)
            picture.add(group, box)
            counts[group] = counts.get(group, 0) + 1
            cells.append((name, box))
    if not channels:
        drawing.fail(f"the layout has no {args.channel_name}")
    print(f"{len(channels)} channels; top cells " + ", ".join(f"{label} {counts.get(label, 0)}" for label, _, _ in GROUPS))

    # Draw the upper straps
    found = []
    for layer in STRAPS:
        straps = drawing.layer_region(layout, layer + drawing.STRAP)
        if not straps.is_empty():
            found.append(layer)
            picture.add(layer, straps)
    if "M7" not in found:
        drawing.fail("the layout has no M7 straps")
    print("straps on", " ".join(found))

    # Draw each bump's pad
    if args.bumps:
        with open(args.bumps) as handle:
            for bump in csv.DictReader(handle):
                x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
                picture.add("bump", pya.DBox(x - half, y - half, x + half, y + half))

    # Cut the view to the instances asked for
    if args.focus:
        view = focus_box(cells, channels, args.focus, args.trim).enlarged(4, 4) & die
        view = pya.DBox(view.left, die.bottom, view.right, die.top)
    else:
        view = die
    scale = view.width() / args.width
    print(f"view {view}, {1 / scale:.1f} pixels a um")

    # Mark the pins
    length = max(1.0, 6 * scale)
    edges, _ = drawing.pin_markers(layout, die, [f"M{number}" for number in range(2, 10)], length, 1.5 * scale)
    for boxes in edges.values():
        for box in boxes:
            picture.add("signal pin", box)
    print("pins", ", ".join(f"{edge} {len(boxes)}" for edge, boxes in edges.items()))

    # Outline and name the channels
    size = max(2.0, 18 * scale)
    for name, box in channels:
        picture.frame("channel frame", box, max(0.3, 1.5 * scale))
        if box.overlaps(view):
            centre = pya.DPoint(min(max(box.center().x, view.left + 4 * size), view.right - 4 * size), box.center().y)
            half = len(name) * size * drawing.CHARACTER_WIDTH / 2 + size
            picture.add("backing", pya.DBox(centre.x - half, centre.y - size, centre.x + half, centre.y + size))
            picture.text("text", name, centre.x, centre.y, size)
    picture.frame("die", die, max(0.2, scale))

    # Name the runs of west-edge pins when the view is cut
    margin = 2 * length
    if args.focus and abs(view.left - die.left) < 1:
        margin += pin_labels(picture, layout, die, 0.8 * size) + 4

    # Add the title and the legend
    text = 0.9 * size
    top = view.top + length + 2.2 * text
    if args.focus:
        title = f"{layout.top_cell().name}, {args.title}, x from {view.left:.0f} to {view.right:.0f} um"
    else:
        title = f"{layout.top_cell().name}, {args.title}, die {die.width():.2f} x {die.height():.2f} um"
    picture.text("title", title, view.left - margin, top, 1.2 * text, "left")
    entries = [(label, label) for label, _, _ in GROUPS]
    entries += [("spacer", "fill, decap and taps")]
    if inside is not None:
        entries += [("channel cell", f"{args.channel_name} cells"), ("channel sram", "channel SRAMs")]
    entries += [(layer, f"{layer} straps") for layer in found]
    entries += [("signal pin", "signal pins")]
    if args.bumps:
        entries += [("bump", "bumps")]
    bottom = picture.legend(entries, view.left - margin, view.bottom - length - 1.5 * text, view.width() + margin, text, "text")

    frame = pya.DBox(view.left - margin - text, bottom - text, view.right + length + text, top + 1.5 * text)
    height = picture.save(args.image, frame, args.width)
    print(f"picture: {args.image}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
