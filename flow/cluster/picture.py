#!/usr/bin/env python3
"""Strip picture from a DEF"""

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

SHOWN = {"M1": "#a8a8a8", "M7": "#1f6fd6", "M9": "#d62f1f", "BUMP": "#202020"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--bumps", help="bump map whose pads are drawn as outlines")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("inst-color", "#ffffff")
    view.set_config("drop-small-cells", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # Draw each bump's pad
    if args.bumps:
        layout = view.cellview(0).layout()
        pads = layout.layer(db.LayerInfo(1000, 0, "BUMP"))
        with open(args.bumps) as handle:
            for bump in csv.DictReader(handle):
                x, y, half = float(bump["x_um"]), float(bump["y_um"]), float(bump["pad_um"]) / 2
                layout.top_cell().shapes(pads).insert(db.DBox(x - half, y - half, x + half, y + half))
        view.add_missing_layers()

    # Show the cells' first metal and the upper grid, and nothing else
    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source_name or properties.name
        info = view.cellview(0).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        name = info.name if info is not None and info.name else name
        properties.visible = name in SHOWN
        if name in SHOWN:
            found.add(name)
            properties.fill_color = properties.frame_color = int(SHOWN[name][1:], 16)
            properties.dither_pattern = 1 if name == "BUMP" else 0
            properties.width = 2 if name == "BUMP" else 0
        view.set_layer_properties(layer, properties)
        layer.next()
    missing = {"M1", "M7", "M9"} - found
    if missing:
        raise SystemExit(f"picture: the layout has no {', '.join(sorted(missing))}")

    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(100, int(args.width * box.height() / box.width()))
    view.save_image(args.image, args.width, height)
    print(f"picture: {args.image}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
