# Picture of a placed block from its DEF, drawn by KLayout in batch mode
#
# usage: klayout -zz -r flow/lib/layout_image.py -rd kit=KIT_TCL -rd design=X.def -rd png=X.png
import re

import klayout.db as db
import klayout.lay as lay

settings = dict(re.findall(r"^set kit\((\w+)\) \{?([^}\n]*)\}?$", open(kit).read(), re.M))
lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lef"].split()

# Only the cell and macro outlines are drawn. With the grid and the wires on, a picture of the
# whole die at this size shows little but the met4 and met5 straps.
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (250/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)

outlines = lay.LayerPropertiesNode()
outlines.source = "250/0"
outlines.fill_color = 0x5b8bd6
outlines.frame_color = 0x1f3a66
outlines.dither_pattern = 0
view.clear_layers()
view.insert_layer(view.end_layers(), outlines)

# The die's own outline sits in the top cell, so drawing starts one level down.
view.max_hier()
view.min_hier_levels = 1
view.zoom_fit()
view.save_image(png, 1600, 1000)
