import re
import sys

import klayout.db as db
import klayout.lay as lay


# KLayout exits with 0 on sys.exit with a message, so a failure prints its reason and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Run as: klayout -zz -r flow/picture.py -rd tech_dir=DIR -rd def_file=DEF [-rd png_file=PNG] [-rd clock_png=PNG]
#   [-rd landings=TSV]
tech_dir = globals().get("tech_dir")
landings_file = globals().get("landings")
def_file = globals().get("def_file")
png_file = globals().get("png_file")
clock_png = globals().get("clock_png")
if not (tech_dir and def_file and (png_file or clock_png)):
    fail("tech_dir, def_file and png_file or clock_png are required")


def tech_setting(name):
    with open(f"{tech_dir}/libs.tcl") as handle:
        for line in handle:
            match = re.match(rf"set {name} \{{?(.*?)\}}?$", line.strip())
            if match:
                return match.group(1).split()
    fail(f"{tech_dir}/libs.tcl sets no {name}")


# CELL SIZES
sizes = {}
for path in tech_setting("tech_cell_lefs") + tech_setting("tech_macro_lef"):
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                master = None
macro_master = tech_setting("tech_macro_master")[0]

# MACRO PIN EDGE
# The pins of the lattice macro lie on its west edge in R0, with the clock at the north-west
# corner, so the drawing marks that edge and corner in each macro's orientation.
macro_width, macro_height = sizes[macro_master]
pin_edge = db.Box(0, 0, 800, macro_height)
clock_corner = db.Box(0, macro_height - 3000, 3000, macro_height)
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placed(master, x, y, orientation):
    rotation = db.Trans(orientations[orientation])
    box = rotation * db.Box(0, 0, *sizes[master])
    return db.Trans(db.Vector(x - box.left, y - box.bottom)) * rotation


# DEF
point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
component_line = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
stripe_line = re.compile(r"^\s*(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE " + point + " " + point)
die = None
components = []
pins = []
stripes = []
nets = {}
section = None
pin_name = None
net_text = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            if section == "NETS" and not clock_png:
                break
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                # The derivative wraps the core as u_core; its cells are named as the base's below it.
                name = re.sub(r"^u_core\.", "", match.group(1))
                components.append((name, match.group(2), int(match.group(3)), int(match.group(4)),
                                   match.group(5)))
            else:
                fail(f"unplaced or unread component: {line.strip()}")
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pins.append((pin_name, int(words[at + 1]), int(words[at + 2])))
        elif section == "SPECIALNETS":
            match = stripe_line.match(line)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
        elif section == "NETS":
            net_text.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(net_text)
                net_text = []
                if "+ USE CLOCK" in text:
                    name = text.split()[1]
                    head = text.split("+ ROUTED")[0]
                    connections = [(re.sub(r"^u_core\.", "", instance), pin)
                                   for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    nets[name] = (connections, re.split(r"\+ ROUTED |\bNEW ", text)[1:])
if die is None or not components or not pins:
    fail(f"{def_file} has no die area, components or pins")


# DRAWING
# Styles are listed from the bottom up, each as (fill, frame, frame width in pixels, dither), and
# layer N + 1 of the picture's layout holds the shapes of style N. Text takes its layer's frame colour.
def new_layout(styles):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    return layout, {name: top.shapes(layout.layer(number, 0)) for number, name in enumerate(styles, start=1)}


def save_picture(layout, styles, window, path, width=1200):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (fill, frame, line_width, dither) in enumerate(styles.values(), start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.width = line_width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    height = round(width * window.height() / window.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, window, False)
    print(f"picture: wrote {path}, {width} x {height} pixels")


def label(shapes, text, x, y, size, rotated=False, align=db.HAlign.HAlignLeft):
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotated else db.Trans.R0, db.Vector(round(x), round(y))))
    shape.size = round(size)
    shape.halign = align
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def swatch(shapes, key, text, x, y):
    shapes[key].insert(db.Box(x, y - 1500, x + 5000, y + 1500))
    label(shapes["text"], text, x + 6500, y, 3.2 * um)


um = 1000
macros = []
for name, master, x, y, orientation in components:
    if master == macro_master:
        match = re.fullmatch(r"u_lane(\d)\.u_lut\.g_bank\\\[(\d)\\\]\.u_bank\.u_ram", name)
        if not match:
            fail(f"macro {name} is not named by lane and bank")
        macros.append((int(match.group(1)), int(match.group(2)), placed(master, x, y, orientation)))
if len(macros) != 16:
    fail(f"found {len(macros)} lattice macros, not 16")

# FLOORPLAN
if png_file:
    owners = {
        "lane 0": ("u_lane0.", "#2f6bd6"),
        "lane 1": ("u_lane1.", "#e0751c"),
        "active tables": ("u_tables.", "#1f9a4f"),
        "shadow registers": ("u_shadow.", "#9b46c2"),
        "ring, loader, commit": ("u_ring. u_loader_ u_commit_", "#b0892a"),
    }
    ports = {
        "vid_in_*": ("vid_in_", "#127f8c"),
        "vid_out_*": ("vid_out_", "#c62f2f"),
        "ring_*": ("ring_in_ ring_out_", "#8a5a2b"),
        "scan_*": ("scan_", "#4a4ad0"),
        "resets": ("rst_n ring_rst_n", "#555555"),
        "clocks": ("clk ring_clk", "#d4207a"),
    }
    styles = {
        "core": ("#fbfbfb", "#9a9a9a", 1, 0),
        "macro": ("#f3efe4", "#f3efe4", 1, 0),
        "strap": ("#e3eaf4", "#e3eaf4", 1, 0),
        "cell": ("#cfcfcf", "#cfcfcf", 0, 0),
        **{name: (colour, colour, 0, 0) for name, (prefixes, colour) in owners.items()},
        "spare islands": ("#101010", "#101010", 0, 0),
        "VDD landings": ("#c0392b", "#c0392b", 1, 1),
        "VSS landings": ("#1f5fbf", "#1f5fbf", 1, 1),
        "macro edge": ("#ffffff", "#8c8270", 1, 1),
        "macro pins": ("#4a4234", "#4a4234", 0, 0),
        **{name: (colour, colour, 0, 0) for name, (prefixes, colour) in ports.items()},
        "text": ("#202020", "#202020", 0, 0),
    }
    layout, shapes = new_layout(styles)
    text_size = 3.2 * um

    # Core and supply straps
    shapes["core"].insert(die)
    for layer, width, x1, y1, x2, y2 in stripes:
        if layer == "M9":
            shapes["strap"].insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width).polygon())

    # Standard cells, with the registers by owner
    islands = {}
    for name, master, x, y, orientation in components:
        if master == macro_master or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        box = placed(master, x, y, orientation) * db.Box(0, 0, *sizes[master])
        island = re.match(r"spare_(\d+)_", name)
        if island:
            islands[island.group(1)] = islands.get(island.group(1), db.Box()) + box
            continue
        owner = next((key for key, (prefixes, colour) in owners.items()
                      if name.startswith(tuple(prefixes.split()))), "cell")
        shapes[owner].insert(box)

    # Spare islands, each drawn 1 um larger than its cells so that it shows at this scale
    for box in islands.values():
        shapes["spare islands"].insert(box.enlarged(1 * um, 1 * um))

    # Supply landings, where the pad-layer stripes cross the M9 straps of their rail
    landing_counts = {"VDD": 0, "VSS": 0}
    if landings_file:
        with open(landings_file) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
        if not rows or rows[0][:1] != ["net"]:
            fail(f"{landings_file} has no header")
        columns = rows[0]
        for row in rows[1:]:
            fields = dict(zip(columns, row))
            net = fields.get("net")
            if net not in landing_counts:
                fail(f"unreadable landing in {landings_file}: {row}")
            box = db.DBox(*(float(fields[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))
            shapes[f"{net} landings"].insert(db.Box(box * (1 / layout.dbu)))
            landing_counts[net] += 1

    # Lattice macros, with the pin edge and clock corner in each orientation
    for lane, bank, trans in macros:
        body = trans * db.Box(0, 0, macro_width, macro_height)
        shapes["macro"].insert(body)
        shapes["macro edge"].insert(body)
        shapes["macro pins"].insert(trans * pin_edge)
        shapes["clocks"].insert(trans * clock_corner)
        centre = body.center()
        for offset, text in ((2.2 * um, f"lane {lane}"), (-2.2 * um, f"class {bank}")):
            label(shapes["text"], text, centre.x, centre.y + offset, 2.7 * um, align=db.HAlign.HAlignCenter)

    # Ports on the die edge, drawn outwards
    depth = 4 * um
    spans = {}
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        group = next((key for key, (prefixes, colour) in ports.items()
                      if name in prefixes.split() or name.startswith(tuple(prefixes.split()))), None)
        if group is None:
            fail(f"port {name} is in no group")
        if x <= die.left + 200:
            mark = db.Box(die.left - depth, y - 150, die.left, y + 150)
        elif x >= die.right - 200:
            mark = db.Box(die.right, y - 150, die.right + depth, y + 150)
        elif y <= die.bottom + 200:
            mark = db.Box(x - 150, die.bottom - depth, x + 150, die.bottom)
        else:
            mark = db.Box(x - 150, die.top, x + 150, die.top + depth)
        shapes[group].insert(mark)
        spans.setdefault(group, []).append(mark)
        if group == "clocks":
            label(shapes[group], name, mark.center().x, mark.bottom - 2.5 * um, text_size,
                  align=db.HAlign.HAlignCenter)
    for group in ("vid_in_*", "vid_out_*"):
        extent = db.Box()
        for mark in spans.get(group, []):
            extent += mark
        if extent.empty():
            fail(f"no {group} ports")
        side = extent.left - 3.5 * um if extent.left < die.left else extent.right + 5.5 * um
        label(shapes[group], group, side, extent.center().y, text_size, True, db.HAlign.HAlignCenter)

    # Legend and scale
    rows = [
        [(name, name) for name in owners] + [("cell", "other cells")],
        [(group, f"{group} ({len(spans.get(group, []))})") for group in ports],
        [("strap", "M9 supply straps"), ("macro pins", "macro pin edge"), ("clocks", "macro clock pin"),
         ("spare islands", f"spare islands ({len(islands)})")],
    ]
    if landings_file:
        rows.append([(f"{net} landings", f"{net} landings ({count})") for net, count in landing_counts.items()])
    row = die.bottom - 13 * um
    for entries in rows:
        for column, (key, text) in enumerate(entries):
            swatch(shapes, key, text, die.left - 8 * um + column * 60 * um, row)
        row -= 7 * um
    scale = row + 7 * um
    shapes["text"].insert(db.Box(die.right - 50 * um, scale - 500, die.right, scale + 500))
    label(shapes["text"], "50 um", die.right - 52 * um, scale, text_size, align=db.HAlign.HAlignRight)
    window = db.Box(die.left - 12 * um, row + 2 * um, die.right + 12 * um, die.top + 6 * um)
    save_picture(layout, styles, db.DBox(window) * layout.dbu, png_file)

# CLOCK TREES
# Each clock is followed from its port through the cells that drive clock nets. A net whose
# loads are all such cells is a trunk net, and any other is a leaf net.
if clock_png:
    drivers = {}
    driven = {}
    for name, (connections, routes) in nets.items():
        for instance, pin in connections:
            if instance == "PIN" or pin in ("Y", "GCLK"):
                drivers[name] = instance
                if instance != "PIN":
                    driven.setdefault(instance, []).append(name)
    domains = {}
    kinds = {}
    for port in ("clk", "ring_clk"):
        if port not in nets:
            fail(f"no clock net {port}")
        queue = [port]
        while queue:
            name = queue.pop()
            domains[name] = port
            loads = [instance for instance, pin in nets[name][0] if instance != drivers.get(name)]
            kinds[name] = "trunk" if all(instance in driven for instance in loads) else "leaf"
            for instance in loads:
                queue += [child for child in driven.get(instance, []) if child not in domains]
    missing = sorted(set(nets) - set(domains))
    if missing:
        fail(f"{len(missing)} clock nets reach no clock port, such as {missing[0]}")

    colours = {("clk", "trunk"): "#a3132b", ("clk", "leaf"): "#f0a0a8",
               ("ring_clk", "trunk"): "#1d4fa8", ("ring_clk", "leaf"): "#9cc0ec"}
    styles = {
        "core": ("#ffffff", "#9a9a9a", 1, 0),
        "macro": ("#f3efe4", "#b8ae98", 1, 0),
        **{f"{port} {kind}": (colour, colour, 2 if kind == "trunk" else 1, 1)
           for (port, kind), colour in colours.items()},
        "clk cells": ("#5a0a18", "#5a0a18", 0, 0),
        "ring_clk cells": ("#0e2a5c", "#0e2a5c", 0, 0),
        "text": ("#202020", "#202020", 0, 0),
    }
    layout, shapes = new_layout(styles)
    shapes["core"].insert(die)
    for lane, bank, trans in macros:
        shapes["macro"].insert(trans * db.Box(0, 0, macro_width, macro_height))

    # Wires
    # A route with RECT is a patch, and one with a single point is a via.
    lengths = {key: 0 for key in colours}
    net_counts = {key: 0 for key in colours}
    for name, (connections, routes) in nets.items():
        key = (domains[name], kinds[name])
        net_counts[key] += 1
        for route in routes:
            if "RECT" in route:
                continue
            x, y = None, None
            for x_text, y_text in re.findall(point, route):
                next_x = x if x_text == "*" else int(x_text)
                next_y = y if y_text == "*" else int(y_text)
                if x is not None and (next_x, next_y) != (x, y):
                    shapes[" ".join(key)].insert(db.Box(db.Point(x, y), db.Point(next_x, next_y)))
                    lengths[key] += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y

    # Tree cells
    where = {name: (master, x, y, orientation) for name, master, x, y, orientation in components
             if name in driven}
    cell_counts = {"clk": 0, "ring_clk": 0}
    for instance, outputs in driven.items():
        port = domains[outputs[0]]
        master, x, y, orientation = where[instance]
        body = placed(master, x, y, orientation) * db.Box(0, 0, *sizes[master])
        shapes[f"{port} cells"].insert(body.enlarged(600, 600))
        cell_counts[port] += 1

    # Clock ports
    for name, x, y in pins:
        if name in cell_counts:
            label(shapes["text"], name, x, die.bottom - 3 * um, 3.2 * um, align=db.HAlign.HAlignCenter)

    # Legend
    row = die.bottom - 10 * um
    for port in ("clk", "ring_clk"):
        column = die.left - 8 * um
        swatch(shapes, f"{port} cells", f"{port}: {cell_counts[port]:,} buffers and gates", column, row)
        for kind in ("trunk", "leaf"):
            column += 110 * um
            key = (port, kind)
            swatch(shapes, f"{port} {kind}",
                   f"{net_counts[key]:,} {kind} nets, {lengths[key] / 1e6:.1f} mm of wire", column, row)
        row -= 7 * um
    window = db.Box(die.left - 12 * um, row + 2 * um, die.right + 12 * um, die.top + 6 * um)
    save_picture(layout, styles, db.DBox(window) * layout.dbu, clock_png)
