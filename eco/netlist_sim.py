import gzip
import random
import re
import sys

# NETLIST AND CELL FUNCTIONS
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_GROUP = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?")


def read_liberty(paths):
    """Every cell's pins with their direction and function, and whether the cell holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\b", body) is not None
            pins = {}
            pin_starts = [(m.start(), m.group(1)) for m in PIN_GROUP.finditer(body)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = DIRECTION.search(pin_body)
                function = FUNCTION.search(pin_body)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and the module's input ports."""
    text = open(path).read()
    module_end = text.index(";")
    body = text[module_end + 1:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        width = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances.append((master, name.rstrip(), connections))
    return instances, inputs


# SIMULATION
class Simulator:
    """Bit-parallel simulation of the combinational part of a flat netlist. State outputs and input ports are
    free variables, so each net's value over WIDTH random vectors is its signature."""

    def __init__(self, netlist, liberty_paths, width=4096, seed=1):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.cells = read_liberty(liberty_paths)
        self.instances, self.inputs = read_netlist(netlist)
        self.driver = {}
        self.loads = {}
        self.functions = {}
        self.free = set(self.inputs)
        for index, (master, name, pins) in enumerate(self.instances):
            sequential, lib_pins = self.cells.get(master, (True, {}))
            for pin, net in pins.items():
                direction = lib_pins.get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (index, pin)
                    if sequential or lib_pins[pin][1] is None:
                        self.free.add(net)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.values = {}

    def assign(self, net, value):
        self.values[net] = value & self.mask

    def randomize_free(self, fixed=()):
        for net in sorted(self.free):
            if net not in fixed:
                self.values[net] = self.random.getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            index, pin = self.driver[current]
            master, name, pins = self.instances[index]
            lib_pins = self.cells[master][1]
            needed = [net for other, net in pins.items() if lib_pins.get(other, ("input",))[0] != "output"
                      and net not in self.values]
            if needed:
                stack.extend(needed)
                continue
            function = lib_pins[pin][1]
            inputs = {other: self.values[net] for other, net in pins.items()
                      if lib_pins.get(other, ("input",))[0] != "output"}
            if function.strip() in ("0", "1"):
                result = self.mask if function.strip() == "1" else 0
            else:
                result = eval(python_expression(function), {}, {"v": inputs})
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]

    def signatures(self, nets):
        return {net: self.value(net) for net in nets}


if __name__ == "__main__":
    sys.exit("netlist_sim is a module for the ECO scripts")
