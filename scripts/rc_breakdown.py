"""Where the global-route estimate and the extraction differ in wire capacitance, by net class, by
layer and by the density of the wires around each net, for one or more routed layouts.

Usage: rc_breakdown.py RC_TCL LABEL=FOLDER [LABEL=FOLDER ...]

RC_TCL is the technology setup's rc.tcl, whose layer values price the routed length. Each FOLDER
holds rc_breakdown.tsv and rc_segments.tsv of scripts/rc_breakdown.tcl and the sign-off SPEF.
"""
import collections
import csv
import pathlib
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_CLASSES = [(0, 5), (5, 20), (20, 50), (50, 150), (150, 1e9)]
DENSITY_CLASSES = [(0, 4), (4, 8), (8, 12), (12, 1e9)]
MIN_SHARE = 0.9
MIN_LENGTH_UM = 5.0
TILE_UM = 2.0
MIN_DENSITY_LENGTH_UM = 2.0


class Unreadable(Exception):
    pass


def read_layer_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise Unreadable(f"{path} sets no capacitance for {', '.join(missing)}")
    return values


def read_nets(folder):
    nets = {}
    with open(folder / "rc_breakdown.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            net = {
                "kind": row["kind"],
                "estimate": float(row["estimate_ff"]),
                "extracted": float(row["extracted_ff"]),
                "macro": float(row["macro_um"]),
                "congested": row["congested"] == "1",
                "vias": int(row["vias"]),
                "routed": {layer: float(row["routed_" + layer]) for layer in LAYERS},
                "global": {layer: float(row["global_" + layer]) for layer in LAYERS},
                "ground": 0.0,
                "coupling": 0.0,
                "density": None,
            }
            net["length"] = sum(net["routed"].values())
            nets[row["net"]] = net
    if not nets:
        raise Unreadable(f"no nets in {folder / 'rc_breakdown.tsv'}")
    return nets


# The SPEF lists each net's capacitance to ground and its couplings to other nets, in pF.
def read_spef(path, nets):
    names = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                if section == "map" and re.match(r"\*\d+ ", line):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                section = {"*NAME_MAP": "map", "*CAP": "cap"}.get(line.split()[0])
                if line.startswith("*D_NET"):
                    key = line.split()[1]
                    net = nets.get(names.get(key, key))
                continue
            if section != "cap" or net is None or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 3:
                net["ground"] += 1000 * float(fields[2])
            elif len(fields) == 4:
                net["coupling"] += 1000 * float(fields[3])
            else:
                raise Unreadable(f"{path}: {line.strip()}")


# Each net's wire density around it: the wire of other nets on the layers just below and above,
# in um per um2 of the tiles that the net crosses, weighted by its length in each tile.
def read_density(path, nets):
    pieces = collections.defaultdict(list)
    tiles = collections.defaultdict(float)
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["#", "dbu_per_micron"]:
            raise Unreadable(f"{path} does not start with its database unit")
        tile = int(float(header[2]) * TILE_UM)
        for line in handle:
            name, layer, x0, y0, x1, y1 = line.split("\t")
            level = int(layer[1:])
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            vertical = x0 == x1
            low, high = sorted((y0, y1) if vertical else (x0, x1))
            fixed = (x0 if vertical else y0) // tile
            for index in range(low // tile, high // tile + 1):
                length = min(high, (index + 1) * tile) - max(low, index * tile)
                if length <= 0:
                    continue
                key = (fixed, index) if vertical else (index, fixed)
                tiles[(level, *key)] += length
                pieces[name].append((level, key, length))
    for name, parts in pieces.items():
        net = nets.get(name)
        total = sum(length for _, _, length in parts)
        if net is None or total < MIN_DENSITY_LENGTH_UM * tile / TILE_UM:
            continue
        around = sum(length * (tiles[(level - 1, *key)] + tiles[(level + 1, *key)]) for level, key, length in parts)
        net["density"] = around / total / (tile * tile) * (tile / TILE_UM)


def class_row(label, nets, values, total):
    estimate = sum(net["estimate"] for net in nets)
    priced = sum(sum(values[layer] * net["routed"][layer] for layer in LAYERS) for net in nets)
    extracted = sum(net["extracted"] for net in nets)
    own = 100 * (estimate - extracted) / extracted if extracted else 0.0
    return (f"  {label:30s} {len(nets):7d} {estimate / 1000:7.1f} {priced / 1000:7.1f} {extracted / 1000:7.1f} "
            f"{own:+6.1f}% {100 * (estimate - extracted) / total:+6.2f} {100 * (estimate - priced) / total:+6.2f} "
            f"{100 * (priced - extracted) / total:+6.2f}")


# Estimate, routed length priced at the layer values, and extraction, in pF; the difference as a
# share of the class and of the layout's extracted total, then split into the global route against
# the routed length and the routed length against the extraction.
def classes(nets, values, total):
    lines = [f"  {'class':30s} {'nets':>7s} {'est':>7s} {'priced':>7s} {'ext':>7s} {'own':>7s} {'of all':>6s} "
             f"{'length':>6s} {'per um':>6s}"]
    signal = [net for net in nets if net["kind"] == "signal"]
    groups = [("all nets", nets)]
    groups += [(f"{kind} nets", [net for net in nets if net["kind"] == kind]) for kind in ("signal", "clock", "clock_rule")]
    for low, high in LENGTH_CLASSES:
        label = f"signal, {low:g} to {high:g} um" if high < 1e9 else f"signal, over {low:g} um"
        groups.append((label, [net for net in signal if low <= net["length"] < high]))
    groups.append(("signal, over the macros", [net for net in signal if net["macro"] > 0]))
    groups.append(("signal, in congested gcells", [net for net in signal if net["congested"]]))
    groups.append(("clock, over the macros", [net for net in nets if net["kind"] != "signal" and net["macro"] > 0]))
    lines += [class_row(label, group, values, total) for label, group in groups]
    return lines


# Routed and global-route length by layer, and each layer's extracted capacitance per um on the
# signal nets that run mostly on it, as scripts/layer_rc_fit.py measures it.
def layers(nets, values):
    signal = [net for net in nets if net["kind"] == "signal"]
    routed = {layer: sum(net["routed"][layer] for net in signal) for layer in LAYERS}
    planned = {layer: sum(net["global"][layer] for net in signal) for layer in LAYERS}
    routed_total = sum(routed.values())
    planned_total = sum(planned.values())
    lines = [f"  {'layer':5s} {'routed mm':>9s} {'share':>6s} {'global mm':>9s} {'share':>6s} "
             f"{'fit fF/um':>9s} {'nets':>6s} {'used':>6s}"]
    for layer in LAYERS[1:]:
        mostly = [net for net in signal
                  if net["length"] >= MIN_LENGTH_UM and net["routed"][layer] >= MIN_SHARE * net["length"]]
        length = sum(net["length"] for net in mostly)
        fit = f"{sum(net['extracted'] for net in mostly) / length:9.4f}" if mostly else f"{'-':>9s}"
        lines.append(f"  {layer:5s} {routed[layer] / 1000:9.1f} {100 * routed[layer] / routed_total:5.1f}% "
                     f"{planned[layer] / 1000:9.1f} {100 * planned[layer] / planned_total:5.1f}% {fit} {len(mostly):6d} "
                     f"{values[layer]:6.4f}")
    vias = sum(net["vias"] for net in signal)
    lines.append(f"  signal wire {routed_total / 1000:.1f} mm routed, {planned_total / 1000:.1f} mm in the global route "
                 f"(one gcell per wire added), {vias} vias, {vias / routed_total:.2f} per um")
    return lines


# Ground and coupling capacitance per routed um of the signal nets, by the wire density on the
# layers next to them.
def density(nets):
    signal = [net for net in nets if net["kind"] == "signal" and net["density"] is not None]
    wire = sum(net["length"] for net in signal)
    mean = sum(net["density"] * net["length"] for net in signal) / wire
    lines = [f"  signal nets of {MIN_DENSITY_LENGTH_UM:g} um and more: {len(signal)}, mean density around them "
             f"{mean:.2f} um/um2",
             f"  {'density':10s} {'wire':>6s} {'ground':>7s} {'coupling':>8s} {'total':>7s}  (fF/um)"]
    for low, high in DENSITY_CLASSES:
        group = [net for net in signal if low <= net["density"] < high]
        length = sum(net["length"] for net in group)
        if not length:
            continue
        label = f"{low:g} to {high:g}" if high < 1e9 else f"over {low:g}"
        ground = sum(net["ground"] for net in group) / length
        coupling = sum(net["coupling"] for net in group) / length
        lines.append(f"  {label:10s} {100 * length / wire:5.0f}% {ground:7.4f} {coupling:8.4f} {ground + coupling:7.4f}")
    all_signal = [net for net in nets if net["kind"] == "signal"]
    length = sum(net["length"] for net in all_signal)
    lines.append(f"  all signal nets: ground {sum(net['ground'] for net in all_signal) / length:.4f}, coupling "
                 f"{sum(net['coupling'] for net in all_signal) / length:.4f} fF per routed um")
    return lines


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[2:]):
        sys.exit(__doc__)
    try:
        values = read_layer_values(sys.argv[1])
        for argument in sys.argv[2:]:
            label, folder = argument.split("=", 1)
            folder = pathlib.Path(folder)
            by_name = read_nets(folder)
            read_spef(folder / "signoff.spef", by_name)
            read_density(folder / "rc_segments.tsv", by_name)
            nets = list(by_name.values())
            total = sum(net["extracted"] for net in nets)
            spef_total = sum(net["ground"] + net["coupling"] for net in nets)
            if abs(spef_total - total) > 1e-3 * total:
                raise Unreadable(f"{folder}: the SPEF sums to {spef_total:.0f} fF against {total:.0f} fF timed")
            print(f"{label}: {folder}")
            print("\n".join(classes(nets, values, total)))
            print("\n".join(layers(nets, values)))
            print("\n".join(density(nets)))
            print()
    except (Unreadable, OSError, ValueError, KeyError) as error:
        sys.exit(f"rc_breakdown: {error}")


if __name__ == "__main__":
    main()
