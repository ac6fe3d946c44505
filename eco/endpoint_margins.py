import argparse
import csv
import pathlib
import sys


def read_slacks(path):
    with open(path) as handle:
        return {row["endpoint"]: row["slack_ps"] for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir")
    parser.add_argument("margins")
    parser.add_argument("--logic", help="endpoints behind the new gates and rewired pins, listed apart")
    args = parser.parse_args()

    with open(args.margins) as handle:
        rows = {row["stage"]: row for row in csv.DictReader(handle, delimiter="\t")}
    margin = {"ss": float(rows["route"]["setup_ps"]), "ff": float(rows["route"]["hold_ps"])}
    logic = set(open(args.logic).read().split()) if args.logic else set()
    folder = pathlib.Path(args.timing_dir)

    failed = []
    for mode in ("func", "shift"):
        for corner, label in (("ss", "setup at SS"), ("ff", "hold at FF")):
            start = read_slacks(folder / f"start_{mode}_{corner}.tsv")
            changed = read_slacks(folder / f"changed_{mode}_{corner}.tsv")
            if set(start) != set(changed):
                sys.exit(f"eco margins: FAIL the endpoint lists of {mode} {corner} differ")
            timed = [name for name in changed if changed[name] != "untimed"]
            worst = min(timed, key=lambda name: float(changed[name]))
            below = [name for name in timed if float(changed[name]) < margin[corner]]
            print(f"eco margins: {mode} {label}, {len(timed)} of {len(changed)} endpoints timed, worst "
                  f"{float(changed[worst]):+.1f} ps at {worst} (was {start[worst]}), {len(below)} below "
                  f"{margin[corner]:.0f} ps")
            for name in sorted(logic):
                if name in changed:
                    print(f"  {mode} {corner} {name}: {start[name]} -> {changed[name]} ps")
            failed.extend(f"{mode} {corner} {name} {changed[name]} ps" for name in below)
    if failed:
        print(f"eco margins: FAIL {len(failed)} endpoints below the route and ECO margins: {', '.join(failed[:5])}")
        sys.exit(1)
    print(f"eco margins: PASS every endpoint meets {margin['ss']:.0f} ps of setup at SS and {margin['ff']:.0f} ps of hold at FF in both modes")


if __name__ == "__main__":
    main()
