import re
import sys
from pathlib import Path

USAGE = "pin_map.py [DEF]"
DEFAULT_DEF = "build/flow/final.def"

# INTERFACES
# Every signal port must fall into exactly one group, so a new port shows as an error.
INTERFACES = [
    ("video in", r"vid_in_.*"),
    ("video out", r"vid_out_.*"),
    ("core clock", r"clk"),
    ("core reset", r"rst_n"),
    ("ring clock", r"ring_clk"),
    ("ring reset", r"ring_rst_n"),
    ("ring in", r"ring_in_.*"),
    ("ring out", r"ring_out_.*"),
    ("scan enable", r"scan_en"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
]
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def read_pins(path):
    """Die corners and, for each pin, its net use and shapes as (layer, x0, y0, x1, y1) in um."""
    units = None
    die = None
    pins = {}
    in_pins = False
    ended = False
    expected = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            statement.extend(words)
            if words[-1] == ";":
                name, pin = parse_pin(statement)
                pins[name] = pin
                statement = []
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA before its pins")
    if not ended or statement:
        raise Unreadable(f"{path} has no complete PINS section")
    if len(pins) != expected:
        raise Unreadable(f"{path} lists {expected} pins and holds {len(pins)}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for pin in pins.values():
        pin["shapes"] = [(layer, *(value * scale for value in box)) for layer, *box in pin["shapes"]]
    return die, pins


def parse_pin(words):
    """One PINS statement: '- NAME ... + PORT + LAYER L ( x y ) ( x y ) + PLACED ( x y ) N ;'."""
    if words[0] != "-":
        raise Unreadable(f"unexpected pin statement: {' '.join(words[:6])}")
    name = words[1]
    use = "SIGNAL"
    shapes = []
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            ports.append({"layers": [], "origin": None, "orient": None})
        elif word == "LAYER":
            if not ports:
                ports.append({"layers": [], "origin": None, "orient": None})
            fields = words[index:index + 10]
            if len(fields) != 10 or fields[2] != "(" or fields[5:7] != [")", "("] or fields[9] != ")":
                raise Unreadable(f"pin {name} has a layer shape that is not read: {' '.join(fields)}")
            try:
                numbers = [int(value) for value in fields[3:5] + fields[7:9]]
            except ValueError:
                raise Unreadable(f"pin {name} has a layer shape that is not read: {' '.join(fields)}")
            ports[-1]["layers"].append((fields[1], *numbers))
            index += 10
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            fields = words[index:index + 6]
            if not ports or len(fields) != 6 or fields[1] != "(" or fields[4] != ")":
                raise Unreadable(f"pin {name} has a place that is not read: {' '.join(fields)}")
            try:
                ports[-1]["origin"] = (int(fields[2]), int(fields[3]))
            except ValueError:
                raise Unreadable(f"pin {name} has a place that is not read: {' '.join(fields)}")
            ports[-1]["orient"] = fields[5]
            index += 6
            continue
        index += 1
    for port in ports:
        if port["origin"] is None:
            raise Unreadable(f"pin {name} is not placed")
        if port["orient"] != "N":
            raise Unreadable(f"pin {name} has orientation {port['orient']}, only N is read")
        x, y = port["origin"]
        for layer, x0, y0, x1, y1 in port["layers"]:
            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
    if not shapes:
        raise Unreadable(f"pin {name} has no shape")
    return name, {"use": use, "shapes": shapes}


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if x0 <= left:
        return "west"
    if x1 >= right:
        return "east"
    if y0 <= bottom:
        return "south"
    if y1 >= top:
        return "north"
    return None


def bus_names(names):
    """Ports as written in the RTL, with each bus collapsed to NAME[high:low]."""
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        if bit is not None:
            buses[base].append(bit)
    parts = []
    for base in order:
        bits = sorted(buses[base])
        if not bits:
            parts.append(f"``{base}``")
        elif bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"``{base}[{bits[-1]}:{bits[0]}]``")
        else:
            raise Unreadable(f"bus {base} has gaps: bits {bits}")
    return ", ".join(parts)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(die, pins):
    groups = {label: [] for label, _ in INTERFACES}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        labels = [label for label, pattern in INTERFACES if re.fullmatch(pattern, name)]
        if len(labels) != 1:
            raise Unreadable(f"port {name} matches {len(labels)} interfaces, 1 expected")
        groups[labels[0]].append(name)

    def bit_order(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)

    rows = []
    for label, _ in INTERFACES:
        names = sorted(groups[label], key=bit_order)
        if not names:
            raise Unreadable(f"no port of the {label} interface")
        places = {}
        for name in names:
            for shape in pins[name]["shapes"]:
                edge = edge_of(shape, die)
                if edge is None:
                    raise Unreadable(f"port {name} has a shape on no die edge")
                _, x0, y0, x1, y1 = shape
                along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
                size = f"{x1 - x0:.3f} x {y1 - y0:.3f}"
                places.setdefault((edge, shape[0]), []).append((name, along, size))
        for (edge, layer), found in sorted(places.items()):
            axis = "x" if edge in ("south", "north") else "y"
            low = min(along for _, along, _ in found)
            high = max(along for _, along, _ in found)
            span = f"{axis} = {low:.3f}" if len(found) == 1 else f"{axis} = {low:.3f} to {high:.3f}"
            sizes = {size for _, _, size in found}
            size = sizes.pop() if len(sizes) == 1 else "varies"
            in_place = sorted({name for name, _, _ in found}, key=bit_order)
            rows.append([label, bus_names(in_place), len(in_place), edge, layer, size, span])
    return rows


def supply_rows(die, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            boxes.sort()
            widths = {round(x1 - x0, 3) for x0, _, x1, _ in boxes}
            if len(widths) != 1:
                raise Unreadable(f"{name} straps on {layer} have widths {sorted(widths)}")
            centres = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(steps) > 1:
                raise Unreadable(f"{name} straps on {layer} are not evenly spaced: {sorted(steps)}")
            pitch = f"{steps.pop():.3f}" if steps else "n/a"
            bottom = min(y0 for _, y0, _, _ in boxes)
            top = max(y1 for _, _, _, y1 in boxes)
            rows.append([f"``{name}``", layer, len(boxes), f"{widths.pop():.3f}", pitch,
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{bottom:.3f} to {top:.3f}"])
    if not rows:
        raise Unreadable("no supply pin")
    return rows


def main(arguments):
    if len(arguments) > 1:
        print(f"usage: {USAGE}", file=sys.stderr)
        return 2
    path = Path(arguments[0] if arguments else DEFAULT_DEF)
    try:
        if not path.is_file():
            raise Unreadable(f"no file {path}")
        die, pins = read_pins(path)
        signals = signal_rows(die, pins)
        supplies = supply_rows(die, pins)
    except Unreadable as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    print(f".. Generated by scripts/pin_map.py from {path}.")
    print()
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, coordinates from its lower left corner.")
    print()
    print(table(["Interface", "Ports", "Pins", "Edge", "Layer", "Shape (um)", "Place (um)"], signals))
    print()
    print(table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"],
                supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
