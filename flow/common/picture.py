# Layout picture from a DEF

import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

# Draw cells, macros and the upper supply straps
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("IMAGE_WIDTH", "900")), int(os.environ.get("IMAGE_HEIGHT", "1000")))
print("picture", os.environ["IMAGE"])
