# Picture of the routed channel

import os

import pya

tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False

# Show the routing layers from M3 up, nothing else
colours = {30: 0x40a040, 40: 0xd08020, 50: 0xc03030, 60: 0x6040c0}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.clear_layers()
for source, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{source}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("IMAGE_WIDTH", "700")), int(os.environ.get("IMAGE_HEIGHT", "770")))
print("picture", os.environ["IMAGE"])
