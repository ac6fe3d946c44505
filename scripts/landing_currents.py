import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

SUPPLY_LAYER = "M9"
NET_SIGNS = {"VDD": 1, "VSS": -1}              # the direction of a net's current into the block
TOTAL_TOLERANCE = 0.01
INSIDE_UM = 0.0005                             # half the landing table's 1 nm resolution
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location"]


class Unreadable(Exception):
    pass


# LANDINGS

def feed_points(box, points):
    """Centres of a landing's feed points, spread evenly over the crossing as landings.py does."""
    x0, y0, x1, y1 = box
    step = (y1 - y0) / points
    return [round(y0 + step * (index + 0.5), 3) for index in range(points)]


def feed_area(box, points):
    """The landing's box grown to the squares of strap width around its feed points.

    The squares around the end points reach a little past the stripe's edges, and the analysis
    holds every node in them at the supply. The area is widened to them, or a resistor between
    two held nodes would count as an inflow and the one leaving the square would be missed.
    """
    x0, y0, x1, y1 = box
    size = x1 - x0
    centres = feed_points(box, points)
    return (x0, min(y0, centres[0] - size / 2), x1, max(y1, centres[-1] + size / 2))


def read_landings(path, net):
    if not path.is_file():
        raise Unreadable(f"no landing table {path}")
    rows = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0].split("\t")[:3] != ["net", "strap", "stripe"]:
        raise Unreadable(f"{path} has no header line")
    columns = rows[0].split("\t")
    landings = []
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}: unreadable line: {line}")
        row = dict(zip(columns, fields))
        if row["net"] != net:
            continue
        try:
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            points = int(row["points"])
            centre = (float(row["x_um"]), float(row["y_um"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unreadable line: {line}")
        if points < 1 or box[2] <= box[0] or box[3] <= box[1]:
            raise Unreadable(f"{path}: unreadable line: {line}")
        landings.append({"strap": row["strap"], "stripe": row["stripe"], "centre": centre, "box": box,
                         "points": points, "area": feed_area(box, points)})
    return landings


def read_points(path, net, size):
    """Landings of a sign-off point list (power.sources), each a square of SIZE um around its point."""
    if not path.is_file():
        raise Unreadable(f"no point list {path}")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"][net]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Unreadable(f"{path} gives no power.sources.{net}: {error}")
    straps = sorted({point[1] for point in sources})
    landings = []
    counts = {}
    for point in sources:
        if len(point) != 3 or point[0] != SUPPLY_LAYER:
            raise Unreadable(f"{path}: a {net} source that is no {SUPPLY_LAYER} point: {point}")
        layer, x, y = point
        strap = straps.index(x)
        counts[strap] = counts.get(strap, 0) + 1
        landings.append({"strap": str(strap), "stripe": str(counts[strap] - 1), "centre": (x, y),
                         "area": (x - size / 2, y - size / 2, x + size / 2, y + size / 2)})
    return landings


# CURRENTS
# Both the sign-off's file and the router's EM file give each resistor's current as a magnitude.
# Every node of a feed area is held at the supply, which is the highest voltage of a supply net
# and the lowest of a ground net, so current leaves a VDD landing and enters a VSS landing over
# every resistor that crosses its edge. A negative value means a signed file of unknown
# convention and is refused rather than guessed at.

def landing_index(landings):
    """Landings grouped by the x span of their strap, to find the one holding a node."""
    straps = {}
    for index, landing in enumerate(landings):
        x0, y0, x1, y1 = landing["area"]
        straps.setdefault((x0, x1), []).append((y0, y1, index))
    return sorted(straps.items())


def holder(index, x, y):
    for (x0, x1), spans in index:
        if x0 - INSIDE_UM <= x <= x1 + INSIDE_UM:
            for y0, y1, landing in spans:
                if y0 - INSIDE_UM <= y <= y1 + INSIDE_UM:
                    return landing
    return None


def landing_currents(path, landings, sign):
    if not path.is_file():
        raise Unreadable(f"no current file {path}")
    index = landing_index(landings)
    currents = [0.0] * len(landings)
    held = [0] * len(landings)
    resistors = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:6]] != HEADER or len(header) != 7:
            raise Unreadable(f"{path} has no resistor current header")
        for fields in reader:
            try:
                if len(fields) != 7:
                    raise ValueError
                layers = (fields[0], fields[3])
                ends = ((float(fields[1]), float(fields[2])), (float(fields[4]), float(fields[5])))
                current = float(fields[6])
                if not all(layers) or not math.isfinite(current):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{reader.line_num}: unreadable line: {','.join(fields)}")
            if current < 0:
                raise Unreadable(f"{path}:{reader.line_num}: negative current {current}, the file is signed")
            resistors += 1
            if SUPPLY_LAYER not in layers:
                continue
            inside = [holder(index, *end) if layer == SUPPLY_LAYER else None for layer, end in zip(layers, ends)]
            for landing in inside:
                if landing is not None:
                    held[landing] += 1
            if inside[0] != inside[1]:
                for landing in inside:
                    if landing is not None:
                        currents[landing] += sign * current
    empty = [landings[number] for number, count in enumerate(held) if count == 0]
    if empty:
        first = empty[0]
        raise Unreadable(f"{len(empty)} landings hold no {SUPPLY_LAYER} node of {path}, the first at strap "
                         f"{first['strap']} stripe {first['stripe']} ({first['centre'][0]:.3f}, {first['centre'][1]:.3f}) um")
    return currents, resistors


def main(arguments):
    parser = argparse.ArgumentParser(prog="landing_currents.py",
                                     description="Current into the block at each supply landing of a net.")
    parser.add_argument("currents", metavar="CURRENTS", help="resistor current CSV of the net")
    parser.add_argument("net", metavar="NET", choices=sorted(NET_SIGNS))
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--landings", type=Path, help="landing table, flow/landings_<top>.tsv")
    where.add_argument("--points", type=Path, help="sign-off point list (TOML power.sources) in place of a landing table")
    parser.add_argument("--size", type=float, default=1.6, help="um of the square around each point of --points")
    parser.add_argument("--total-ma", type=float, help="the net's total current, its power over the supply")
    parser.add_argument("--out", type=Path, help="TSV of the landing currents")
    options = parser.parse_args(arguments)
    sign = NET_SIGNS[options.net]
    try:
        if options.landings:
            landings = read_landings(options.landings, options.net)
        else:
            landings = read_points(options.points, options.net, options.size)
        if not landings:
            raise Unreadable(f"no {options.net} landing in {options.landings or options.points}")
        currents, resistors = landing_currents(Path(options.currents), landings, sign)
    except Unreadable as error:
        print(f"landing currents: {error}", file=sys.stderr)
        return 1

    milliamps = [1000 * current for current in currents]
    total = sum(milliamps)
    if options.out:
        lines = ["net\tstrap\tstripe\tx_um\ty_um\tcurrent_ma"]
        for landing, current in zip(landings, milliamps):
            x, y = landing["centre"]
            lines.append(f"{options.net}\t{landing['strap']}\t{landing['stripe']}\t{x:.3f}\t{y:.3f}\t{current:.6f}")
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")

    # Largest and smallest by magnitude, so that they read alike on both nets.
    ordered = sorted(milliamps, key=abs)
    print(f"landing currents: {options.net} {len(landings)} landings over {resistors} resistors, "
          f"total {total:.3f} mA into the block, largest {ordered[-1]:.4f} mA, smallest {ordered[0]:.4f} mA, "
          f"mean {total / len(landings):.4f} mA")
    if options.total_ma is not None:
        expected = sign * abs(options.total_ma)
        error = (total - expected) / abs(expected) if expected else math.inf
        print(f"landing currents: {options.net} total {total:.3f} mA against {expected:.3f} mA "
              f"from the analysis' power, {100 * error:+.2f}%")
        if abs(error) > TOTAL_TOLERANCE:
            print(f"landing currents: {options.net} total is off by more than {100 * TOTAL_TOLERANCE:g}%", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
