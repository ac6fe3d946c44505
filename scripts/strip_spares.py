"""Copy a netlist with the spare cells of the spare list left out.

Usage: strip_spares.py SPARES_TSV NETLIST OUTPUT

The spares have every input tied low and every output open, so they drive nothing that the
equivalence proof compares. Their flops would show as registers with no partner in the RTL, so
the proof runs on this copy, and only the cells on the list are left out. A listed cell that is
not in the netlist stops the copy.
"""
import csv
import re
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)
WIRE = re.compile(r"\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*$", re.S)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        spares = {row["cell"] for row in csv.DictReader(handle, delimiter="\t")}
    if not spares:
        sys.exit(f"strip_spares: no spares in {sys.argv[1]}")
    with open(sys.argv[2]) as handle:
        statements = handle.read().split(";")

    kept = []
    removed = set()
    nets = set()
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(2).strip() in spares:
            removed.add(match.group(2).strip())
            nets.update(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", statement))
            continue
        kept.append(statement)

    missing = spares - removed
    if missing:
        sys.exit(f"strip_spares: {len(missing)} listed spares are not in {sys.argv[2]}, e.g. {sorted(missing)[:3]}")

    # Tie nets that only spares used go too, so the copy holds no undriven wire.
    used = dict.fromkeys(nets, 0)
    for token in re.finditer(r"\\\S+|[A-Za-z_][\w$]*", ";".join(kept)):
        if token.group(0) in used:
            used[token.group(0)] += 1
    result = []
    for statement in kept:
        match = WIRE.match(statement)
        if match and used.get(match.group(1).strip(), 0) == 1:
            continue
        result.append(statement)
    with open(sys.argv[3], "w") as handle:
        handle.write(";".join(result))
    print(f"strip_spares: {len(removed)} spare cells left out of {sys.argv[2]}")


if __name__ == "__main__":
    main()
