# GDS of a routed block, streamed from its DEF by KLayout with the kit's cell and SRAM layouts as instances
#
# usage: klayout -zz -r flow/lib/gds.py -rd design=X.def -rd gds=X.gds [-rd kit=KIT_TCL] [-rd top=NAME]
import os
import re
import sys

import klayout.db as db

design_path = os.path.abspath(design)
kit_path = globals().get("kit") or os.path.join(os.path.dirname(design_path), "kit", "kit.tcl")
settings = dict(re.findall(r"^set kit\((\w+)\) \{?([^}\n]*)\}?$", open(kit_path).read(), re.M))
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
faults = []


def fail(text):
    print(f"gds: {text}")
    faults.append(text)


# inputs
lefs = [settings["tech_lef"], settings["cell_lef"]] + settings["macro_lef"].split()
layouts = [os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
layouts += [os.path.join(pdk, "sky130_sram_macros", "gds", f"{macro}.gds") for macro in settings["macros"].split()]
technology = os.path.join(platform, "sky130hd.lyt")
for path in [design_path, technology] + lefs + layouts:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if faults:
    sys.exit(1)

# reader setup
# The LEF files are given by absolute path and nothing is read from the DEF's folder: the platform's .lyt
# names its LEF relative to the DEF, and a DEF streamed elsewhere then loses its vias with only a warning.
# Every cell is taken from the kit's GDS files (resolution mode 2), never drawn from its LEF abstract.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts

# DEF blockages and regions steer the tools only, and would land on numbers that the kit does not use.
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

# The .lyt maps no fill layer, so metal fill would land on made-up numbers. Fill goes to the kit's fill
# datatype on each metal's mask layer, where Magic and the decks look for it.
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
fill_masks = {"li1": 56, "met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
layer_map = config.layer_map.to_string().splitlines()
layer_map += [f"{metal}.FILL : {number}/28" for metal, number in fill_masks.items()]
config.layer_map = db.LayerMap.from_string("\n".join(layer_map))

layout = db.Layout()
layout.read(design_path, options)

# DEF facts to hold the stream to
text = open(design_path).read()
design_name = re.search(r"^DESIGN (\S+) ;", text, re.M)[1]
top_name = globals().get("top") or design_name
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
masters = set(re.findall(r"^\s*- \S+ (\S+)", components[1], re.M)) if components else set()
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
pins = set(re.findall(r"^\s*- (\S+) \+ NET", pins_section[1], re.M)) if pins_section else set()
# In routing, a name after a point is a via, known or not, and so is each further name after it: the
# router writes a stack as vias in a row at one point (85,352 of them in run 10).
via_name = r"(?!(?:NEW|RECT|VIRTUAL|MASK)\s)[A-Za-z_][\w.\[\]$-]*(?:\s+DO \d+ BY \d+)?"
via_count = 0
for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
    for run in re.findall(r"\)((?:\s+" + via_name + r")+)", section):
        for columns, rows in re.findall(r"(?:^|\s)(?!(?:NEW|RECT|VIRTUAL|MASK)\s)[A-Za-z_][\w.\[\]$-]*(?:\s+DO (\d+) BY (\d+))?", run):
            via_count += int(columns or 1) * int(rows or 1)
del text

# pins as metal
# DEF pins come out on the pin datatype alone, which is on no mask. The chip connects to them in metal,
# so each pin shape of the top cell is drawn on its metal too.
top = layout.cell(design_name)
for number in metals.values():
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is not None:
        top.shapes(layout.layer(number, 20)).insert(top.shapes(pin_layer))

# Without timestamps two builds of the same database give the same file, byte for byte.
output = db.SaveLayoutOptions()
output.format = "GDS2"
output.write_context_info = False
output.gds2_write_timestamps = False
top.write(os.path.abspath(gds), output)

# checks on the written file
result = db.Layout()
result.read(os.path.abspath(gds))
tops = [cell.name for cell in result.top_cells()]
if tops != [top_name]:
    fail(f"the top cells are {', '.join(tops)}, not {top_name} alone")
top = result.cell(tops[0])
empty = [result.cell(index).name for index in top.called_cells()
         if result.cell(index).is_ghost_cell() or result.cell(index).bbox().empty()]
for name in sorted(empty):
    fail(f"{name} has no layout")
for name in sorted(master for master in masters if not result.has_cell(master)):
    fail(f"the master {name} has no cell")

placed_vias = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        placed_vias += instance.size()
if placed_vias != via_count:
    fail(f"{placed_vias} vias were streamed of the {via_count} in the DEF")

labels = set()
for index in result.layer_indexes():
    if result.get_info(index).datatype == 5:
        labels |= {shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts)}
unlabelled = sorted(pins - labels)
if unlabelled:
    fail(f"{len(unlabelled)} pins have no label, among them {', '.join(unlabelled[:5])}")

print(f"gds: {tops[0]} with {len(masters)} masters, {placed_vias} vias and {len(pins & labels)} pin labels in {gds}")
if faults:
    print(f"gds: {len(faults)} faults, {gds} removed")
    os.remove(os.path.abspath(gds))
    sys.exit(1)
