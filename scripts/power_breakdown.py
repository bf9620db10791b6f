#!/usr/bin/env python3
"""Power of a sign-off run by group, by SRAM, and for the shift padding cells."""
import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def load_run(folder):
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"power breakdown: {path} is missing")
    figures = json.loads(report.read_text())["figures"]
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        sys.exit(f"power breakdown: {report} has no {', '.join(missing)}")
    with table.open() as handle:
        rows = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"power breakdown: {table} has no instance")
    return figures, rows


def padding_names(tables):
    names = set()
    for path in tables:
        with open(path) as handle:
            for line in handle:
                names.update(line.split("\t")[0].split(","))
    return names


def milliwatts(row, field="total_w"):
    return 1e3 * float(row[field])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", required=True, help="sign-off run folder of the channel")
    parser.add_argument("--top", required=True, help="sign-off run folder of the top")
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--channel-padding", nargs="+", required=True, help="padding tables of the channel")
    parser.add_argument("--top-padding", nargs="+", required=True, help="padding tables of the top")
    arguments = parser.parse_args()

    channel, channel_rows = load_run(arguments.channel)
    top, top_rows = load_run(arguments.top)
    total = top["power_mw"]

    print("group|channel mW|top mW")
    for group in GROUPS:
        print(f"{group.replace('_mw', '')}|{channel[group]:.3f}|{top[group]:.3f}")

    print()
    print("top share|mW|% of top")
    channels = arguments.channels * channel["power_mw"]
    print(f"{arguments.channels} channels at their own run's power|{channels:.3f}|{100 * channels / total:.1f}")
    srams = {name: row for name, row in top_rows.items() if row["cell"].startswith("fakeram")}
    if not srams:
        sys.exit("power breakdown: the top's run lists no SRAM")
    for name in sorted(srams):
        row = srams[name]
        print(f"{name} ({row['cell']}), internal {milliwatts(row, 'internal_w'):.3f}, leakage "
              f"{milliwatts(row, 'leakage_w'):.3f}|{milliwatts(row):.3f}|{100 * milliwatts(row) / total:.1f}")
    sram_total = sum(milliwatts(row) for row in srams.values())
    print(f"all SRAMs from their views|{sram_total:.3f}|{100 * sram_total / total:.1f}")
    allowance = top["macro_power_mw"] - channels - sram_total
    print(f"macro power beyond channels and SRAM views|{allowance:.3f}|{100 * allowance / total:.1f}")

    print()
    print("shift padding|cells found|mW|% of level")
    for level, rows, tables, level_total in (("channel", channel_rows, arguments.channel_padding, channel["power_mw"]),
                                             ("top", top_rows, arguments.top_padding, total)):
        names = padding_names(tables)
        found = [rows[name] for name in names if name in rows]
        power = sum(milliwatts(row) for row in found)
        print(f"{level}: {len(names)} cells|{len(found)}|{power:.4f}|{100 * power / level_total:.2f}")


if __name__ == "__main__":
    main()
