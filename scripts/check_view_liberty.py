import argparse
import os
import re
import shlex
import subprocess
import sys

# The level's cell name, as the flow's make variable TOP gives it
TOP = os.environ.get("FLOW_TOP", "color_corrector")
from pathlib import Path

CORNERS = ("ss", "tt", "ff")

# A Liberty view keeps its values to 0.01 ps and interpolates linearly between the slew and load
# points of its tables, which cost 1.1 ps at most on route-6. 2 ps leaves room for that and stays
# at a quarter of the 8 ps hold uncertainty.
TOLERANCE_PS = 2.0

# rst_n is bounded by a maximum delay that ignores clock latency. A model arc holds the latency of
# the tree inside it, so the top reads this path about one insertion delay too loose.
LEFT_OUT = {"rst_n": "its maximum delay ignores clock latency, which the model's arc counts"}


def interface(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("vid_in", "vid_out", "ring_in", "ring_out", "scan_in", "scan_out"):
        if name.startswith(prefix):
            return prefix
    return name


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: unparsed line '{line}'")
        port, direction, delay, slack = fields
        slacks[(port, delay)] = (direction, None if slack == "none" else float(slack))
    return slacks


def run_session(run, side, corner, views, out_dir, library):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_OUT=str(out_dir),
                       CHECK_SPEF=str(views / f"{TOP}_{corner}.spef"),
                       CHECK_LEF=str(views / f"{TOP}.lef"), CHECK_LIB=str(library))
    log = out_dir / f"{side}_{corner}.log"
    with log.open("w") as handle:
        status = subprocess.run(shlex.split(run) + ["scripts/check_view_liberty.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    table = out_dir / f"{side}_{corner}.tsv"
    if status != 0 or not table.exists():
        raise RuntimeError(f"{side} session at {corner.upper()} failed, exit {status} ({log})")
    return read_slacks(table)


def main():
    parser = argparse.ArgumentParser(description="Port slacks through the Liberty views against flat timing")
    parser.add_argument("run", help="command that starts a layout session on a script")
    parser.add_argument("views", type=Path, help="folder with the LEF, Liberty and SPEF views")
    parser.add_argument("out", type=Path, help="folder for the sessions' logs and tables")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty view to check in place of the folder's own")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    libraries = {corner: args.views / f"{TOP}_{corner}.lib" for corner in CORNERS}
    for item in args.lib:
        corner, _, path = item.partition("=")
        libraries[corner] = Path(path)

    compared = 0
    misses = []
    largest = (0.0, "")
    left_out = {}
    for corner in CORNERS:
        try:
            flat = run_session(args.run, "flat", corner, args.views, args.out, libraries[corner])
            model = run_session(args.run, "model", corner, args.views, args.out, libraries[corner])
        except (RuntimeError, ValueError) as error:
            print(f"view_liberty: FAIL {error}")
            return 1
        for key in sorted(set(flat) | set(model)):
            port, delay = key
            label = f"{port} {delay} at {corner.upper()}"
            if key not in flat or key not in model:
                misses.append(f"{label} only in the {'flat design' if key in flat else 'model'}")
                continue
            flat_slack, model_slack = flat[key][1], model[key][1]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                misses.append(f"{label} timed only {'flat' if model_slack is None else 'in the model'}")
                continue
            difference = model_slack - flat_slack
            if port in LEFT_OUT:
                left_out.setdefault(port, []).append(f"{difference:+.1f} ps {delay} at {corner.upper()}")
                continue
            compared += 1
            if abs(difference) > abs(largest[0]):
                largest = (difference, label)
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{label}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps")

        print(f"{corner.upper()}: worst flat slacks by interface, with the model's")
        groups = {}
        for (port, delay), (direction, slack) in flat.items():
            if slack is not None and port not in LEFT_OUT:
                groups.setdefault((interface(port), delay), []).append((slack, port))
        for (name, delay), ports in sorted(groups.items()):
            worst = ", ".join(f"{port} {slack:.1f}/{model[(port, delay)][1]:.1f}"
                              for slack, port in sorted(ports)[:3] if model.get((port, delay), (0, None))[1] is not None)
            print(f"  {name} {delay}: {worst}")

    for port, differences in left_out.items():
        print(f"left out: {port}, {LEFT_OUT[port]} (model minus flat: {', '.join(differences)})")
    for miss in misses:
        print(f"miss: {miss}")
    corners = ", ".join(corner.upper() for corner in CORNERS)
    note = "; left out: " + ", ".join(f"{port} ({reason})" for port, reason in LEFT_OUT.items() if port in left_out)
    if misses or compared == 0:
        print(f"view_liberty: FAIL {len(misses)} of {compared + len(misses)} port slacks at {corners} differ from flat "
              f"timing by more than {TOLERANCE_PS:.0f} ps or are missing, first: {misses[0] if misses else 'none compared'}"
              f"{note}")
        return 1
    print(f"view_liberty: PASS {compared} port slacks at {corners} within {TOLERANCE_PS:.0f} ps of flat timing, "
          f"largest {largest[0]:+.2f} ps ({largest[1]}){note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
