import re
import sys

import klayout.db as db


# KLayout exits with 0 on sys.exit with a message, so a failure prints its reason and exits with 1.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Run as: klayout -zz -r flow/merge_gds.py -rd tech_dir=DIR -rd def_file=DEF -rd gds_file=GDS
tech_dir = globals().get("tech_dir")
def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
if not (tech_dir and def_file and gds_file):
    fail("tech_dir, def_file and gds_file are required")


def tech_setting(name):
    with open(f"{tech_dir}/libs.tcl") as handle:
        for line in handle:
            match = re.match(rf"set {name} \{{?(.*?)\}}?$", line.strip())
            if match:
                return match.group(1).split()
    fail(f"{tech_dir}/libs.tcl sets no {name}")


platform = tech_setting("tech_platform")[0]
lef_files = tech_setting("tech_lef") + tech_setting("tech_cell_lefs") + tech_setting("tech_macro_lef")
flavours = sorted({re.search(r"_28_([A-Z]+)_1x_", lef).group(1) for lef in tech_setting("tech_cell_lefs")})
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]
macro = tech_setting("tech_macro_master")[0]

# DEF WITH THE KIT'S LAYER MAP
# The layer map comes from the kit's KLayout technology. Its LEF paths are relative to the
# DEF's folder, so they are replaced by the absolute ones, or the vias would be lost.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL VIEWS
# Every cell but the macro, which has no drawn view in the kit, takes its drawing from the
# kit's GDS. A cell found in no file stops the merge.
views = {}
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        views.setdefault(cell.name, cell)

missing = []
for cell in list(layout.each_cell()):
    if not cell.is_ghost_cell() or cell.name == macro:
        continue
    if cell.name in views:
        cell.copy_tree(views[cell.name])
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    fail(f"no drawn view for {len(missing)} cells, such as {missing[:5]}")

# PINS AND VIAS
# The block's ports must arrive as labelled pin shapes, and each cut layer must hold at least as
# many cuts as the signal routing of the DEF places on it.
with open(def_file) as handle:
    text = handle.read()
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
routed_vias = {}
for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", nets_section.group(1) if nets_section else ""):
    routed_vias[f"V{lower}"] = routed_vias.get(f"V{lower}", 0) + 1

via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
faults = []
for name, number in via_layers.items():
    index = layout.find_layer(db.LayerInfo(number, 0))
    count = 0
    if index is not None:
        count = sum(1 for _ in top.begin_shapes_rec(index))
    routed = routed_vias.get(name, 0)
    print(f"merge_gds: {name} {count} cuts, {routed} signal vias in the DEF")
    if count == 0 or count < routed:
        faults.append(f"{count} cuts on {name} for {routed} signal vias")
if not routed_vias:
    faults.append("the DEF has no routed signal vias")

pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins_section.group(1), re.M)) if pins_section else set()
labels = set()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype in (2, 251):
        for shape in top.shapes(layer_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
unlabelled = sorted(port for port in ports if port not in labels)
print(f"merge_gds: {len(ports)} ports, {len(ports) - len(unlabelled)} with a pin label")
if not ports or unlabelled:
    faults.append(f"{len(unlabelled)} ports without a pin label, such as {unlabelled[:5]}")

if faults:
    fail("; ".join(faults))

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
