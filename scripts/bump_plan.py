import argparse
import hashlib
import sys
from pathlib import Path

from pin_map import Unreadable, read_pins

# BUMP GRID
# The router's default bump model, 70 um bumps on a 140 um grid, which describes no chip and serves
# only as a sensitivity of the drop. By default the first bump's centre lies half a pitch
# in from the die's south-west corner, which is where the router's own bump model puts it, and
# --origin moves the grid. A bump is kept while its centre lies on the die.
BUMP_PITCH = 140.0
BUMP_SIZE = 70.0
BUMP_INTERVAL = 3
ORIGIN = (70.0, 70.0)                          # um from the die's south-west corner

# The router feeds both nets from the bumps of column + row = 0 (mod 3), which no bump can do.
# VDD keeps that third and VSS takes the next one, unless --thirds names others.
NET_PHASES = {"VDD": 0, "VSS": 1}
SUPPLY_LAYER = "M9"
# The drop stage runs at TT, and the router takes each net's voltage from its source file.
NET_VOLTS = {"VDD": 0.7, "VSS": 0.0}

# FEED POINTS
# Each strap under a bump is fed at evenly spaced points from edge to edge of the bump, so that
# the plan needs nothing below M9. The router feeds every node in a square of POINT_SIZE around
# a point, and 0.1 um keeps each source on its strap's centre line.
POINT_STEP = 2.0                               # um, at most
POINT_SIZE = 0.1                               # um


def bump_grid(die, origin, phases):
    left, bottom, right, top = die
    bumps = []
    row = 0
    y = bottom + origin[1]
    while y < top:
        column = 0
        x = left + origin[0]
        while x < right:
            phase = (column + row) % BUMP_INTERVAL
            nets = [net for net, net_phase in phases.items() if net_phase == phase]
            box = (max(left, x - BUMP_SIZE / 2), max(bottom, y - BUMP_SIZE / 2),
                   min(right, x + BUMP_SIZE / 2), min(top, y + BUMP_SIZE / 2))
            bumps.append({"column": column, "row": row, "x": x, "y": y, "box": box,
                          "net": nets[0] if nets else None})
            column += 1
            x += BUMP_PITCH
        row += 1
        y += BUMP_PITCH
    return bumps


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


# A strap is fed where the bump covers any part of its width, as the router takes it, and the
# points go on the strap's centre line.
def feed_points(bump, net_straps):
    left, bottom, right, top = bump["box"]
    points = []
    for x0, x1, y0, y1 in net_straps:
        if x1 <= left or x0 >= right:
            continue
        x = round((x0 + x1) / 2, 3)
        low, high = max(bottom, y0), min(top, y1)
        if high <= low:
            continue
        count = max(1, -int(-(high - low) // POINT_STEP))
        points.append((x, [round(low + (high - low) * index / count, 3) for index in range(count + 1)]))
    return points


def plan(die, pins, origin, phases):
    bumps = bump_grid(die, origin, phases)
    for net in phases:
        net_straps = straps(pins, net)
        fed = [bump for bump in bumps if bump["net"] == net]
        if not fed:
            raise Unreadable(f"no bump of the grid over the die feeds {net}")
        for bump in fed:
            bump["points"] = feed_points(bump, net_straps)
            if not bump["points"]:
                raise Unreadable(f"bump ({bump['column']}, {bump['row']}) of {net} lies over no {net} strap")
    return bumps


def source_file(bumps, net, head):
    lines = [f"# {head}", f"# {net}: x, y, size in um and volts of each feed point"]
    for bump in bumps:
        if bump["net"] != net:
            continue
        for x, ys in bump["points"]:
            lines.extend(f"{x:.3f}, {y:.3f}, {POINT_SIZE}, {NET_VOLTS[net]}" for y in ys)
    return "\n".join(lines) + "\n"


def sources_toml(bumps, head, phases):
    lines = [f"# {head}", "[power]"]
    for net in phases:
        lines.append(f"sources.{net} = [")
        for bump in bumps:
            if bump["net"] != net:
                continue
            lines.append(f"  # bump ({bump['column']}, {bump['row']}) at ({bump['x']:.1f}, {bump['y']:.1f}) um")
            for x, ys in bump["points"]:
                lines.append("  " + ", ".join(f'["{SUPPLY_LAYER}", {x:.3f}, {y:.3f}]' for y in ys) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def summary(bumps):
    rows = []
    for bump in bumps:
        straps_fed = len(bump.get("points", []))
        points = sum(len(ys) for _, ys in bump.get("points", []))
        left, bottom, right, top = bump["box"]
        rows.append(f"bump ({bump['column']}, {bump['row']}) at ({bump['x']:.1f}, {bump['y']:.1f}) um, "
                    f"over x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f}: "
                    + (f"{bump['net']}, {straps_fed} straps, {points} points" if bump["net"] else "no supply"))
    return rows


def main(arguments):
    parser = argparse.ArgumentParser(prog="bump_plan.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("layout", metavar="LAYOUT")
    parser.add_argument("root", metavar="OUTPUT_ROOT", nargs="?", default=".")
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"), default=ORIGIN,
                        help="first bump's centre in um from the die's south-west corner")
    parser.add_argument("--thirds", nargs=2, type=int, metavar=("VDD", "VSS"),
                        default=(NET_PHASES["VDD"], NET_PHASES["VSS"]),
                        help="column + row (mod 3) of the bumps that feed each net")
    options = parser.parse_args(arguments)
    path = Path(options.def_file)
    layout = options.layout
    root = Path(options.root)
    origin = tuple(options.origin)
    phases = dict(zip(NET_PHASES, options.thirds))
    try:
        if len(set(phases.values())) != len(phases) or not all(0 <= phase < BUMP_INTERVAL for phase in phases.values()):
            raise Unreadable(f"thirds {options.thirds[0]} {options.thirds[1]} must differ and lie in 0 to {BUMP_INTERVAL - 1}")
        if not all(0 <= value < BUMP_PITCH for value in origin):
            raise Unreadable(f"origin {origin[0]} {origin[1]} must lie in 0 to {BUMP_PITCH} um")
        if not path.is_file():
            raise Unreadable(f"no file {path}")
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
        bumps = plan(die, pins, origin, phases)
    except Unreadable as error:
        print(f"bump_plan: {error}", file=sys.stderr)
        return 1

    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    head = (f"Generated by scripts/bump_plan.py from layout {layout} of {design} ({path}, sha256 "
            f"{digest.hexdigest()}), first bump at {origin[0]:g}, {origin[1]:g} um, "
            f"thirds VDD {phases['VDD']} and VSS {phases['VSS']}")
    outputs = {root / "signoff" / f"{design}.bumps.toml": sources_toml(bumps, head, phases)}
    for net in phases:
        outputs[root / "flow" / f"bumps_{design}_{net}.csv"] = source_file(bumps, net, head)
    for output, text in outputs.items():
        output.write_text(text)
    for row in summary(bumps):
        print(f"bump_plan: {row}")
    print(f"bump_plan: {design} on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"written to {', '.join(str(output) for output in outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
