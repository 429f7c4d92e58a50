# Picture of an ECO's final database with the cells that the ECO added or changed marked in red
#
# usage: klayout -zz -r scripts/eco_image.py -rd kit=KIT_TCL -rd design=ECO.def -rd released=RELEASED.def
#        -rd png=X.png -rd zoom_png=Y.png
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# each placed component's master and location, fill and taps left out
def components(path):
    cells = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not re.search(r"__(fill|decap|tapvpwrvgnd)_", match.group(2)):
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells


settings = dict(re.findall(r"^set kit\((\w+)\) \{?([^}\n]*)\}?$", open(kit).read(), re.M))
lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lef"].split()

before = components(released)
after = components(design)
changed = [name for name, cell in after.items() if before.get(name) != cell]
print(f"eco_image: {len(changed)} cells added, resized or moved, {len(set(before) - set(after))} removed")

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
index = view.load_layout(design, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# markers: each changed cell as a 20 um square, which stays visible on the whole die
# They go into a cell of their own, since the drawing starts below the top cell.
marker_layer = layout.layer(251, 0)
marker_cell = layout.create_cell("eco_markers")
top.insert(db.CellInstArray(marker_cell.cell_index(), db.Trans()))
scale = layout.dbu * 1000.0
half = int(10.0 / layout.dbu)
box = db.Box()
for name in changed:
    master, x, y = after[name]
    centre = db.Point(int(x / scale), int(y / scale))
    square = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    marker_cell.shapes(marker_layer).insert(square)
    box += square

outlines = lay.LayerPropertiesNode()
outlines.source = "250/0"
outlines.fill_color = 0xb8c9e6
outlines.frame_color = 0x7a8fb3
outlines.dither_pattern = 0
markers = lay.LayerPropertiesNode()
markers.source = "251/0"
markers.fill_color = 0xd62728
markers.frame_color = 0x8b0000
markers.dither_pattern = 0
view.clear_layers()
view.insert_layer(view.end_layers(), outlines)
view.insert_layer(view.end_layers(), markers)

view.max_hier()
view.min_hier_levels = 1
view.zoom_fit()
view.save_image(png, 1600, 1000)

# the patched region, with 40 um around it
margin = int(40.0 / layout.dbu)
view.zoom_box(db.DBox(box.enlarged(margin, margin)) * layout.dbu)
view.save_image(zoom_png, 1600, 1000)
