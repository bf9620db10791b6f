#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

# The stage slacks must be sign-off's own setup, so the level's worst must agree within this.
AGREEMENT_PS = 1.0


def fail(message):
    sys.exit(f"spare delay: {message}")


def read_rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if len(rows) < 2:
        fail(f"{path} holds no rows")
    return rows


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="the timing script's output folder for one level")
    parser.add_argument("run", type=Path, help="the sign-off run that it read")
    args = parser.parse_args()

    figures = {row[0]: row[1] for row in read_rows(args.out / "level.tsv") if len(row) == 2}
    needed = ["worst setup slack ps", "old driver", "old driver instances", "old driver resistance kohm",
              "old driver input slew ps", "old driver load fF", "register clock slew ps", "wire um",
              "wire ohm per um", "wire fF per um", "load"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{args.out / 'level.tsv'} lacks {', '.join(missing)}")
    cells = read_rows(args.out / "cells.tsv")
    stages = read_rows(args.out / "stages.tsv")

    # AGREEMENT WITH SIGN-OFF
    report = args.run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        signoff_ps = 1000 * float(json.loads(report.read_text())["figures"]["setup_slack_func_SS_ns"])
        own_ps = float(figures["worst setup slack ps"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no worst setup slack at SS in func to compare ({error})")
    if abs(own_ps - signoff_ps) > AGREEMENT_PS:
        fail(f"worst setup slack {own_ps:.1f} ps differs from sign-off's {signoff_ps:.1f} ps in {report}")

    # TABLES
    print(f"sign-off run {args.run}: worst setup slack at SS in func {own_ps:.1f} ps, sign-off {signoff_ps:.1f} ps")
    print(f"old driver {figures['old driver']} ({figures['old driver instances']}), "
          f"drive {figures['old driver resistance kohm']} kohm, input slew {figures['old driver input slew ps']} ps, "
          f"own load {figures['old driver load fF']} fF")
    print(f"wire {figures['wire um']} um at {figures['wire ohm per um']} ohm/um and {figures['wire fF per um']} fF/um, "
          f"load {figures['load']}, spare flop clock slew {figures['register clock slew ps']} ps, 5% late derate")
    print()
    print(aligned(cells))
    print()
    print(aligned([[row[0], row[2], row[3], row[5], row[4]] for row in stages]))


if __name__ == "__main__":
    main()
