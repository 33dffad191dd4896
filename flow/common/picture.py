# Layout pictures

import os
import sys

import pya

STRAP = ".STRAP"
PIN = ".PIN"
SPACERS = ("FILLER", "DECAP", "TAPCELL")

# Width of a character of KLayout's sans font, against its height
CHARACTER_WIDTH = 1.0


def fail(message):
    """Stop with a message and exit status 1. KLayout's batch mode reads a text exit as success."""
    print(f"picture: {message}", flush=True)
    sys.exit(1)


def read_def(def_file, lef_files):
    """Cell outlines, supply straps and pins of a DEF, without signal wires or vias."""
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = list(lef_files)
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_special_routing = True
    config.special_routing_suffix = STRAP
    config.produce_pins = True
    config.pins_suffix = PIN
    config.pin_property_name = 1
    for item in ("lef_pins", "obstructions", "blockages", "labels", "lef_labels", "fills"):
        setattr(config, "produce_" + item, False)
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def die_box(layout):
    return layout.top_cell().dbbox()


def instances(layout):
    """Name, master and box of every component of the top cell, vias left out."""
    options = pya.LoadLayoutOptions()
    key = options.lefdef_config.instance_property_name
    for instance in layout.top_cell().each_inst():
        name = instance.property(key)
        if name is not None:
            yield str(name).replace("\\", ""), instance.cell.name, instance.dbbox(), instance


def is_spacer(master):
    return master.startswith(SPACERS)


def layer_region(layout, name):
    """Shapes of one named layer of the top cell, or an empty region."""
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return pya.Region(layout.top_cell().begin_shapes_rec(index))
    return pya.Region()


def pin_shapes(layout, layers):
    """Name and box of each pin shape on the layers given."""
    for index in layout.layer_indexes():
        if layout.get_info(index).name in [layer + PIN for layer in layers]:
            for shape in layout.top_cell().shapes(index).each():
                yield shape.property(1), shape.dbbox()


def pin_markers(layout, die, layers, length, width, supplies=("VDD", "VSS")):
    """Signal pins as ticks outside the die, by edge, and the supply pins."""
    edges = {"north": [], "south": [], "east": [], "west": []}
    supply = []
    for name, box in pin_shapes(layout, layers):
        if name in supplies:
            supply.append(box)
            continue
        centre = box.center()
        gaps = {"west": box.left - die.left, "east": die.right - box.right,
                "south": box.bottom - die.bottom, "north": die.top - box.top}
        edge = min(gaps, key=gaps.get)
        half = max(width, box.width() if edge in ("north", "south") else box.height()) / 2
        if edge == "north":
            edges[edge].append(pya.DBox(centre.x - half, die.top, centre.x + half, die.top + length))
        elif edge == "south":
            edges[edge].append(pya.DBox(centre.x - half, die.bottom - length, centre.x + half, die.bottom))
        elif edge == "west":
            edges[edge].append(pya.DBox(die.left - length, centre.y - half, die.left, centre.y + half))
        else:
            edges[edge].append(pya.DBox(die.right, centre.y - half, die.right + length, centre.y + half))
    return edges, supply


def trimmed_box(boxes, share=0.05):
    """Box around the middle of a set of boxes, leaving out a share of them at each side."""
    if not boxes:
        return pya.DBox()
    count = len(boxes)
    low = int(count * share)
    high = max(low, count - 1 - low)
    lefts = sorted(box.left for box in boxes)
    rights = sorted(box.right for box in boxes)
    bottoms = sorted(box.bottom for box in boxes)
    tops = sorted(box.top for box in boxes)
    return pya.DBox(lefts[low], bottoms[low], rights[high], tops[high])


class Picture:
    """A layout of plain shapes in named styles, drawn by KLayout's view."""

    def __init__(self, dbu=0.001):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.origins = []

    def style(self, key, fill, frame=None, pattern=0, width=1):
        """Add a style. Styles added later are drawn over earlier ones."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles[key] = (index, fill, frame or fill, pattern, width)

    def cell(self, name):
        return self.layout.create_cell(name)

    def place(self, cell, transformation):
        self.top.insert(pya.DCellInstArray(cell.cell_index(), transformation))

    def add(self, key, shape, cell=None):
        (cell or self.top).shapes(self.styles[key][0]).insert(shape)

    def frame(self, key, box, thickness, cell=None):
        """Outline of a box, drawn inside it."""
        outer = pya.Region(box.to_itype(self.layout.dbu))
        inner = pya.Region(box.enlarged(-thickness, -thickness).to_itype(self.layout.dbu))
        self.add(key, outer - inner, cell)

    def text(self, key, string, x, y, height, anchor="centre", cell=None, vertical=False):
        """Text of KLayout's sans font, anchored at its centre or left end, and its estimated length."""
        length = len(string) * height * CHARACTER_WIDTH
        shift = length / 2 if anchor == "centre" else 0
        if vertical:
            origin = pya.DPoint(x, y - shift)
            rotation = pya.DTrans.R90
        else:
            origin = pya.DPoint(x - shift, y)
            rotation = pya.DTrans.R0
        text = pya.DText(string, pya.DTrans(rotation, pya.DVector(origin)))
        text.size = height
        text.halign = pya.HAlign.HAlignLeft
        text.valign = pya.VAlign.VAlignCenter
        (cell or self.top).shapes(self.styles[key][0]).insert(text)
        self.origins.append((cell or self.top, origin))
        return length

    def legend(self, entries, left, top, width, height, text_key):
        """Swatch and label of each style, in rows from left to right."""
        x, y = left, top - height
        for key, label in entries:
            span = height * 1.6 + len(label) * height * 0.8 * CHARACTER_WIDTH + height * 1.5
            if x > left and x + span > left + width:
                x, y = left, y - height * 1.8
            swatch = pya.DBox(x, y, x + height * 1.2, y + height)
            self.add(key, swatch)
            if self.styles[key][3] == 1:
                self.frame(key, swatch, height * 0.12)
            self.text(text_key, label, x + height * 1.6, y + height / 2, height * 0.8, "left")
            x += span
        return y

    def save(self, image, box, width):
        """Draw the box into a PNG of the given width. The view takes the layout over."""
        # Cover the box, since the view leaves out texts beyond the cells' shapes
        canvas = self.layout.layer(len(self.styles) + 1, 0)
        self.top.shapes(canvas).insert(box)

        # Blank the dot that the view draws at each text's origin. Texts are
        # anchored at their left end, where the background is white.
        eraser = self.layout.layer(len(self.styles) + 2, 0)
        pixel = box.width() / width
        for cell, origin in self.origins:
            cell.shapes(eraser).insert(pya.DBox(origin, origin).enlarged(pixel, pixel))
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("default-text-size", "1")
        view.set_config("cell-box-visible", "false")
        view.set_config("drop-small-cells", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        layers = [(canvas, 0xffffff, 0xffffff, 0, 1)] + list(self.styles.values()) + [(eraser, 0xffffff, 0xffffff, 0, 1)]
        for index, fill, frame, pattern, line in layers:
            node = pya.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = max(100, round(width * box.height() / box.width()))
        view.save_image_with_options(image, width, height, 0, 2, 0, box, False)
        return height


# Draw a placed or routed DEF: cells, macros by name, the upper straps and pins
if __name__ == "__main__":
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    layout = read_def(os.environ["DEF_FILE"], lefs)
    die = die_box(layout)
    picture = Picture(layout.dbu)
    picture.style("spacer", 0xececec)
    picture.style("cell", 0x9fbfe0, 0x6f93bd)
    picture.style("macro", 0xf4e6c4, 0x8a6d1f)
    picture.style("macro frame", 0x8a6d1f)
    picture.style("M5", 0xd0453a)
    picture.style("M6", 0x7d4fc4)
    picture.style("pin", 0x202020)
    picture.style("die", 0x303030)
    picture.style("text", 0x202020)

    # Sort the cells
    macros = []
    for name, master, box, _ in instances(layout):
        if is_spacer(master):
            picture.add("spacer", box)
        elif box.width() > 10 and box.height() > 10:
            macros.append((name, master, box))
        else:
            picture.add("cell", box)

    # Outline and name the macros, along their longer side
    for name, master, box in macros:
        picture.add("macro", box)
        picture.frame("macro frame", box, 0.4)
        vertical = box.height() > box.width()
        size = min(2.0, 0.9 * max(box.width(), box.height()) / len(name) / CHARACTER_WIDTH)
        picture.text("text", name, box.center().x, box.center().y, size, vertical=vertical)

    for layer in ("M5", "M6"):
        picture.add(layer, layer_region(layout, layer + STRAP))
    edges, _ = pin_markers(layout, die, ("M4", "M5"), 1.0, 0.3)
    for boxes in edges.values():
        for box in boxes:
            picture.add("pin", box)
    picture.frame("die", die, 0.3)

    width = int(os.environ.get("IMAGE_WIDTH", "900"))
    height = picture.save(os.environ["IMAGE"], die.enlarged(3, 3), width)
    print(f"picture {os.environ['IMAGE']}, {width} by {height} pixels, {len(macros)} macros")
