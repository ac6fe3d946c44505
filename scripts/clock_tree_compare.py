import csv
import statistics
import sys


def read_tree(folder):
    with open(f"{folder}/tree_cells.tsv") as handle:
        cells = {row["cell"]: row for row in csv.DictReader(handle, delimiter="\t")}
    with open(f"{folder}/sinks.tsv") as handle:
        sinks = list(csv.DictReader(handle, delimiter="\t"))
    return cells, sinks


def chain(cells, name):
    path = []
    while name:
        path.append(name)
        name = cells[name]["parent"]
    return path[::-1]


def summary(cells, sinks):
    """Mean over the sinks of each level's cell and wire delay, counted from the root and from the sink."""
    levels = {}
    ends = {}
    leaf_wire = []
    for sink in sinks:
        path = chain(cells, sink["driver"])
        for index, name in enumerate(path):
            cell = cells[name]
            entry = levels.setdefault(index + 1, [0.0, 0.0])
            entry[0] += float(cell["cell_delay"])
            entry[1] += float(cell["wire_delay"])
            back = ends.setdefault(len(path) - index, [0.0, 0.0])
            back[0] += float(cell["cell_delay"])
            back[1] += float(cell["wire_delay"])
        leaf_wire.append(float(sink["arrival"]) - float(cells[path[-1]]["out_arrival"]))
    count = len(sinks)
    for table in (levels, ends):
        for key in table:
            table[key] = [value / count for value in table[key]]
    return levels, ends, statistics.mean(leaf_wire)


def leaves(cells, sinks):
    drivers = {}
    for sink in sinks:
        drivers.setdefault(sink["driver"], []).append(sink)
    loads = [len(group) for group in drivers.values()]
    delays = [float(cells[name]["cell_delay"]) for name in drivers]
    slews = [float(sink["slew"]) for sink in sinks]
    slvt = sum(1 for name in drivers if cells[name]["master"].endswith("_SL"))
    return {
        "cells driving sinks": len(drivers),
        "sinks a driver, mean": statistics.mean(loads),
        "drivers with 20 sinks or more": sum(1 for load in loads if load >= 20),
        "driver cell delay, mean ps": statistics.mean(delays),
        "drivers in SLVT": slvt,
        "sink slew, mean ps": statistics.mean(slews),
        "sink slew, max ps": max(slews),
    }


def main():
    if len(sys.argv) < 3 or not all("=" in argument for argument in sys.argv[1:]):
        sys.exit("usage: clock_tree_compare.py NAME=TRACE_DIR NAME=TRACE_DIR ...")
    names = []
    results = []
    for argument in sys.argv[1:]:
        name, folder = argument.split("=", 1)
        cells, sinks = read_tree(folder)
        names.append(name)
        results.append((cells, sinks, summary(cells, sinks), leaves(cells, sinks)))

    print("mean over the sinks, ps: cell / wire at each level from the root")
    depth = max(max(result[2][0]) for result in results)
    for level in range(1, depth + 1):
        parts = []
        for result in results:
            cell, wire = result[2][0].get(level, [0.0, 0.0])
            parts.append(f"{cell:6.1f} / {wire:5.1f}")
        print(f"  level {level}: " + "   ".join(f"{name} {part}" for name, part in zip(names, parts)))
    print("mean over the sinks, ps: cell / wire at each stage counted back from the sink (1 drives the sink)")
    for stage in range(1, depth + 1):
        parts = []
        for result in results:
            cell, wire = result[2][1].get(stage, [0.0, 0.0])
            parts.append(f"{cell:6.1f} / {wire:5.1f}")
        print(f"  stage {stage}: " + "   ".join(f"{name} {part}" for name, part in zip(names, parts)))
    print("  last wire: " + "   ".join(f"{name} {result[2][2]:5.1f}" for name, result in zip(names, results)))
    print("cells that drive sinks")
    for key in results[0][3]:
        print(f"  {key}: " + "   ".join(f"{name} {result[3][key]:.1f}" for name, result in zip(names, results)))


if __name__ == "__main__":
    main()
