# Picture of a placed block from its DEF, drawn by KLayout in batch mode
#
# usage: klayout -zz -r flow/lib/layout_image.py -rd kit=KIT_TCL -rd design=X.def -rd png=X.png
import os
import re

import klayout.db as db
import klayout.lay as lay

settings = dict(re.findall(r"^set kit\((\w+)\) \{?([^}\n]*)\}?$", open(kit).read(), re.M))
lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lef"].split()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
