"""Capacitance per micron of each routing layer, from the extraction of a routed design.

Usage: layer_rc_fit.py LAYER_WIRE_TSV

Each layer's value is the extracted wire capacitance over the routed length of the signal nets
that run at least MIN_SHARE of their wire on that layer and are at least MIN_LENGTH_UM long. Such a
net carries its vias and pin access too, so the value is per micron of a typical routed net.
"""
import csv
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_SHARE = 0.9
MIN_LENGTH_UM = 5.0
MIN_NETS = 50


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = [row for row in reader if row["clock"] == "0"]
    if not rows:
        sys.exit(f"layer_rc_fit: no signal nets in {sys.argv[1]}")
    wire_layers = [name for name in rows[0] if name.startswith("M")]
    print("layer\tcapacitance_ff_per_um\tnets\tlength_um")
    for layer in LAYERS:
        capacitance = 0.0
        length = 0.0
        nets = 0
        for row in rows:
            total = sum(float(row[name]) for name in wire_layers)
            if total < MIN_LENGTH_UM or float(row[layer]) < MIN_SHARE * total:
                continue
            capacitance += float(row["extracted_ff"])
            length += total
            nets += 1
        if nets < MIN_NETS:
            sys.exit(f"layer_rc_fit: only {nets} nets run mostly on {layer}")
        print(f"{layer}\t{capacitance / length:.4f}\t{nets}\t{length:.0f}")


if __name__ == "__main__":
    main()
