#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path


# Groups go by the names that each step gives its cells, threshold voltage by the master's suffix.
def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "channel":
        return "channels"
    if re.match(r"(clkbuf|clkload|transmit_clock)", instance) or instance.endswith("_clock_buffer") or cell.startswith("ICG"):
        return "clock trees and gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if instance.startswith("hold"):
        return "hold buffers"
    return "logic"


def load(folder, channel=None):
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"grade power: {path} is missing")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        sys.exit(f"grade power: {report} has no power_mw")
    groups = {}
    leakage = {}
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"grade power: {table} has no instance")
    for row in rows:
        try:
            total = float(row["total_w"]) * 1000.0
            leak = float(row["leakage_w"]) * 1000.0
        except (KeyError, ValueError):
            sys.exit(f"grade power: {table}: unparsed row {row}")
        group = group_of(row["instance"], row["cell"])
        groups[group] = groups.get(group, 0.0) + total
        vt = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
        if vt:
            name = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt.group(1)]
            leakage[name] = leakage.get(name, 0.0) + leak
    # The top's macros carry no instance power: the channels come at their own run's figure, and
    # what the macro figure holds beyond them is the SRAMs'.
    if channel is not None:
        if "macro_power_mw" not in figures:
            sys.exit(f"grade power: {report} has no macro_power_mw")
        channels = sum(1 for row in rows if row["cell"] == "channel")
        groups["channels"] = channels * channel
        groups["SRAMs"] = figures["macro_power_mw"] - channels * channel
    summed = sum(groups.values())
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"grade power: {table} sums to {summed:.3f} mW against the run's {figures['power_mw']:.3f}")
    return figures["power_mw"], groups, leakage


def main():
    parser = argparse.ArgumentParser(description="Power of the grade's sign-off runs by group against release 1.4's")
    parser.add_argument("--release", nargs=2, required=True, metavar=("CHANNEL", "TOP"), help="release 1.4's run folders")
    parser.add_argument("--grade", nargs=2, required=True, metavar=("CHANNEL", "TOP"), help="the grade's run folders")
    parser.add_argument("--names", nargs=2, default=("release 1.4", "grade"), metavar=("FIRST", "SECOND"),
                        help="column names of the two pairs of runs")
    arguments = parser.parse_args()
    print(f"level|group|{arguments.names[0]} mW|{arguments.names[1]} mW|ratio")
    for index, level in enumerate(("channel", "top")):
        if level == "channel":
            before, before_groups, before_leakage = load(arguments.release[index])
            after, after_groups, after_leakage = load(arguments.grade[index])
            channel_before, channel_after = before, after
        else:
            before, before_groups, before_leakage = load(arguments.release[index], channel_before)
            after, after_groups, after_leakage = load(arguments.grade[index], channel_after)
        rows = [(group, before_groups.get(group, 0.0), after_groups.get(group, 0.0))
                for group in sorted(set(before_groups) | set(after_groups))]
        rows += [(f"leakage {vt}", before_leakage.get(vt, 0.0), after_leakage.get(vt, 0.0)) for vt in ("RVT", "LVT", "SLVT")]
        rows.append(("total", before, after))
        for group, old, new in rows:
            ratio = f"{new / old:.3f}" if old else "-"
            print(f"{level}|{group}|{old:.3f}|{new:.3f}|{ratio}")


if __name__ == "__main__":
    main()
