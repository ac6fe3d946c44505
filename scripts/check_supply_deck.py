import argparse
import math
import re
import sys
from pathlib import Path

from landing_currents import NET_SIGNS, SUPPLY_LAYER, TOTAL_TOLERANCE, Unreadable, feed_points, read_landings

NET_VOLTS = {"VDD": 0.7, "VSS": 0.0}           # the drop stage runs at TT
UNITS_PER_UM = 1000                            # the block's database unit, in which the router names nodes
VOLTS_TOLERANCE = 1e-6
NODE = re.compile(r"Node_(\w+?)_(-?\d+)_(-?\d+)$")


def number(word):
    value = float(word.split("=", 1)[1] if "=" in word else word)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_deck(path):
    """Title, resistor count, current sources and voltage sources of a SPICE deck."""
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"no deck at {path}, or an empty one")
    resistors = 0
    currents = []
    voltages = []
    ended = False
    with open(path) as handle:
        title = handle.readline().strip()
        for line_number, line in enumerate(handle, 2):
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if ended:
                raise Unreadable(f"{path}:{line_number}: a card after .END: {line.strip()}")
            card = words[0][0].upper()
            try:
                if card == "R" and len(words) == 4:
                    if number(words[3]) <= 0:
                        raise ValueError
                    resistors += 1
                elif card in "IV" and len(words) in (4, 5):
                    if len(words) == 5 and words[3].upper() != "DC":
                        raise ValueError
                    (currents if card == "I" else voltages).append((words[1], words[2], number(words[-1])))
                elif card == ".":
                    ended = words[0].upper() == ".END"
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{line_number}: unreadable line: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path} has no .END card, so it may be cut short")
    return title, resistors, currents, voltages


def node_place(name):
    match = NODE.fullmatch(name)
    if not match:
        return None
    return match.group(1), int(match.group(2)) / UNITS_PER_UM, int(match.group(3)) / UNITS_PER_UM


def main(arguments):
    parser = argparse.ArgumentParser(prog="check_supply_deck.py",
                                     description="Presence and totals of a supply net's SPICE deck fed at its landings.")
    parser.add_argument("deck", metavar="DECK", type=Path)
    parser.add_argument("net", metavar="NET", choices=sorted(NET_VOLTS))
    parser.add_argument("--landings", type=Path, required=True, help="landing table, flow/landings_<top>.tsv")
    parser.add_argument("--total-ma", type=float, required=True, help="the net's total current, its power over the supply")
    options = parser.parse_args(arguments)
    net = options.net
    try:
        landings = read_landings(options.landings, net)
        if not landings:
            raise Unreadable(f"no {net} landing in {options.landings}")
        title, resistors, currents, voltages = read_deck(options.deck)
    except Unreadable as error:
        print(f"supply_deck: FAIL {error}")
        return 1

    problems = []
    if not re.search(rf"\b{net}\b", title):
        problems.append(f"the title line does not name {net}: '{title}'")
    if resistors == 0:
        problems.append("no resistor")

    # CURRENT SINKS
    # Each sink ties one node to ground, and the total counts the current that the net carries to
    # the cells, positive for either net.
    drawn = 0.0
    for positive, negative, value in currents:
        if negative == "0" and positive != "0":
            drawn += value
        elif positive == "0" and negative != "0":
            drawn -= value
        else:
            problems.append(f"current source between {positive} and {negative} has no single ground end")
    drawn_ma = 1000 * NET_SIGNS[net] * drawn
    if not currents:
        problems.append("no current sink")
    elif abs(drawn_ma - options.total_ma) > TOTAL_TOLERANCE * abs(options.total_ma):
        problems.append(f"the sinks draw {drawn_ma:.3f} mA, {options.total_ma:.3f} mA expected within "
                        f"{100 * TOTAL_TOLERANCE:g}%")

    # VOLTAGE SOURCES
    # The router holds every node of a feed point's square, so a point can have several sources.
    squares = []
    for landing in landings:
        x0, y0, x1, y1 = landing["box"]
        half = (x1 - x0) / 2 + 0.0005
        for y in feed_points(landing["box"], landing["points"]):
            squares.append(((x0 + x1) / 2 - half, y - half, (x0 + x1) / 2 + half, y + half))
    fed = [0] * len(squares)
    for positive, negative, value in voltages:
        place = node_place(positive)
        if negative != "0" or place is None or place[0] != SUPPLY_LAYER:
            problems.append(f"voltage source at {positive} and {negative} is not from an {SUPPLY_LAYER} node to ground")
            continue
        if abs(value - NET_VOLTS[net]) > VOLTS_TOLERANCE:
            problems.append(f"voltage source at {positive} is {value} V, {NET_VOLTS[net]} V expected")
        layer, x, y = place
        inside = [index for index, (sx0, sy0, sx1, sy1) in enumerate(squares) if sx0 <= x <= sx1 and sy0 <= y <= sy1]
        if not inside:
            problems.append(f"voltage source at {positive} lies at no landing point")
        for index in inside:
            fed[index] += 1
    unfed = fed.count(0)
    if unfed:
        first = squares[fed.index(0)]
        problems.append(f"{unfed} of {len(squares)} landing points have no voltage source, the first at "
                        f"({(first[0] + first[2]) / 2:.3f}, {(first[1] + first[3]) / 2:.3f}) um")

    if problems:
        for problem in problems[:20]:
            print(f"problem: {problem}")
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"supply_deck: FAIL {count} in the {net} deck {options.deck}, first: {problems[0]}")
        return 1
    print(f"supply_deck: PASS {net} deck {options.deck} titled '{title}': {resistors} resistors, {len(currents)} "
          f"sinks drawing {drawn_ma:.3f} mA against {options.total_ma:.3f} mA "
          f"({100 * (drawn_ma - options.total_ma) / options.total_ma:+.2f}%), {len(voltages)} voltage sources at "
          f"{NET_VOLTS[net]} V on all {len(squares)} points of {len(landings)} landings")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
