"""Point-by-point comparison of two rc_trace.tcl logs of the same endpoints.

Usage: rc_trace.py ESTIMATE_LOG EXTRACTED_LOG
"""
import re
import sys

POINT = re.compile(r"^\s*(?P<numbers>[-\d. ]+?)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
NET = re.compile(r"^trace net (\S+) driver (\S+) wire_ff (\S+) pin_ff (\S+)")
CEFF = re.compile(r"^Pi model C2=(\S+) Rpi=(\S+) C1=(\S+), Ceff=(\S+)")


class Unreadable(Exception):
    pass


def read_log(path):
    """Per endpoint: the path's points in order (section, pin, cap, slew, delay), the nets, and
    each driver arc's effective capacitance."""
    traces = {}
    current = None
    section = None
    arc = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("trace endpoint "):
                current = {"points": [], "nets": {}, "ceff": {}, "slack": None}
                traces[line.split(" ", 2)[2]] = current
                section = "launch"
                continue
            if current is None:
                continue
            if "data arrival time" in line and section != "capture":
                section = "capture"
                continue
            if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                current["slack"] = float(line.split()[0])
                continue
            match = NET.match(line)
            if match:
                current["nets"][match.group(2)] = (match.group(1), float(match.group(3)), float(match.group(4)))
                continue
            if line.startswith("trace dcalc "):
                arc = line.split()[-1]
                continue
            match = CEFF.match(line)
            if match and arc and arc not in current["ceff"]:
                current["ceff"][arc] = tuple(float(value) for value in match.groups())
                continue
            match = POINT.match(line)
            if match:
                numbers = [float(value) for value in match.group("numbers").split()]
                if len(numbers) == 5:
                    cap, slew, delay = numbers[1], numbers[2], numbers[3]
                elif len(numbers) == 4:
                    cap, slew, delay = numbers[0], numbers[1], numbers[2]
                elif len(numbers) == 3:
                    cap, slew, delay = None, numbers[0], numbers[1]
                elif len(numbers) == 1:
                    continue
                else:
                    raise Unreadable(f"{path}: {line}")
                pin = match.group("pin")
                if section == "launch" and current["points"] and pin.endswith("/CLK"):
                    pass
                current["points"].append((section, pin, cap, slew, delay))
    if not traces:
        raise Unreadable(f"{path}: no trace")
    return traces


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        estimate = read_log(sys.argv[1])
        extracted = read_log(sys.argv[2])
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"rc_trace: {error}")
    for endpoint, reference in extracted.items():
        trial = estimate.get(endpoint)
        if trial is None or [p[1] for p in trial["points"]] != [p[1] for p in reference["points"]]:
            print(f"endpoint {endpoint}: the two views take different paths")
            continue
        print(f"endpoint {endpoint}")
        print(f"  slack estimate {trial['slack']:.2f} ps, extracted {reference['slack']:.2f} ps, "
              f"difference {trial['slack'] - reference['slack']:+.2f} ps")
        sums = {}
        rows = []
        for index, (ours, theirs) in enumerate(zip(trial["points"], reference["points"])):
            section, pin, _, slew, delay = ours
            _, _, _, ref_slew, ref_delay = theirs
            kind = "cell" if ours[2] is not None else "wire"
            key = (section, kind)
            sums[key] = sums.get(key, 0.0) + delay - ref_delay
            net = trial["nets"].get(pin)
            ref_net = reference["nets"].get(pin)
            ceff = trial["ceff"].get(pin)
            ref_ceff = reference["ceff"].get(pin)
            row = f"  {section:7s} {kind:4s} {pin[-48:]:48s} slew {slew:7.2f} {ref_slew:7.2f} {slew - ref_slew:+6.2f}" \
                  f"  delay {delay:7.2f} {ref_delay:7.2f} {delay - ref_delay:+6.2f}"
            if net and ref_net:
                row += f"  wire {net[1]:6.3f} {ref_net[1]:6.3f}  pins {net[2]:6.3f} {ref_net[2]:6.3f}"
            if ceff and ref_ceff:
                row += f"  ceff {ceff[3]:6.3f} {ref_ceff[3]:6.3f} rpi {ceff[1]:5.3f} {ref_ceff[1]:5.3f}"
            rows.append(row)
        print("  columns: estimate, extracted, difference")
        print("\n".join(rows))
        for (section, kind), value in sorted(sums.items()):
            print(f"  sum {section} {kind} delay {value:+.2f} ps")


if __name__ == "__main__":
    main()
