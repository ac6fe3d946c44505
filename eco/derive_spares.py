import argparse
import re
import sys

# Spare masters by the kind of gate that a patch asks for
KINDS = {
    "INV": "INVx1_ASAP7_75t_L",
    "BUF": "BUFx2_ASAP7_75t_L",
    "NAND2": "NAND2xp5_ASAP7_75t_L",
    "NAND3": "NAND3x1_ASAP7_75t_L",
    "NOR2": "NOR2xp67_ASAP7_75t_L",
    "NOR3": "NOR3x1_ASAP7_75t_L",
    "AOI21": "AOI21xp5_ASAP7_75t_L",
    "OAI21": "OAI21xp5_ASAP7_75t_L",
    "XOR2": "XOR2xp5_ASAP7_75t_L",
}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
NET_START = re.compile(r"^\s*- (\S+)")
NET_PIN = re.compile(r"\( (\S+) (\S+) \)")


def def_unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instance places in um and, for each net, the instances on it."""
    places = {}
    nets = {}
    section = None
    units = 1000.0
    current = None
    routing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[def_unescape(name)] = (int(x) / units, int(y) / units, master)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    current = def_unescape(NET_START.match(line).group(1))
                    nets[current] = []
                    routing = False
                if current is not None and not routing:
                    head = line.split("+ ")[0]
                    routing = "+ " in line
                    nets[current].extend(def_unescape(instance) for instance, pin in NET_PIN.findall(head)
                                         if instance != "PIN")
                if line.rstrip().endswith(";"):
                    current = None
    return places, nets


def read_gates(path):
    gates = []
    rewires = []
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for row in rows[1:]:
        if row[0] == "rewire":
            rewires.append((row[1], dict(item.split("=", 1) for item in row[2].split())))
        else:
            near = row[3] if len(row) > 3 else ""
            gates.append((row[0], row[1], dict(item.split("=", 1) for item in row[2].split()), near))
    return gates, rewires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gates")
    parser.add_argument("def_file")
    parser.add_argument("spare_list")
    parser.add_argument("output")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    gates, rewires = read_gates(args.gates)
    places, nets = read_def(args.def_file)
    spares = []
    with open(args.spare_list) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            spares.append(row)

    # Instances that each new net reaches through the rewired pins
    reached = {}
    for instance, pins in rewires:
        if instance not in places:
            sys.exit(f"derive_spares: rewired instance {instance} is not in {args.def_file}")
        for pin, net in pins.items():
            reached.setdefault(net, []).append(instance)

    used = set()
    placed = {}
    rows = []
    for name, kind, pins, near in gates:
        master = KINDS[kind]
        points = []
        # A gate with an instance in its fourth column goes next to that instance, the weak driver of
        # its input, so that the driver's net grows least.
        if near:
            if near not in places:
                sys.exit(f"derive_spares: gate {name} is to go near {near}, which is not placed")
            points.append(places[near][:2])
        for pin, net in ([] if points else pins.items()):
            if net in nets:
                points.extend(places[instance][:2] for instance in nets[net] if instance in places)
            points.extend(places[instance][:2] for instance in reached.get(net, []))
            for other, (other_spare, other_pins) in placed.items():
                if net in other_pins.values():
                    points.append(other_spare)
        if not points:
            sys.exit(f"derive_spares: gate {name} joins no placed logic")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        best = None
        for spare in spares:
            if spare["master"] != master or spare["cell"] in used:
                continue
            distance = abs(float(spare["x_um"]) - x) + abs(float(spare["y_um"]) - y)
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            sys.exit(f"derive_spares: no free {master} for gate {name}")
        distance, spare = best
        used.add(spare["cell"])
        placed[name] = ((float(spare["x_um"]), float(spare["y_um"])), pins)
        rows.append((name, spare["cell"], master, spare["island"], x, y, distance, pins))

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by eco/derive_spares.py from {args.gates} and {args.source or args.def_file}\n")
        handle.write("gate\tinstance\tmaster\tisland\tlogic_x_um\tlogic_y_um\tdistance_um\tpin\tnet\n")
        for name, cell, master, island, x, y, distance, pins in rows:
            for pin, net in pins.items():
                handle.write(f"{name}\t{cell}\t{master}\t{island}\t{x:.2f}\t{y:.2f}\t{distance:.2f}\t{pin}\t{net}\n")
        for instance, pins in rewires:
            for pin, net in pins.items():
                handle.write(f"rewire\t{instance}\t{places[instance][2]}\t-\t-\t-\t-\t{pin}\t{net}\n")
    for name, cell, master, island, x, y, distance, pins in rows:
        print(f"derive_spares: {name} on {cell} (island {island}), {distance:.2f} um from its logic at ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
