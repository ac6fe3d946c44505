import argparse
import hashlib
import math
import sys
from pathlib import Path

from pin_map import Unreadable, read_pins

# The chip reaches the M9 straps only from the pad layer above them, through V9, so each rail is
# fed where a pad-layer stripe of that rail crosses one of its straps.
SUPPLY_LAYER = "M9"
NETS = ("VDD", "VSS")
NET_VOLTS = {"VDD": 0.7, "VSS": 0.0}          # the drop stage runs at TT

# STRIPES
# The coarsest pitch that keeps the flow's drop stage within 1.8% on both rails of both levels,
# with the widest stripes that the pad layer's rules allow there. The first VDD stripe's centre
# lies a quarter pitch above the die's bottom edge, and each VSS stripe half a pitch above a VDD
# stripe, so the two rails alternate evenly.
PITCH = 34.0                                   # um between stripes of one rail
WIDTH = 13.3                                   # um, the widest that the pad layer's rules allow at PITCH

# PAD LAYER RULES (the kit's technology LEF, layer Pad)
PAD_MIN_WIDTH = 0.04
PAD_SPACING = 2.0                              # um, and PAD_WIDE_SPACING between two wide stripes
PAD_WIDE = 12.0                                # um and more of width and run is wide
PAD_WIDE_SPACING = 3.0
PAD_DENSITY = (20.0, 80.0)                     # percent in each window
PAD_WINDOW = 100.0                             # um square, stepped by PAD_WINDOW_STEP
PAD_WINDOW_STEP = 50.0


def stripes(die, pitch, width):
    """Centres of each rail's stripes that lie whole on the die."""
    left, bottom, right, top = die
    found = {net: [] for net in NETS}
    for net, phase in zip(NETS, (0.25, 0.75)):
        centre = bottom + phase * pitch
        while centre + width / 2 <= top:
            if centre - width / 2 >= bottom:
                found[net].append(round(centre, 4))
            centre += pitch
    return found


def pad_rules(die, pitch, width, centres):
    """Faults of the stripes against the pad layer's width, spacing and density rules."""
    faults = []
    if width < PAD_MIN_WIDTH:
        faults.append(f"width {width} um is under the pad layer's {PAD_MIN_WIDTH} um")
    spacing = pitch / 2 - width
    needed = PAD_WIDE_SPACING if width >= PAD_WIDE else PAD_SPACING
    if spacing < needed - 1e-6:
        faults.append(f"stripes {spacing:.3f} um apart, the pad layer needs {needed} um at width {width} um")
    # Density in every window that lies whole on the die. The stripes run the die's width, so a
    # window's density is the share of its height that stripes cover.
    left, bottom, right, top = die
    bands = sorted((centre - width / 2, centre + width / 2) for net in NETS for centre in centres[net])
    low, high = 100.0, 0.0
    y = bottom
    windows = 0
    while y + PAD_WINDOW <= top + 1e-9:
        covered = sum(max(0.0, min(b1, y + PAD_WINDOW) - max(b0, y)) for b0, b1 in bands)
        density = 100.0 * covered / PAD_WINDOW
        low, high = min(low, density), max(high, density)
        windows += 1
        y += PAD_WINDOW_STEP
    if windows == 0:
        faults.append("no density window fits the die")
    elif low < PAD_DENSITY[0] - 1e-6 or high > PAD_DENSITY[1] + 1e-6:
        faults.append(f"stripe density {low:.1f}% to {high:.1f}% over the windows, the pad layer needs "
                      f"{PAD_DENSITY[0]:g}% to {PAD_DENSITY[1]:g}%")
    return faults, (low, high, windows)


def widest(die, pitch):
    width = math.floor(10 * (pitch / 2 - PAD_SPACING) + 1e-6) / 10
    while width > 0:
        if not pad_rules(die, pitch, width, stripes(die, pitch, width))[0]:
            return width
        width = round(width - 0.1, 1)
    raise Unreadable(f"no stripe width meets the pad layer's rules at a pitch of {pitch} um")


def straps(pins, net):
    if net not in pins:
        raise Unreadable(f"no supply pin {net}")
    found = []
    for layer, x0, y0, x1, y1 in pins[net]["shapes"]:
        if layer != SUPPLY_LAYER:
            continue
        if y1 - y0 <= x1 - x0:
            raise Unreadable(f"{net} has an {layer} shape that is not an upright strap: "
                             f"({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")
        found.append((x0, x1, y0, y1))
    if not found:
        raise Unreadable(f"{net} has no {SUPPLY_LAYER} strap")
    return sorted(found)


# Each crossing is fed at points on the strap's centre line, one a strap width of stripe, so that
# the squares of a strap width around them cover it.
def landings(pins, centres, width):
    found = []
    for net in NETS:
        for strap_index, (x0, x1, y0, y1) in enumerate(straps(pins, net)):
            strap_width = x1 - x0
            x = round((x0 + x1) / 2, 3)
            for stripe_index, centre in enumerate(centres[net]):
                low, high = max(y0, centre - width / 2), min(y1, centre + width / 2)
                if high - low < min(width, strap_width) - 1e-6:
                    continue                   # a stripe that misses the strap's ends
                count = max(1, math.ceil((high - low) / strap_width - 1e-6))
                step = (high - low) / count
                points = [round(low + step * (index + 0.5), 3) for index in range(count)]
                found.append({"net": net, "strap": strap_index, "stripe": stripe_index, "x": x,
                              "box": (x0, low, x1, high), "points": points, "size": round(strap_width, 3)})
    return found


def main(arguments):
    parser = argparse.ArgumentParser(prog="landings.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("layout", metavar="LAYOUT")
    parser.add_argument("root", metavar="OUTPUT_ROOT", nargs="?", default=".")
    parser.add_argument("--pitch", type=float, default=PITCH, help="um between the stripes of one rail")
    parser.add_argument("--check", metavar="TOML",
                        help="fail unless this sign-off include holds the same points as the one written")
    parser.add_argument("--width", default=str(WIDTH),
                        help="um of stripe width, or 'widest' for the widest that the pad layer's rules allow, in 0.1 um steps")
    options = parser.parse_args(arguments)
    path = Path(options.def_file)
    root = Path(options.root)
    try:
        if not path.is_file():
            raise Unreadable(f"no file {path}")
        if options.pitch <= 0:
            raise Unreadable(f"pitch {options.pitch} must be positive")
        design = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                    break
        if design is None:
            raise Unreadable(f"{path} names no DESIGN")
        die, pins = read_pins(path)
        if options.width == "widest":
            options.width = widest(die, options.pitch)
        else:
            try:
                options.width = float(options.width)
            except ValueError:
                raise Unreadable(f"width {options.width} is neither a number nor 'widest'")
        centres = stripes(die, options.pitch, options.width)
        faults, (low, high, windows) = pad_rules(die, options.pitch, options.width, centres)
        if faults:
            raise Unreadable("; ".join(faults))
        found = landings(pins, centres, options.width)
        for net in NETS:
            if not any(landing["net"] == net for landing in found):
                raise Unreadable(f"no stripe crosses a {net} strap")
    except Unreadable as error:
        print(f"landings: {error}", file=sys.stderr)
        return 1

    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    head = (f"Generated by scripts/landings.py from layout {options.layout} of {design} ({path.name}, sha256 "
            f"{digest.hexdigest()}): pad-layer stripes {options.width:g} um wide, {options.pitch:g} um apart on "
            f"each rail, VDD from {options.pitch / 4:g} um above the die's bottom edge, VSS half a pitch above")
    toml = [f"# {head}", "[power]"]
    for net in NETS:
        toml.append(f"sources.{net} = [")
        for landing in found:
            if landing["net"] == net:
                toml.append("  " + ", ".join(f'["{SUPPLY_LAYER}", {landing["x"]:.3f}, {y:.3f}]'
                                             for y in landing["points"]) + ",")
        toml.append("]")
    outputs = {root / "signoff" / f"{design}.landings.toml": "\n".join(toml) + "\n"}
    for net in NETS:
        lines = [f"# {head}", f"# {net}: x, y, size in um and volts of each feed point"]
        for landing in found:
            if landing["net"] == net:
                lines.extend(f"{landing['x']:.3f}, {y:.3f}, {landing['size']:.3f}, {NET_VOLTS[net]}"
                             for y in landing["points"])
        outputs[root / "flow" / f"landings_{design}_{net}.csv"] = "\n".join(lines) + "\n"
    table = [f"# {head}", "net\tstrap\tstripe\tx_um\ty_um\tx0_um\ty0_um\tx1_um\ty1_um\tpoints"]
    for landing in found:
        x0, y0, x1, y1 = landing["box"]
        centre = (y0 + y1) / 2
        table.append(f"{landing['net']}\t{landing['strap']}\t{landing['stripe']}\t{landing['x']:.3f}\t{centre:.3f}\t"
                     f"{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\t{len(landing['points'])}")
    outputs[root / "flow" / f"landings_{design}.tsv"] = "\n".join(table) + "\n"
    for output, text in outputs.items():
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    if options.check:
        committed = Path(options.check)
        if not committed.is_file():
            print(f"landings: no file {committed}", file=sys.stderr)
            return 1
        points = [line for line in committed.read_text().splitlines() if not line.startswith("#")]
        if points != [line for line in toml if not line.startswith("#")]:
            print(f"landings: {committed} does not hold the points of {path}", file=sys.stderr)
            return 1
        print(f"landings: {committed} holds the same points")
    for net in NETS:
        rows = [landing for landing in found if landing["net"] == net]
        print(f"landings: {net} {len(centres[net])} stripes, {len({l['strap'] for l in rows})} straps, "
              f"{len(rows)} landings, {sum(len(l['points']) for l in rows)} points")
    print(f"landings: {design} on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, pitch {options.pitch:g} um, "
          f"width {options.width:g} um, stripe density {low:.1f}% to {high:.1f}% over {windows} windows, written to "
          f"{', '.join(str(output) for output in outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
