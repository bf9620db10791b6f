#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION_LIMIT = {"channel": 50.0, "whirligig": 54.0}
SLVT_LIMIT = 35.0
SPACING_LIMIT = 12.0
CHANNELS = 4


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    name = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                name = None
                site = None
            elif words[0] == "CLASS" and name:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and (name or site):
                size = (float(words[1]), float(words[3]))
                if name:
                    masters[name]["size"] = size
                else:
                    sites[site] = size


# DEF
def read_def(path):
    layout = {"units": None, "rows": [], "components": []}
    with open(path) as text:
        content = text.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    layout["units"] = int(units.group(1))

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        layout["rows"].append((site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words[:6])}'")
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layout["components"].append({
            "name": words[1],
            "master": words[2],
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    if len(layout["components"]) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(layout['components'])} components read of {section.group(1)}")
    if not layout["rows"]:
        raise Unreadable(f"{path}: no ROW lines")
    return layout


def core_box(layout, sites):
    xs = []
    ys = []
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"site {site} is in no LEF")
        width, height = sites[site]
        units = layout["units"]
        xs += [x / units, x / units + (columns - 1) * step_x / units + width]
        ys += [y / units, y / units + (lines - 1) * step_y / units + height]
    return min(xs), min(ys), max(xs), max(ys)


def size_of(masters, name):
    if name not in masters or masters[name]["size"] is None:
        raise Unreadable(f"master {name} is in no LEF")
    return masters[name]["size"]


# FIGURES
def level_figures(level, layout, masters, sites):
    left, bottom, right, top = core_box(layout, sites)
    units = layout["units"]
    cell_area = 0.0
    cells = 0
    slvt = 0
    channels = []
    for component in layout["components"]:
        master = masters.get(component["master"])
        width, height = size_of(masters, component["master"])
        kind = master["class"]
        if component["master"] == "channel":
            x, y = component["at"]
            channels.append((component["name"], x / units, y / units, width, height))
            continue
        if kind.startswith("CORE SPACER"):
            continue
        cell_area += width * height
        if kind.startswith("CORE") and kind != "CORE WELLTAP":
            cells += 1
            if component["master"].endswith("_ASAP7_75t_SL"):
                slvt += 1

    # The top counts its cells, taps and SRAMs over its own area, the core less the channels.
    area = (right - left) * (top - bottom)
    if level == "whirligig":
        if len(channels) != CHANNELS:
            raise Unreadable(f"{len(channels)} channel instances at the top, not {CHANNELS}")
        area -= sum(width * height for _, _, _, width, height in channels)

    figures = {
        "utilization": 100.0 * cell_area / area,
        "slvt": 100.0 * slvt / cells if cells else 0.0,
        "cells": cells,
        "area": area,
    }
    if level == "whirligig":
        ordered = sorted(channels, key=lambda channel: channel[2])
        figures["gaps"] = [(ordered[i][0], ordered[i + 1][0], ordered[i + 1][2] - ordered[i][2] - ordered[i][4])
                           for i in range(len(ordered) - 1)]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("layouts", nargs="+", help="LEVEL=DEF")
    arguments = parser.parse_args()

    masters = {}
    sites = {}
    rows = []
    failed = False
    try:
        for path in arguments.lef:
            read_lef(path, masters, sites)
        for pair in arguments.layouts:
            level, _, path = pair.partition("=")
            if level not in UTILIZATION_LIMIT or not path:
                raise Unreadable(f"'{pair}' is not LEVEL=DEF")
            figures = level_figures(level, read_def(path), masters, sites)

            verdict = figures["utilization"] <= UTILIZATION_LIMIT[level]
            failed |= not verdict
            rows.append((level, "utilization %", f"{figures['utilization']:.1f}", f"{UTILIZATION_LIMIT[level]:.0f}",
                         "pass" if verdict else "FAIL", path))

            verdict = figures["slvt"] <= SLVT_LIMIT
            failed |= not verdict
            rows.append((level, "SLVT share %", f"{figures['slvt']:.1f}", f"{SLVT_LIMIT:.0f}",
                         "pass" if verdict else "FAIL", f"{figures['cells']} cells"))

            for lower, upper, gap in figures.get("gaps", []):
                verdict = 0.0 <= gap <= SPACING_LIMIT
                failed |= not verdict
                rows.append((level, "spacing um", f"{gap:.2f}", f"{SPACING_LIMIT:.0f}",
                             "pass" if verdict else "FAIL", f"{lower} to {upper}"))
    except (Unreadable, OSError, ValueError, IndexError, TypeError) as error:
        print(f"design figures: cannot read the layout: {error}")
        return 1

    print(f"{'level':10} {'figure':14} {'value':>8} {'limit':>6}  {'verdict':7} source")
    for row in rows:
        print(f"{row[0]:10} {row[1]:14} {row[2]:>8} {row[3]:>6}  {row[4]:7} {row[5]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
