"""Copy a netlist without the listed spare cells that are still unused.

Usage: strip_spares.py TECH_DIR SPARES_TSV NETLIST OUTPUT

A listed cell is still a spare while every input is on a tie net (driven by tie cells and
reaching no port) and every output is open (no net, or a net with no other pin and no port).
Such a cell drives nothing that the equivalence proof compares, while its flops would show as
registers with no partner in the RTL, so the proof runs on this copy. A listed cell that an ECO
has connected stays in and is proved with the functional logic. A tie cell is judged after the
other spares and goes while every pin on its net belongs to a spare that goes. Pin directions
come from the cell LEFs that TECH_DIR/libs.tcl names. A listed cell that is not in the netlist,
or has another master there, stops the copy.
"""
import csv
import re
import subprocess
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)
WIRE = re.compile(r"\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*$", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(.*)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")
TIE = re.compile(r"TIE(LO|HI)")


def fail(text):
    sys.exit(f"strip_spares: {text}")


def cell_lefs(tech_dir):
    script = f"source {{{tech_dir}/libs.tcl}}\nputs [join [concat $tech_cell_lefs [list $tech_macro_lef]] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.split():
        fail(f"no cell LEFs from {tech_dir}/libs.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def pin_directions(lefs):
    """Direction of every signal pin of every macro, as {master: {pin: INPUT|OUTPUT|INOUT}}."""
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    directions[macro][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del directions[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def net_key(name):
    """The port that a net name stands for, with a bus bit's index taken off."""
    return name if name.startswith("\\") else name.split("[")[0]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    tech_dir, spare_path, netlist, output = sys.argv[1:]
    with open(spare_path) as handle:
        listed = {row["cell"]: row["master"] for row in csv.DictReader(handle, delimiter="\t")}
    if not listed:
        fail(f"no spares in {spare_path}")
    directions = pin_directions(cell_lefs(tech_dir))
    with open(netlist) as handle:
        statements = handle.read().split(";")

    # CONNECTIONS
    ports = set()
    cells = {}
    pins_on = {}
    drivers = {}
    for statement in statements:
        port = PORT.match(statement)
        if port:
            ports.update(name.strip() for name in port.group(2).split(","))
            continue
        if re.match(r"\s*assign\b", statement):
            # A net that an assignment joins to another counts as reaching a port.
            for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement)[1:]:
                ports.add(net_key(token))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire"):
            continue
        master, name = match.group(1), match.group(2).strip()
        if master not in directions:
            fail(f"{name} is a {master}, which no cell LEF of {tech_dir} holds")
        pins = dict(PIN.findall(statement[match.end():]))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin not in directions[master]:
                fail(f"{name} connects {pin}, which {master} has no signal pin of that name")
            pins_on[net] = pins_on.get(net, 0) + 1
            if directions[master][pin] != "INPUT":
                drivers.setdefault(net, []).append(master)

    def tie_net(net):
        return bool(net) and net_key(net) not in ports and bool(drivers.get(net)) \
            and all(TIE.match(master) for master in drivers[net])

    def open_output(net):
        return not net or (net_key(net) not in ports and pins_on.get(net, 0) == 1)

    def unused(name):
        master, pins = cells[name]
        for pin, direction in directions[master].items():
            net = pins.get(pin, "")
            if direction == "INPUT" and not tie_net(net):
                return False
            if direction == "OUTPUT" and not open_output(net):
                return False
            if direction not in ("INPUT", "OUTPUT"):
                return False
        return True

    # SPARES STILL UNUSED
    missing = sorted(name for name in listed if name not in cells)
    if missing:
        fail(f"{len(missing)} listed spares are not in {netlist}, e.g. {missing[:3]}")
    changed = sorted(name for name in listed if cells[name][0] != listed[name])
    if changed:
        fail(f"{len(changed)} listed spares have another master in {netlist}, e.g. "
             + ", ".join(f"{name} is {cells[name][0]}" for name in changed[:3]))
    ties = [name for name in listed if TIE.match(listed[name])]
    spares = {name for name in listed if name not in ties and unused(name)}
    spare_pins = {}
    for name in spares:
        for net in cells[name][1].values():
            spare_pins[net] = spare_pins.get(net, 0) + 1
    for name in ties:
        nets = [net for net in cells[name][1].values() if net]
        if all(net_key(net) not in ports and pins_on[net] == 1 + spare_pins.get(net, 0) for net in nets):
            spares.add(name)

    # COPY
    kept = []
    nets = set()
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(2).strip() in spares:
            nets.update(net for net in cells[match.group(2).strip()][1].values() if net)
            continue
        kept.append(statement)

    # Nets that only the removed spares used go too, so the copy holds no undriven wire.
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
    with open(output, "w") as handle:
        handle.write(";".join(result))
    in_use = sorted(set(listed) - spares)
    print(f"strip_spares: {len(spares)} of {len(listed)} listed cells left out of {netlist}, "
          f"{len(in_use)} in use kept {in_use[:6]}")


if __name__ == "__main__":
    main()
