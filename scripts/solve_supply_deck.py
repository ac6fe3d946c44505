import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

USAGE = "solve_supply_deck.py DECK [--work FOLDER]"


class Unreadable(Exception):
    pass


def prepare(deck, circuit, raw):
    """Copy of the deck with its own analysis cards replaced by an operating point that ngspice writes out."""
    supply = set()
    with open(deck) as source, open(circuit, "w") as target:
        for line in source:
            if line.startswith("."):
                continue
            if line[:1] in "Vv":
                supply.add(float(line.split()[-1]))
            target.write(line)
        # KLU is chosen because ngspice's default sparse solver takes far longer on a grid this size.
        target.write(f".options klu\n.control\nop\nset filetype=ascii\nwrite {raw}\nquit\n.endc\n.end\n")
    if len(supply) != 1:
        raise Unreadable(f"{deck} has {len(supply)} source voltages, one expected")
    return supply.pop()


def read_raw(path):
    names = []
    values = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("Variables:"):
                    section = "names"
                continue
            if line.startswith("Values:"):
                section = "values"
                continue
            words = line.split()
            if not words:
                continue
            if section == "names":
                names.append((words[1], words[2]))
            else:
                values.append(float(words[-1]))
    if not names or len(names) != len(values):
        raise Unreadable(f"{path} holds {len(names)} names and {len(values)} values")
    return names, values


def main(arguments):
    parser = argparse.ArgumentParser(prog="solve_supply_deck.py", usage=USAGE)
    parser.add_argument("deck", type=Path)
    parser.add_argument("--work", type=Path, help="folder of the circuit and its solution, by default the deck's")
    options = parser.parse_args(arguments)
    work = options.work or options.deck.parent
    circuit = work / f"{options.deck.stem}.cir"
    raw = work / f"{options.deck.stem}.raw"
    try:
        if shutil.which("ngspice") is None:
            raise Unreadable("no ngspice on the path")
        if not options.deck.is_file():
            raise Unreadable(f"no deck {options.deck}")
        work.mkdir(parents=True, exist_ok=True)
        raw.unlink(missing_ok=True)
        supply = prepare(options.deck, circuit, raw.resolve())
        start = time.monotonic()
        run = subprocess.run(["ngspice", "-b", str(circuit)], capture_output=True, text=True)
        seconds = time.monotonic() - start
        (work / f"{options.deck.stem}.ngspice.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not raw.is_file():
            raise Unreadable(f"ngspice ended with {run.returncode} and no solution, log in {work}")
        names, values = read_raw(raw)
    except Unreadable as error:
        print(f"solve supply deck: {error}", file=sys.stderr)
        return 1

    nodes = [(value, name) for (name, kind), value in zip(names, values) if kind == "voltage"]
    fed = sum(value for (name, kind), value in zip(names, values) if kind == "current")
    worst, node = max(nodes, key=lambda pair: abs(pair[0] - supply))
    print(f"solve supply deck: {options.deck} in {seconds:.1f} s, {len(nodes)} nodes, worst {node} at {worst:.6f} V, "
          f"{1000 * abs(worst - supply):.3f} mV from the {supply:g} V supply, sources carry {abs(1000 * fed):.3f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
