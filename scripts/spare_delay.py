#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

# The stage slacks must be sign-off's own setup, so the level's worst must agree within this, and
# the constraints' core_clk period must be the run's.
AGREEMENT_PS = 1.0
PERIOD_TOLERANCE_PS = 0.05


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
    needed = ["core_clk period ps", "worst setup slack ps", "old driver", "old driver instances",
              "old driver resistance kohm", "old driver input slew ps", "old driver load fF", "register clock slew ps",
              "wire um", "wire ohm per um", "wire fF per um", "load"]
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
        run_figures = json.loads(report.read_text())["figures"]
        run_period_ps = 1000 * float(run_figures["period_core_clk_ns"])
        period_ps = float(figures["core_clk period ps"])
        signoff_ps = 1000 * float(run_figures["setup_slack_func_SS_ns"])
        own_ps = float(figures["worst setup slack ps"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"no core_clk period or worst setup slack at SS in func to compare ({error})")
    if abs(period_ps - run_period_ps) > PERIOD_TOLERANCE_PS:
        fail(f"core_clk period {period_ps:g} ps of the constraints differs from the run's {run_period_ps:g} ps in {report}")
    if abs(own_ps - signoff_ps) > AGREEMENT_PS:
        fail(f"worst setup slack {own_ps:.1f} ps differs from sign-off's {signoff_ps:.1f} ps in {report}")

    # TABLES
    print(f"sign-off run {args.run} at a core_clk period of {period_ps:g} ps: worst setup slack at SS in func "
          f"{own_ps:.1f} ps, sign-off {signoff_ps:.1f} ps")
    print(f"old driver {figures['old driver']} ({figures['old driver instances']}), "
          f"drive {figures['old driver resistance kohm']} kohm, input slew {figures['old driver input slew ps']} ps, "
          f"own load {figures['old driver load fF']} fF")
    print(f"wire {figures['wire um']} um at {figures['wire ohm per um']} ohm/um and {figures['wire fF per um']} fF/um, "
          f"load {figures['load']}, spare flop clock slew {figures['register clock slew ps']} ps, 5% late derate")
    print()
    print(aligned(cells))
    print()

    # REACH OF A METAL-ONLY FIX
    # A fix in a stage lengthens paths that end there and paths that start there, so it fits where
    # the smaller of both slacks is at least the delay of the cheapest spare gate.
    gates = [row for row in cells[1:] if not row[2].startswith("CLK ")]
    if not gates:
        fail(f"{args.out / 'cells.tsv'} holds no spare gate")
    cheapest = min(gates, key=lambda row: float(row[-1]))
    cheapest_ps = float(cheapest[-1])
    rows = [stages[0][:1] + [stages[0][2], stages[0][3], stages[0][5], "gates that fit", "metal-only fix", stages[0][4]]]
    for row in stages[1:]:
        slacks = [float(value) for value in (row[3], row[5]) if value not in ("none", "-")]
        fits = max(int(min(slacks) // cheapest_ps), 0)
        rows.append([row[0], row[2], row[3], row[5], str(fits), "reachable" if fits else "not reachable", row[4]])
    print(f"cheapest spare gate over {figures['wire um']} um: {cheapest[0]}, {cheapest_ps:.1f} ps")
    print(aligned(rows))


if __name__ == "__main__":
    main()
