import argparse
import sys

from netlist_sim import read_liberty, read_netlist


def endpoints(netlist, cells, nets):
    """Timing endpoints reached from the given nets through combinational cells: register, clock gate
    and macro input pins as INSTANCE/PIN, and output ports."""
    instances, inputs = read_netlist(netlist)
    loads = {}
    for master, name, pins in instances:
        sequential, lib_pins = cells.get(master, (True, {}))
        for pin, net in pins.items():
            if lib_pins.get(pin, ("input",))[0] != "output":
                loads.setdefault(net, []).append((master, name, pin, pins))
    found = set()
    seen = set()
    stack = [net for net in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads.get(net, []):
            sequential, lib_pins = cells.get(master, (True, {}))
            if sequential:
                found.add(f"{name.lstrip(chr(92)).rstrip()}/{pin}")
                continue
            for other, other_net in pins.items():
                if lib_pins.get(other, ("input",))[0] == "output":
                    stack.append(other_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed_nets")
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--new-only", action="store_true", help="only the nets that the change creates")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    nets = [name for name in open(args.changed_nets).read().split() if not name.startswith("spare_")]
    if args.new_only:
        nets = [name for name in nets if name.startswith("eco")]
    found = set()
    for netlist in args.netlist:
        found |= endpoints(netlist, cells, nets)
    if not found:
        sys.exit("fanout_endpoints: no endpoint reached from the changed nets")
    with open(args.output, "w") as handle:
        handle.write("\n".join(sorted(found)) + "\n")
    print(f"fanout_endpoints: {len(found)} endpoints reached from {len(nets)} changed nets in {len(args.netlist)} netlists")


if __name__ == "__main__":
    main()
