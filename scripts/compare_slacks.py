import pathlib
import sys

USAGE = "compare_slacks.py rc SLACK_DIR | margins SLACK_DIR MARGIN_TABLE"
CAPACITANCE_PCT = 5.0
SLACK_PS = 20.0
OPTIMISM_PS = 20.0


class Unreadable(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks in ps (None where the stage has none) and the header figures."""
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    slacks = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: {line}")
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number}: {line}")
        if fields[1] == "none":
            slacks[fields[0]] = None
            continue
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {line}")
    return slacks, figures


def read_reference(folder):
    slacks, figures = read_slacks(folder / "signoff.tsv")
    if not slacks or None in slacks.values():
        raise Unreadable(f"{folder / 'signoff.tsv'} has no slack for some endpoint")
    return slacks, figures


# The pre-route estimate of the routed design against its extraction, in total wire capacitance
# and in the slack of each endpoint.
def correlation(folder):
    reference, reference_figures = read_reference(folder)
    estimate, estimate_figures = read_slacks(folder / "estimate.tsv")
    if set(estimate) != set(reference):
        raise Unreadable("the estimate and sign-off list different endpoints")
    missing = [name for name, slack in estimate.items() if slack is None]
    if missing:
        raise Unreadable(f"the estimate has no slack at {missing[0]} and {len(missing) - 1} more")

    extracted = reference_figures.get("wire_capacitance_ff")
    estimated = estimate_figures.get("wire_capacitance_ff")
    if not extracted or estimated is None:
        raise Unreadable("a wire capacitance total is missing")
    capacitance_pct = 100.0 * (estimated - extracted) / extracted

    differences = {name: estimate[name] - slack for name, slack in reference.items()}
    worst = max(differences, key=lambda name: abs(differences[name]))
    outside = sum(abs(difference) > SLACK_PS for difference in differences.values())
    passed = abs(capacitance_pct) <= CAPACITANCE_PCT and outside == 0
    print(f"rc_correlation: {'PASS' if passed else 'FAIL'} wire capacitance {capacitance_pct:+.1f}% "
          f"(estimate {estimated / 1000:.1f} pF, extracted {extracted / 1000:.1f} pF, limit {CAPACITANCE_PCT:.0f}%), "
          f"slack {differences[worst]:+.1f} ps at worst over {len(reference)} endpoints, "
          f"{outside} beyond {SLACK_PS:.0f} ps (worst at {worst})")
    return passed


def read_margins(path):
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0][:2] != ["stage", "setup_ps"]:
        raise Unreadable(f"{path} does not start with 'stage setup_ps'")
    margins = {}
    for fields in lines[1:]:
        try:
            margins[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: {' '.join(fields)}")
    return margins


# Each stage's slack, net of its margin, may lie at most OPTIMISM_PS above the routed slack.
def stage_margins(folder, table):
    reference, _ = read_reference(folder)
    margins = read_margins(table)
    passed = True
    results = []
    worst_overall = None
    for stage, margin in margins.items():
        slacks, _ = read_slacks(folder / f"{stage}.tsv")
        if set(slacks) != set(reference):
            raise Unreadable(f"stage {stage} lists other endpoints than sign-off")
        missing = [name for name, slack in slacks.items() if slack is None]
        if missing:
            raise Unreadable(f"stage {stage} has no slack at {missing[0]} and {len(missing) - 1} more")
        optimism = {name: slacks[name] - margin - slack for name, slack in reference.items()}
        worst = max(optimism, key=optimism.get)
        over = sum(value > OPTIMISM_PS for value in optimism.values())
        if over:
            passed = False
        results.append(f"{stage} {optimism[worst]:+.1f} ({over} over)")
        if worst_overall is None or optimism[worst] > worst_overall[0]:
            worst_overall = (optimism[worst], stage, worst)
    value, stage, endpoint = worst_overall
    print(f"stage_margins: {'PASS' if passed else 'FAIL'} most optimistic {value:+.1f} ps at {stage} ({endpoint}), "
          f"limit {OPTIMISM_PS:.0f} ps over {len(reference)} endpoints; net of margin, by stage: {', '.join(results)}")
    return passed


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    key = {"rc": "rc_correlation", "margins": "stage_margins"}.get(mode)
    if key is None:
        sys.exit(USAGE)
    try:
        if mode == "rc":
            passed = correlation(pathlib.Path(sys.argv[2]))
        else:
            passed = stage_margins(pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]))
    except (Unreadable, IndexError, OSError) as error:
        print(f"{key}: FAIL cannot compare: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
