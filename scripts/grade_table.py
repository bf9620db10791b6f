#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# PLAN
# Worst setup slack at SS in func ending in each stage at 0.941 ns in release 1.3's sign-off runs
# (spare delay table of run 14, SRAM timing of run 13, own flat timing of release 1.2), and the
# plan's prediction at 0.833 ns: 108 ps less, except the transmit window, a skew check on one
# edge that does not move with the period.
RELEASE_13 = {
    "channel": {
        "SEC-DED encoders": 97.7,
        "transmit steering": 225.8,
        "transmit window": 4.5,
        "receive unshift": 167.7,
        "syndrome and correction": 148.0,
        "receive events": 124.0,
    },
    "whirligig": {
        "counter engines": 31.6,
        "log writers": 203.6,
        "repair queue": 61.9,
        "control registers": 133.0,
        "register bridge and AHB slave": 319.4,
        "SRAM pins": 131.5,
        "host inputs": 196.4,
    },
}
PERIOD_INDEPENDENT = {"transmit window"}
PERIOD_STEP = 108.0


def read_table(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


def read_figures(path):
    return {row["figure"]: row["value"] for row in read_table(path)}


def last_match(path, pattern, what):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    found = re.findall(pattern, path.read_text(), re.M)
    if not found:
        sys.exit(f"{path}: no {what}")
    return found[-1]


def overflow(log):
    # The last congestion table of the global route step, whose Total row ends with the overflow.
    text = log.read_text() if log.is_file() else ""
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        sys.exit(f"{log}: no congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", tables[-1], re.M)
    if not total:
        sys.exit(f"{log}: the congestion report has no Total row")
    return int(total.group(3))


def stage_section(level, build, reference):
    placed = {row["stage"]: row for row in read_table(build / f"{level}_1200" / "stages_placed.tsv")}
    routed = read_table(build / f"{level}_1200" / "stages_groute.tsv")
    old = {row["stage"]: row for row in read_table(reference / level / "stages_groute.tsv")}
    plan = RELEASE_13[level]
    lines = []
    header = ["stage", "release 1.3", "prediction", "1.1 groute", "placed", "groute", "failing", "TNS", "worst path at global route"]
    rows = [header]
    for row in routed:
        name = row["stage"]
        if name not in placed:
            sys.exit(f"stage {name} is missing at placement")
        signed = plan.get(name)
        if signed is None:
            prediction = "-"
        elif name in PERIOD_INDEPENDENT:
            prediction = f"{signed:.1f}"
        else:
            prediction = f"{signed - PERIOD_STEP:.1f}"
        rows.append([
            name,
            "-" if signed is None else f"{signed:.1f}",
            prediction,
            old[name]["worst ps"] if name in old else "-",
            placed[name]["worst ps"],
            row["worst ps"],
            row["failing"],
            row["TNS ps"],
            row["worst path"],
        ])
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(header) - 1)]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    return lines


def figure_section(level, build, reference):
    folder = build / f"{level}_1200"
    figures = read_figures(folder / "figures_groute.tsv")
    old = read_figures(reference / level / "stages_figures.tsv")
    lines = [f"{'figure':<24}{'release 1.1 groute':<26}grade groute"]
    for name in figures:
        lines.append(f"{name:<24}{old.get(name, '-'):<26}{figures[name]}")
    summary = (folder / "groute_summary.rpt").read_text().strip().splitlines()
    tree = (folder / "tree_summary.rpt").read_text().strip().splitlines()
    padding = [last_match(log, r"^shift hold padding: (\d+) cells kept", "padding count") + " cells"
               for log in (build / level / "shift_hold.log", folder / "shift_hold.log")]
    routes = [str(overflow(log)) for log in (build / level / "groute.log", folder / "groute.log")]
    lines.append(f"{'shift hold padding':<24}{padding[0]:<26}{padding[1]}")
    lines.append(f"{'global route overflow':<24}{routes[0]:<26}{routes[1]}")
    threshold = folder / "threshold.log"
    if threshold.is_file():
        for line in re.findall(r"^threshold .*$", threshold.read_text(), re.M):
            lines.append(line)
    lines.append("after the clock tree: " + "; ".join(tree))
    lines.append("at global route: " + "; ".join(summary))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Stage table of one trial of the 1.2 GHz grade")
    parser.add_argument("--trial", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    reference = build / "grade_reference"

    lines = [
        f"Trial {args.trial} of the 1.2 GHz grade at 0.833 ns, written by scripts/grade_table.py (make grade-table).",
        "Worst setup slack in ps at SS in func, OCV derates, uncertainty, scan flops and clock gates in;",
        "placement on a trial tree, global route with its estimates, the channel after its matched delay.",
        "release 1.3: sign-off at 0.941 ns; prediction: release 1.3 less 108 ps; 1.1 groute: release 1.1's",
        "global-route databases at 0.941 ns read by the same script.",
    ]
    for level in ("channel", "whirligig"):
        lines += ["", f"{level.upper()} STAGES"] + stage_section(level, build, reference)
        lines += ["", f"{level.upper()} FIGURES"] + figure_section(level, build, reference)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
