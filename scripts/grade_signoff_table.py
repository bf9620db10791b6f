#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

LEVELS = ("channel", "whirligig")
HEADER = ["stage", "release 1.3", "prediction", "1.1 groute", "placed", "groute", "failing", "TNS"]


def read_table(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no rows")
    return rows


# TRIAL 2
# The committed trial table is aligned in columns under its header line.
def trial_stages(path, level):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    lines = path.read_text().splitlines()
    try:
        start = lines.index(f"{level.upper()} STAGES") + 1
    except ValueError:
        sys.exit(f"{path}: no {level.upper()} STAGES section")
    header = lines[start]
    offsets = []
    for name in HEADER:
        found = header.find(name + "  ", offsets[-1] + 1 if offsets else 0)
        offsets.append(found)
        if found == -1:
            break
    if -1 in offsets:
        sys.exit(f"{path}: unexpected header in {level.upper()} STAGES")
    stages = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        cells = [line[offsets[i]:offsets[i + 1] if i + 1 < len(offsets) else None].strip() for i in range(len(offsets))]
        stages[cells[0]] = cells[HEADER.index("groute")]
    if not stages:
        sys.exit(f"{path}: {level.upper()} STAGES holds no rows")
    return stages


def trial_figures(path, level):
    lines = path.read_text().splitlines()
    try:
        start = lines.index(f"{level.upper()} FIGURES") + 2
    except ValueError:
        sys.exit(f"{path}: no {level.upper()} FIGURES section")
    figures = {}
    for line in lines[start:]:
        if not line.strip() or line.startswith(("threshold", "after", "at global")):
            break
        name = line[:24].strip()
        figures[name] = line[50:].strip()
    return figures


def sign_off(path):
    if not path.is_file():
        sys.exit(f"{path} is missing")
    report = json.loads(path.read_text())
    if "figures" not in report or "verdict" not in report:
        sys.exit(f"{path}: no figures or verdict")
    return report


def figure(report, name, scale=1.0, digits=1):
    if name not in report["figures"]:
        sys.exit(f"sign-off report of {report.get('name')}: no figure {name}")
    return f"{report['figures'][name] * scale:.{digits}f}"


def aligned(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]) - 1)]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + str(row[-1]) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="The 1.2 GHz grade at sign-off beside trial 2")
    parser.add_argument("--build", default="build")
    parser.add_argument("--trial", default="runs/grade_trial2.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = Path(args.build)
    trial = Path(args.trial)

    lines = [
        "The 1.2 GHz grade at 0.833 ns at sign-off, written by scripts/grade_signoff_table.py (make grade-signoff-table).",
        "Stages: worst setup slack in ps at SS in func with the flow's timer, trial 2 at global route (the",
        "committed trial table) and the final layout on the open extractor's parasitics. Sign-off: the",
        "sign-off command's figures from its whole run of each configuration.",
    ]
    for level in LEVELS:
        folder = build / f"{level}_1200"
        before = trial_stages(trial, level)
        rows = [["stage", "trial 2 groute", "final", "failing", "TNS", "worst path at the final layout"]]
        for row in read_table(folder / "stages_final.tsv"):
            rows.append([row["stage"], before.get(row["stage"], "-"), row["worst ps"], row["failing"], row["TNS ps"], row["worst path"]])
        lines += ["", f"{level.upper()} STAGES"] + aligned(rows)

        old = trial_figures(trial, level)
        rows = [["figure", "trial 2 groute", "final"]]
        for row in read_table(folder / "figures_final.tsv"):
            rows.append([row["figure"], old.get(row["figure"], "-"), row["value"]])
        lines += ["", f"{level.upper()} FIGURES"] + aligned(rows)

        report = sign_off(build / "signoff" / f"{level}_1200" / "report.json")
        rows = [["mode", "corner", "setup ps", "hold ps"]]
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                rows.append([mode, corner, figure(report, f"setup_slack_{mode}_{corner}_ns", 1000.0),
                             figure(report, f"hold_slack_{mode}_{corner}_ns", 1000.0)])
        lines += ["", f"{level.upper()} SIGN-OFF: {report['verdict']}"] + aligned(rows)
        lines += [
            f"power {figure(report, 'power_mw', digits=3)} mW (clock {figure(report, 'clock_power_mw', digits=3)}, "
            f"sequential {figure(report, 'sequential_power_mw', digits=3)}, combinational "
            f"{figure(report, 'combinational_power_mw', digits=3)}, macros {figure(report, 'macro_power_mw', digits=3)}, "
            f"leakage {figure(report, 'leakage_power_mw', digits=3)})",
            f"utilization {figure(report, 'utilisation_pct', digits=2)} %, static IR {figure(report, 'ir_drop_pct', digits=2)} %, "
            f"DRC {report['figures'].get('drc_violations', '-')}, router violations {report['figures'].get('router_violations', '-')}",
        ]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
