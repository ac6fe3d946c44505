import re
import sys
from pathlib import Path

USAGE = "check_view_lef.py LEF DEF"
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as maps of a shape's offset from the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_lef(path):
    """Macros of the LEF with their size, origin and pins, in microns."""
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).split()
    macros = {}
    position = 0

    def skip_statement():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        macros[name] = macro
        position += 2
        while tokens[position:position + 2] != ["END", name]:
            word = tokens[position]
            if word == "SIZE":
                macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
                skip_statement()
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
                skip_statement()
            elif word == "PIN":
                pin_name = tokens[position + 1]
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][pin_name] = pin
                position += 2
                while tokens[position:position + 2] != ["END", pin_name]:
                    word = tokens[position]
                    if word in ("DIRECTION", "USE"):
                        pin[word.lower()] = tokens[position + 1]
                        skip_statement()
                    elif word == "PORT":
                        position += 1
                        layer = None
                        while tokens[position] != "END":
                            word = tokens[position]
                            if word == "LAYER":
                                layer = tokens[position + 1]
                                skip_statement()
                            elif word == "RECT":
                                values = tokens[position + 1:position + 7]
                                if values[0] == "MASK":
                                    values = values[2:]
                                pin["shapes"].append((layer, box(*map(float, values[:4]))))
                                skip_statement()
                            else:
                                raise Unreadable(f"{path}: pin {pin_name} has a {word} shape, which is not read")
                        position += 1
                    else:
                        skip_statement()
                position += 2
            elif word == "OBS":
                while tokens[position] != "END":
                    position += 1
                position += 1
            else:
                skip_statement()
        position += 2
    return macros


def read_def(path):
    """Design name, units, die box and the pins with their absolute boxes, in database units."""
    design = units = die = None
    statements = []
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                text = []
                for pin_line in handle:
                    if pin_line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(pin_line)
                statements = " ".join(text).split(";")
                break
    if design is None or units is None or die is None or not statements:
        raise Unreadable(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")

    pins = {}
    for statement in statements:
        if not statement.strip():
            continue
        parts = [part.split() for part in statement.split("+")]
        if parts[0][0] != "-":
            raise Unreadable(f"{path}: unparsed pin statement '{statement.strip()[:80]}'")
        pin = {"direction": "INPUT", "use": "SIGNAL", "boxes": []}
        pins[parts[0][1]] = pin
        shapes = []
        for words in parts[1:]:
            if not words:
                continue
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "PORT":
                shapes = []
            elif words[0] == "LAYER":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                numbers = [int(value) for point in points for value in point]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: pin {parts[0][1]}: unparsed layer shape '{' '.join(words)}'")
                shapes.append((words[1], numbers))
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[2]), int(words[3]), words[5]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {parts[0][1]}: orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in shapes:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    pin["boxes"].append((layer, box(x + ax, y + ay, x + bx, y + by)))
            elif words[0] in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {parts[0][1]} has a {words[0]} shape, which is not read")
        if not pin["boxes"]:
            raise Unreadable(f"{path}: pin {parts[0][1]} has no placed shape")
    return design, units, die, pins


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    lef_path, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        macros = read_lef(lef_path)
        design, units, die, def_pins = read_def(def_path)
    except (Unreadable, OSError, IndexError, ValueError) as error:
        print(f"view_lef: FAIL cannot read the views: {error}")
        return 1

    problems = []
    if list(macros) != [design]:
        print(f"view_lef: FAIL the LEF holds the macros {list(macros)}, not {design} alone")
        return 1
    macro = macros[design]
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * units) for value in macro["size"] or (0, 0))
    if size != (width, height):
        problems.append(f"SIZE {macro['size']} against a die of {width / units} x {height / units} um")

    # LEF shapes count from the macro's origin, which sits at the die's lower left corner
    origin = [round(value * units) for value in macro["origin"]]
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is not in the DEF")

    signal_pins = supply_shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                problems.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        shapes = []
        for layer, (x1, y1, x2, y2) in lef_pin["shapes"]:
            corners = [round(value * units) for value in (x1, y1, x2, y2)]
            shapes.append((layer, (corners[0] + origin[0] + die[0], corners[1] + origin[1] + die[1],
                                   corners[2] + origin[0] + die[0], corners[3] + origin[1] + die[1])))
        if not shapes:
            problems.append(f"pin {name} has no shape in the LEF")
            continue
        for layer, shape in shapes:
            if not any(layer == def_layer and inside(shape, def_box) for def_layer, def_box in def_pin["boxes"]):
                problems.append(f"pin {name}: {layer} shape {[value / units for value in shape]} lies outside "
                                f"the DEF's boxes of the pin")
        for def_layer, def_box in def_pin["boxes"]:
            if not any(layer == def_layer and inside(shape, def_box) for layer, shape in shapes):
                problems.append(f"pin {name}: DEF box {def_layer} {[value / units for value in def_box]} has no "
                                f"LEF shape")
        if lef_pin["use"] in SUPPLY_USES:
            supply_shapes += len(shapes)
            continue
        signal_pins += 1
        for layer, shape in shapes:
            if not (shape[0] == die[0] or shape[1] == die[1] or shape[2] == die[2] or shape[3] == die[3]):
                problems.append(f"pin {name}: {layer} shape {[value / units for value in shape]} is off the die edge")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        print(f"view_lef: FAIL {len(problems)} differences between {lef_path} and {def_path}, first: {problems[0]}")
        return 1
    print(f"view_lef: PASS {design} is {width / units:.3f} x {height / units:.3f} um as the routed die, and its "
          f"{len(lef_pins)} pins match the DEF in name, direction and use: {signal_pins} signal pins lie on the "
          f"die edge within their DEF boxes, and {supply_shapes} supply shapes within theirs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
