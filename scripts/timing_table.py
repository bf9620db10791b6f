#!/usr/bin/env python3
"""Worst setup and hold of two releases, at each level and flat, by mode and corner."""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
LOWER_PS = 2.0


def level_slacks(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        sys.exit(f"timing table: {report} is missing")
    items = {item["name"]: item["text"] for item in json.loads(report.read_text())["checks"]["slack"]["items"]}
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind, names in (("setup", ["setup", "output_setup"]), ("hold", ["hold", "output_hold"])):
                values = []
                for name in names:
                    text = items.get(f"{name}/{mode}/{corner}")
                    if text is None:
                        continue
                    match = re.match(r"(-?[0-9.e+-]+) ns", text)
                    if not match:
                        sys.exit(f"timing table: unreadable slack '{text}' in {report}")
                    values.append((1000 * float(match.group(1)), text.split(", ", 1)[-1]))
                if not values:
                    sys.exit(f"timing table: {report} has no {kind} slack in {mode} at {corner}")
                slacks[(mode, corner, kind)] = min(values)
    return slacks


def flat_slacks(folder):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            table = Path(folder) / f"{mode}_{corner}.tsv"
            if not table.is_file():
                sys.exit(f"timing table: {table} is missing")
            rows = [line.split("\t") for line in table.read_text().splitlines()]
            row = next((row for row in rows if row[2] == "every endpoint"), None)
            if row is None:
                sys.exit(f"timing table: {table} has no 'every endpoint' row")
            slacks[(mode, corner, "setup")] = (float(row[6]), "flat, every endpoint")
            slacks[(mode, corner, "hold")] = (float(row[7]), "flat, every endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=3, metavar=("CHANNEL_RUN", "TOP_RUN", "FLAT"), required=True)
    parser.add_argument("--after", nargs=3, metavar=("CHANNEL_RUN", "TOP_RUN", "FLAT"), required=True)
    arguments = parser.parse_args()

    readers = [("channel", level_slacks), ("top", level_slacks), ("flat", flat_slacks)]
    lower = 0
    print("level|mode|corner|check|before ps|after ps|change ps|worst path after")
    for index, (level, reader) in enumerate(readers):
        before = reader(arguments.before[index])
        after = reader(arguments.after[index])
        for mode in MODES:
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    old, _ = before[(mode, corner, kind)]
                    new, path = after[(mode, corner, kind)]
                    change = new - old
                    mark = ""
                    if change < -LOWER_PS:
                        mark = f" (more than {LOWER_PS:.0f} ps lower)"
                        lower += 1
                    print(f"{level}|{mode}|{corner}|{kind}|{old:.1f}|{new:.1f}|{change:+.1f}{mark}|{path}")
    print(f"timing table: {lower} figures more than {LOWER_PS:.0f} ps lower")


if __name__ == "__main__":
    main()
