#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# SPARE KIT
# Cells that every cluster of a level must hold, by kind (master without its suffix, and its VT).
COMMON_KIT = {
    "TIELOx1 R": 1,
    "INVx1 R": 2,
    "BUFx2 R": 1,
    "NAND2x1 R": 2,
    "NOR2x1 R": 2,
    "AND2x2 R": 1,
    "OR2x2 R": 1,
    "AOI22x1 R": 1,
    "OAI22x1 R": 1,
    "XOR2x1 R": 1,
    "SDFHx1 R": 2,
}
KIT = {
    "channel": {**COMMON_KIT, "XOR2x1 SL": 2, "NAND2x1 SL": 1},
    "whirligig": dict(COMMON_KIT),
}
OPTIONAL = {"TIEHIx1 R"}  # only where a pin must be held high
REACH_UM = 25.0
PARTITIONS = {"channel"}
SPARE_NAME = re.compile(r"spare_(\d+)_(.+)$")
SUFFIX = re.compile(r"(.+)_ASAP7_75t_(R|L|SL)$")
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
LISTED = 8  # failures named for each check


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    macro = None
    site = None
    pin = None
    skipping = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if skipping:
            if key == "END" and (len(words) == 1 or words[1] == skipping):
                skipping = None
            continue
        if key == "PROPERTYDEFINITIONS":
            skipping = "PROPERTYDEFINITIONS"
        elif site is not None:
            if key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "END":
                site = None
        elif macro is None:
            if key == "SITE" and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
        elif pin is not None:
            if key == "DIRECTION":
                pin["direction"] = words[1].rstrip(";")
            elif key == "USE":
                pin["use"] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
        elif key == "CLASS":
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
        elif key == "OBS":
            skipping = "OBS"
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            if macro["size"] is None:
                raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
            masters[macro["name"]] = macro
            macro = None
    if macro is not None or pin is not None:
        raise Unreadable(f"{path}: ends inside a macro")


# DEF
def plain(name):
    return name.replace("\\", "")


def section(text, path, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    entries = [statement.split() for statement in match.group(2).split(";")]
    entries = [words for words in entries if words]
    for words in entries:
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read {name} entry '{' '.join(words[:6])}'")
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(entries)} {name} entries read of {match.group(1)}")
    return [words[1:] for words in entries]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not name:
        raise Unreadable(f"{path}: no DESIGN line")
    design = {"name": name.group(1), "dbu": int(units.group(1)), "rows": [], "components": {}, "nets": {}}
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y)))
    if not design["rows"]:
        raise Unreadable(f"{path}: no ROW lines")

    for words in section(text, path, "COMPONENTS"):
        if len(words) < 2:
            raise Unreadable(f"{path}: component {words[0]} has no master")
        component = {"master": words[1], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][plain(words[0])] = component

    for words in section(text, path, "NETS"):
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end != index + 3 and words[index + 3] != "+":
                raise Unreadable(f"{path}: cannot read a connection of net {words[0]}")
            connections.append((plain(words[index + 1]), words[index + 2]))
            index = end + 1
        if index < len(words) and words[index] != "+":
            raise Unreadable(f"{path}: cannot read net {words[0]} at '{words[index]}'")
        design["nets"][plain(words[0])] = connections
    return design


def kind_of(master):
    match = SUFFIX.match(master)
    return f"{match.group(1)} {match.group(2)}" if match else master


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class SpareMap:

    def __init__(self, arguments):
        self.level = arguments.level
        self.clusters_expected = arguments.clusters
        self.lines = []
        self.failures = []
        self.masters = {}
        self.sites = {}
        for lef in arguments.lef:
            read_lef(lef, self.masters, self.sites)
        self.design = read_def(arguments.def_file)
        if self.design["name"] != self.level:
            raise Unreadable(f"{arguments.def_file} holds design {self.design['name']}, not {self.level}")
        self.dbu = self.design["dbu"]
        self.components = self.design["components"]
        unknown = sorted({component["master"] for component in self.components.values()} - set(self.masters))
        if unknown:
            raise Unreadable(f"no LEF for {len(unknown)} masters, such as {', '.join(unknown[:5])}")

        self.spares = {name for name in self.components if name.startswith("spare_")}
        self.clusters = {}
        for name in sorted(self.spares):
            match = SPARE_NAME.match(name)
            if match:
                self.clusters.setdefault(int(match.group(1)), []).append(name)
            else:
                self.fail(f"{name} does not follow spare_<cluster>_<cell>")
        self.clusters = dict(sorted(self.clusters.items()))
        self.cluster_of = {name: number for number, names in self.clusters.items() for name in names}
        self.used = set()
        if arguments.used:
            with open(arguments.used) as changes:
                rows = [line.rstrip("\n").split("\t") for line in changes if line.strip()]
            if not rows or rows[0][:3] != ["unit", "cluster", "instance"]:
                raise Unreadable(f"{arguments.used} is no change list")
            for row in rows[1:]:
                if len(row) != 6:
                    raise Unreadable(f"{arguments.used}: unparsed line {chr(9).join(row)}")
                if row[2].startswith("spare_"):
                    self.used.add(row[2])
            missing = sorted(self.used - self.spares)
            if missing:
                raise Unreadable(f"{arguments.used} names spares that the layout lacks: {', '.join(missing[:5])}")
        self.pin_net = {}
        for net, connections in self.design["nets"].items():
            for connection in connections:
                self.pin_net[connection] = net

    def fail(self, message):
        self.failures.append(message)

    def fail_list(self, what, items):
        for item in items[:LISTED]:
            self.fail(f"{what}: {item}")
        if len(items) > LISTED:
            self.fail(f"{what}: and {len(items) - LISTED} more")

    def um(self, value):
        return value / self.dbu

    def master(self, name):
        return self.masters[self.components[name]["master"]]

    def box(self, name):
        component = self.components[name]
        width, height = (round(size * self.dbu) for size in self.masters[component["master"]]["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def is_tie(self, name):
        return self.master(name)["class"] in TIE_CLASSES

    def pins(self, name, direction):
        return [pin for pin, data in self.master(name)["pins"].items()
                if data["direction"] == direction and data["use"] in ("SIGNAL", "CLOCK")]

    # PLACES
    def places(self):
        if len(self.clusters) != self.clusters_expected:
            self.fail(f"{len(self.clusters)} clusters, {self.clusters_expected} expected")
        unplaced = [name for name in sorted(self.spares) if self.components[name]["location"] is None]
        self.fail_list("spare not placed", unplaced)

        self.geometry = {}
        for number, names in self.clusters.items():
            boxes = [self.box(name) for name in names if self.components[name]["location"] is not None]
            if not boxes:
                continue
            box = (min(cell[0] for cell in boxes), min(cell[1] for cell in boxes),
                   max(cell[2] for cell in boxes), max(cell[3] for cell in boxes))
            self.geometry[number] = {"box": box, "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}

        # The port-buffer column and the channels lie west of the top's strip, and neither takes spares.
        partitions = [name for name, component in self.components.items() if component["master"] in PARTITIONS]
        if partitions:
            east = max(self.box(name)[2] for name in partitions)
            west_of_strip = [f"{name} at x {self.um(self.box(name)[0]):.3f} um" for name in sorted(self.spares)
                             if self.components[name]["location"] is not None and self.box(name)[0] < east]
            self.fail_list(f"spare west of the channels' east edge ({self.um(east):.3f} um)", west_of_strip)

    # CONNECTIONS
    def connections(self):
        self.spans = {}
        off_tie = []
        driving = []
        still_tied = []
        idle = []
        for name in sorted(self.used):
            cluster = self.cluster_of[name]
            for pin in self.pins(name, "INPUT"):
                net = self.pin_net.get((name, pin))
                drivers = [instance for instance, driver_pin in self.design["nets"].get(net, [])
                           if instance in self.components and driver_pin in self.pins(instance, "OUTPUT")]
                if net is None or not drivers or any(self.is_tie(driver) for driver in drivers):
                    still_tied.append(f"{name}/{pin} is on {net or 'no net'}")
            for pin in self.pins(name, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                if net is None or not [load for load in self.design["nets"][net] if load[0] != name]:
                    idle.append(f"{name}/{pin} drives nothing")
        self.fail_list("used spare input left tied or open", still_tied)
        self.fail_list("used spare drives nothing", idle)
        for name in sorted(self.spares):
            if name not in self.cluster_of or self.is_tie(name) or name in self.used:
                continue
            cluster = self.cluster_of[name]
            for pin in self.pins(name, "INPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    off_tie.append(f"{name}/{pin} is on no net")
                    continue
                drivers = [instance for instance, driver_pin in self.design["nets"][net]
                           if instance in self.components and driver_pin in self.pins(instance, "OUTPUT")]
                if not any(self.is_tie(driver) and self.cluster_of.get(driver) == cluster for driver in drivers):
                    source = ", ".join(drivers) or "no cell"
                    off_tie.append(f"{name}/{pin} is on {net}, driven by {source}")
            for pin in self.pins(name, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    continue
                loads = [f"{instance}/{load}" for instance, load in self.design["nets"][net] if instance != name]
                if loads:
                    driving.append(f"{name}/{pin} drives {net} ({', '.join(loads[:3])})")
        self.fail_list("spare input not on its cluster's tie net", off_tie)
        self.fail_list("spare output connected", driving)

        # TIE NETS
        foreign = []
        for name in sorted(self.spares):
            if name not in self.cluster_of or not self.is_tie(name):
                continue
            cluster = self.cluster_of[name]
            placed = self.components[name]["location"] is not None
            for pin in self.pins(name, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                for instance, load in self.design["nets"].get(net, []):
                    if instance == name:
                        continue
                    if self.cluster_of.get(instance) != cluster:
                        foreign.append(f"{name} ties {instance}/{load}")
                    elif placed and self.components[instance]["location"] is not None:
                        span = manhattan(self.centre(name), self.centre(instance))
                        self.spans[cluster] = max(self.spans.get(cluster, 0), span)
        self.fail_list("tie net leaves its cluster", foreign)

    # REGISTER REACH
    # A register is any core cell with a clock input, so every flop, latch and clock gate of the kit.
    def reach(self):
        registers = [name for name, component in self.components.items()
                     if name not in self.spares and component["location"] is not None
                     and self.master(name)["class"].startswith("CORE")
                     and any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT"
                             for pin in self.master(name)["pins"].values())]
        self.nearest = {}
        self.units = {}
        self.worst = None
        if not registers:
            self.fail("no placed registers to measure")
            return
        if not self.geometry:
            self.fail("no placed cluster to measure the registers against")
            return
        centres = {number: data["centre"] for number, data in self.geometry.items()}
        over = []
        for name in registers:
            position = self.centre(name)
            cluster, distance = min(((number, manhattan(position, centre)) for number, centre in centres.items()),
                                    key=lambda pair: pair[1])
            count, farthest = self.nearest.get(cluster, (0, 0))
            self.nearest[cluster] = (count + 1, max(farthest, distance))
            units = self.units.setdefault(cluster, {})
            unit = unit_of(name)
            units[unit] = units.get(unit, 0) + 1
            if self.worst is None or distance > self.worst[1]:
                self.worst = (name, distance, cluster, self.components[name]["master"])
            if self.um(distance) > REACH_UM:
                over.append((distance, name))
        self.registers = len(registers)
        self.over = sorted(over, reverse=True)
        self.fail_list(f"register over {REACH_UM:.0f} um from every cluster centre",
                       [f"{name} at {self.um(distance):.2f} um" for distance, name in self.over])

    # COMPOSITION
    def composition(self):
        kit = KIT[self.level]
        self.counts = {}
        for number, names in self.clusters.items():
            counts = {}
            for name in names:
                kind = kind_of(self.components[name]["master"])
                counts[kind] = counts.get(kind, 0) + 1
            self.counts[number] = counts
            for kind, wanted in kit.items():
                if counts.get(kind, 0) < wanted:
                    self.fail(f"cluster {number} holds {counts.get(kind, 0)} {kind}, {wanted} expected")
            for kind in sorted(set(counts) - set(kit) - OPTIONAL):
                self.fail(f"cluster {number} holds {counts[kind]} {kind}, which is not in the {self.level} kit")

    # UTILIZATION
    # As in the own design figures, every cell but fill counts, taps and SRAMs too, over the rows' extent
    # less the channels' outlines.
    def utilization(self):
        xs = []
        ys = []
        for site, x, y, columns, lines, step_x, step_y in self.design["rows"]:
            if site not in self.sites:
                raise Unreadable(f"site {site} is in no LEF")
            width, height = self.sites[site]
            xs += [self.um(x), self.um(x + (columns - 1) * step_x) + width]
            ys += [self.um(y), self.um(y + (lines - 1) * step_y) + height]
        region = (max(xs) - min(xs)) * (max(ys) - min(ys))
        cells = 0.0
        spares = 0.0
        for name, component in self.components.items():
            master = self.masters[component["master"]]
            cell_area = master["size"][0] * master["size"][1]
            if component["master"] in PARTITIONS:
                region -= cell_area
            elif master["class"].startswith("CORE SPACER"):
                continue
            elif name in self.spares:
                spares += cell_area
            else:
                cells += cell_area
        self.area = {"region": region, "cells": cells, "spares": spares}

    # REPORT
    def report(self, def_file):
        out = self.lines
        um = self.um
        out.append(f"Generated by scripts/spare_map.py from {def_file}.")
        out.append(f"Spare map of {self.level}: {len(self.clusters)} clusters, {len(self.spares)} spare and tie cells.")
        out.append("")

        out.append("CLUSTERS")
        out.append(f"{'cluster':8} {'cells':>5} {'centre x':>9} {'centre y':>9}   {'box x0':>8} {'y0':>8} {'x1':>8} "
                   f"{'y1':>8} {'tie span':>8} {'registers':>9} {'farthest':>8}  most of them in")
        for number, names in self.clusters.items():
            geometry = self.geometry.get(number)
            if geometry:
                centre = f"{um(geometry['centre'][0]):9.3f} {um(geometry['centre'][1]):9.3f}"
                box = " ".join(f"{um(value):8.3f}" for value in geometry["box"])
            else:
                centre = f"{'-':>9} {'-':>9}"
                box = " ".join(f"{'-':>8}" for _ in range(4))
            span = f"{um(self.spans[number]):8.2f}" if number in self.spans else f"{'-':>8}"
            count, farthest = self.nearest.get(number, (0, 0))
            units = self.units.get(number, {})
            most = max(units, key=lambda unit: (units[unit], unit)) if units else "-"
            out.append(f"spare_{number:<2} {len(names):5} {centre}   {box} {span} {count:9} {um(farthest):8.2f}  {most}")
        out.append("Lengths are in um. The centre is that of the cluster's bounding box.")
        out.append("The tie span is the largest Manhattan distance from a tie cell to a cell that it ties.")
        out.append("Registers counts those nearest to the cluster, and farthest is the largest of their distances.")
        out.append("Most of them in names the unit (the first two levels of the instance name) that holds most of them.")
        out.append("")

        out.append("CELLS BY KIND")
        kit = KIT[self.level]
        kinds = list(kit) + sorted({kind for counts in self.counts.values() for kind in counts} - set(kit))
        numbers = list(self.clusters)
        out.append(f"{'kind':14} {'kit':>3} " + " ".join(f"{number:>3}" for number in numbers)
                   + f" {'total':>6} {'area um2':>9}")
        for kind in kinds:
            row = [self.counts[number].get(kind, 0) for number in numbers]
            sizes = [self.masters[self.components[name]["master"]]["size"] for name in self.spares
                     if kind_of(self.components[name]["master"]) == kind]
            kind_area = sum(width * height for width, height in sizes)
            wanted = kit.get(kind, "opt" if kind in OPTIONAL else "-")
            out.append(f"{kind:14} {wanted:>3} " + " ".join(f"{count:3}" for count in row)
                       + f" {sum(row):6} {kind_area:9.3f}")
        cluster_sizes = " ".join(f"{len(self.clusters[number]):3}" for number in numbers)
        out.append(f"{'all':14} {sum(kit.values()):3} {cluster_sizes} {len(self.spares):6} {self.area['spares']:9.3f}")
        out.append("")

        if self.used:
            out.append("SPARES USED AND LEFT")
            for number, names in self.clusters.items():
                used = [name for name in names if name in self.used]
                if not used:
                    continue
                left = [name for name in names if name not in self.used and not self.is_tie(name)]
                out.append(f"spare_{number}: {len(used)} used, {len(left)} left")
                for name in used:
                    nets = [self.pin_net.get((name, pin)) for pin in self.pins(name, "OUTPUT")]
                    out.append(f"  used  {name:22} {self.components[name]['master']:22} drives {', '.join(map(str, nets))}")
                out.append(f"  left  {', '.join(name[len(f'spare_{number}_'):] for name in left)}")
            clusters_used = sum(1 for names in self.clusters.values() if any(name in self.used for name in names))
            gates = sum(1 for name in self.spares if not self.is_tie(name))
            out.append(f"{len(self.used)} of {gates} spare cells used, in {clusters_used} of {len(self.clusters)} clusters.")
            out.append("")

        out.append("UTILIZATION")
        region = self.area["region"]
        before = self.area["cells"]
        after = before + self.area["spares"]
        out.append(f"without spares {100 * before / region:6.2f}%  {before:10.3f} um2")
        out.append(f"with spares    {100 * after / region:6.2f}%  {after:10.3f} um2")
        if self.level == "whirligig":
            out.append(f"Cells, taps and SRAMs without fill, over {region:.3f} um2 of the core less the channels.")
        else:
            out.append(f"Cells and taps without fill, over {region:.3f} um2 of the core.")
        out.append("")

        out.append("REGISTER REACH")
        if self.worst:
            name, distance, cluster, master = self.worst
            out.append(f"{self.registers} registers, farthest from its nearest cluster centre: {name} ({master}), "
                       f"{um(distance):.2f} um from spare_{cluster}, limit {REACH_UM:.0f} um.")
            out.append(f"{len(self.over)} registers over the limit.")
        else:
            out.append("not measured")
        out.append("")

    def verdict(self):
        for message in self.failures:
            self.lines.append(f"FAIL: {message}")
        if self.failures:
            self.lines.append(f"SPARE MAP FAILED: {len(self.failures)} failures")
        else:
            self.lines.append("SPARE MAP PASSED")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(KIT))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--clusters", type=int, required=True, help="clusters expected at this level")
    parser.add_argument("--used", help="change list of a metal fix, whose spares may be connected")
    parser.add_argument("--out", help="file that receives the same text")
    arguments = parser.parse_args()

    try:
        spare_map = SpareMap(arguments)
        spare_map.places()
        spare_map.connections()
        spare_map.reach()
        spare_map.composition()
        spare_map.utilization()
        spare_map.report(arguments.def_file)
        spare_map.verdict()
        lines = spare_map.lines
        failed = bool(spare_map.failures)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        lines = [f"Generated by scripts/spare_map.py from {arguments.def_file}.",
                 f"FAIL: cannot run: {type(error).__name__}: {error}", "SPARE MAP FAILED: 1 failure"]
        failed = True

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
