import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_blocks(lines):
    """The NETS section's lines before it, its blocks by net name in order, and the lines after it."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match and current is None:
            current = match.group(1)
            order.append(current)
            blocks[current] = []
        if current is None:
            sys.exit(f"splice_def: line outside a net: {line.rstrip()}")
        blocks[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines[:start], order, blocks, lines[end:]


def via_layers(lef_path):
    """The layers of each via that the technology LEF defines."""
    layers = {}
    current = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            current = words[1]
            layers[current] = []
        elif current and words[:1] == ["LAYER"]:
            layers[current].append(words[1])
        elif current and words[:1] == ["END"]:
            current = None
    return layers


def wire_layers(block, vias):
    """Routing and cut layers that a net's wires occupy."""
    found = set()
    for line in block:
        words = line.replace("(", " ").replace(")", " ").split()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                found.add(words[index + 1])
            elif word in vias:
                found.update(vias[word])
    return found


def layer_order(name):
    return (int(name[1:]) if name[1:].isdigit() else 99, name[0] == "V")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("routed_def")
    parser.add_argument("changed_nets")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--layers", help="file for the mask layers that the changed nets' wires touch")
    args = parser.parse_args()
    vias = via_layers(args.lef)

    changed = [name for name in open(args.changed_nets).read().split() if name]
    head, order, blocks, tail = net_blocks(open(args.start_def).readlines())
    routed_head, routed_order, routed_blocks, routed_tail = net_blocks(open(args.routed_def).readlines())

    # The scratch session holds every other net as special wiring, so only the changed nets may
    # carry regular wires there, and each of them must come back.
    wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in changed}
    missing = [name for name in wanted if name not in routed_blocks]
    wired = [name for name in routed_order if name not in wanted
             and any("+ ROUTED" in line or "NEW " in line for line in routed_blocks[name])]
    if missing or wired:
        sys.exit(f"splice_def: changed nets missing {missing[:5]}, other nets with regular wires {wired[:5]}")

    # MASK LAYERS
    # A layer is touched when a changed net has wires on it before or after the change.
    touched = {}
    for name in wanted:
        before = wire_layers(blocks.get(name, []), vias)
        after = wire_layers(routed_blocks[name], vias)
        for layer in before | after:
            touched.setdefault(layer, []).append(name)
    layers = sorted(touched, key=layer_order)
    print(f"splice_def: mask layers touched: {' '.join(layers)}")
    if args.layers:
        with open(args.layers, "w") as handle:
            handle.write("layer\tnets\n")
            for layer in layers:
                handle.write(f"{layer}\t{' '.join(sorted(touched[layer]))}\n")

    replaced = 0
    for name in [name for name in routed_order if name in wanted]:
        if name in blocks:
            replaced += 1
        else:
            order.append(name)
        blocks[name] = routed_blocks[name]
    added = len(wanted) - replaced

    section = [f"NETS {len(order)} ;\n"]
    for name in order:
        section.extend(blocks[name])
    with open(args.output, "w") as handle:
        handle.writelines(head + section + tail)
    print(f"splice_def: {replaced} nets replaced and {added} added from {args.routed_def}, "
          f"{len(order) - replaced - added} nets as in {args.start_def}")


if __name__ == "__main__":
    main()
