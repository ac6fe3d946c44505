import pathlib
import statistics
import sys

USAGE = "gate_trace.py TRACE_DIR MARGIN_TABLE [ENDPOINT ...]"
STAGES = ["synth", "floorplan", "place", "cts", "grt", "route"]
OPTIMISM_PS = 20.0


def read_paths(path):
    """Rows by endpoint and the header figures of one view's paths file."""
    if not path.is_file():
        sys.exit(f"gate trace: no file {path}")
    rows = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) == 2 and words[0].endswith("_ps") and words[1] != "none":
                figures[words[0]] = float(words[1])
            continue
        fields = line.split("\t")
        if len(fields) != 9 or "none" in fields:
            sys.exit(f"gate trace: {path}:{number}: {line}")
        kind, name, clock, slack, start, start_arrival, end_arrival, required, early = fields
        rows[name] = {
            "kind": kind,
            "clock": clock,
            "slack": float(slack),
            "start": start,
            "data": float(end_arrival) - float(start_arrival),
            "launch_to_required": float(required) - float(start_arrival),
            "early": None if early == "-" else float(early),
        }
    return rows, figures


def read_margins(path):
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    return {fields[0]: float(fields[1]) for fields in lines[1:]}


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def spread(values):
    return (f"median {statistics.median(values):+.1f}, p10 {quantile(values, 0.1):+.1f}, "
            f"p90 {quantile(values, 0.9):+.1f}")


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    folder = pathlib.Path(sys.argv[1])
    margins = read_margins(pathlib.Path(sys.argv[2]))
    signoff, figures = read_paths(folder / "paths_signoff.tsv")
    mean_arrival = figures["mean_register_arrival_ps"]

    # Gates of clk only: the ring_clk gates have thousands of ps to spare.
    gates = {name: row for name, row in signoff.items() if row["kind"] == "gate" and row["clock"] == "clk"}
    checked = {name: row for name, row in signoff.items() if row["kind"] == "check"}
    leads = [mean_arrival - row["early"] for row in gates.values()]
    print(f"sign-off: {len(gates)} clk gates, mean register arrival {mean_arrival:.1f} ps, "
          f"lead of the gates mean {statistics.mean(leads):.1f} ps, {spread(leads)}")

    # OPTIMISM BY STAGE
    # A stage's slack net of its margin, less the sign-off slack, as the stage margin check takes it.
    for stage in STAGES:
        if not (folder / f"paths_{stage}.tsv").is_file():
            print(f"{stage}: not traced, no paths_{stage}.tsv")
            continue
        view, _ = read_paths(folder / f"paths_{stage}.tsv")
        for label, group in (("clk gates", gates), ("registers of the check", checked)):
            if not group:
                continue
            optimism = [view[name]["slack"] - margins[stage] - row["slack"] for name, row in group.items()]
            over = sum(value > OPTIMISM_PS for value in optimism)
            print(f"{stage} {label}: {over} of {len(group)} over {OPTIMISM_PS:.0f} ps, optimism {spread(optimism)}")

    # CLOCK AND DATA
    # Slack lost from the synthesis view to sign-off, split into the data path and the rest, which is
    # the clocks of launch and capture, the setup time and the pessimism credit.
    synth, _ = read_paths(folder / "paths_synth.tsv")
    for label, group in (("clk gates", gates), ("registers of the check", checked)):
        if not group:
            continue
        data = [row["data"] - synth[name]["data"] for name, row in group.items()]
        clock = [synth[name]["launch_to_required"] - row["launch_to_required"] for name, row in group.items()]
        print(f"synth to sign-off, {label}: data {spread(data)}; clock and setup {spread(clock)}")
    for name in sys.argv[3:]:
        if name not in signoff:
            sys.exit(f"gate trace: no endpoint {name}")
        row, ideal = signoff[name], synth[name]
        lead = "" if row["early"] is None else f", lead {mean_arrival - row['early']:.1f} ps"
        print(f"{name}: sign-off slack {row['slack']:.2f} ps from {row['start']}{lead}, loss from synthesis "
              f"{ideal['slack'] - row['slack']:.1f} ps, of it data {row['data'] - ideal['data']:.1f} and clock and "
              f"setup {ideal['launch_to_required'] - row['launch_to_required']:.1f}")


if __name__ == "__main__":
    main()
