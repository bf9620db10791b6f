#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# SPECIFICATION
# Floorplan and scan targets of each level. The routing layer comes from the level's limits.
TARGETS = {
    "channel": {
        "utilization": 0.50,
        "sides": [
            ("west", ["host_*", "tsv_*"]),
            ("east", ["core_clk", "core_rst_n", "cfg_*", "event_*", "scan_*"]),
        ],
    },
    "whirligig": {
        "utilization": 0.54,
        "sides": [
            ("west", ["host_*", "tsv_*"]),
            ("east", ["ahb_*", "irq", "core_clk", "core_rst_n", "hclk", "ahb_hresetn"]),
            ("north south", ["scan_*"]),
        ],
    },
}
PARTITIONS = {"channel"}
CHAIN_FLOPS = 700
PARTITION_GAP_UM = (2.0, 12.0)
SRAM_CHANNEL_UM = 4.0
SRAM_NAME = re.compile(r"u_event_unit_(\d+)\.u_(log|counter)_ram\.")
PARTITION_NAME = re.compile(r"u_channel_(\d+)$")


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    macro = None
    site = None
    definitions = False
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if definitions or key == "PROPERTYDEFINITIONS":
            definitions = key != "END"
            continue
        if site is not None:
            if key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "END":
                site = None
            continue
        if macro is None:
            if key == "SITE" and len(words) == 2:
                site = words[1]
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
            continue
        if pin is not None:
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1].rstrip(";")
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, x0, y0, x1, y1))
            elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            continue
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if key == "CLASS":
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            masters[macro["name"]] = macro
            macro = None


# DEF
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(columns) * int(step_x), int(lines), site))
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise Unreadable(f"{path}: no {needed} section")

    for words in statements(sections["COMPONENTS"]):
        name, master = plain(words[0]), words[1]
        component = {"master": master, "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][name] = component

    for words in statements(sections["PINS"]):
        pin = {"name": words[0], "use": "SIGNAL", "direction": "INPUT", "shapes": [], "location": None}
        layer = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                pin["shapes"].append((layer, *(int(words[index + offset]) for offset in (3, 4, 7, 8))))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][pin["name"]] = pin

    for words in statements(sections["NETS"]):
        connections = []
        index = 1
        while index + 2 < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][plain(words[0])] = connections

    for words in statements(sections.get("BLOCKAGES", "")):
        if words[0] == "PLACEMENT":
            for index, word in enumerate(words):
                if word == "RECT":
                    design["blockages"].append(tuple(int(words[index + offset]) for offset in (2, 3, 6, 7)))
    return design


# SETTINGS
def read_settings(path):
    text = Path(path).read_text()
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, character in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth == 0:
                    values[match.group(1)] = rest[1:index]
                    break
        else:
            values[match.group(1)] = rest.split("\n", 1)[0].strip()
    return values


def top_layer(layers):
    numbers = [int(number) for number in re.findall(r"M(\d+)", layers)]
    return f"M{max(numbers)}" if numbers else None


# GEOMETRY
def box_of(component, masters, dbu):
    master = masters[component["master"]]
    width, height = (round(size * dbu) for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def side_of(point, box):
    distances = {
        "west": point[0] - box[0],
        "east": box[2] - point[0],
        "south": point[1] - box[1],
        "north": box[3] - point[1],
    }
    return min(distances, key=distances.get)


# Where a side of a master ends up in each placement orientation.
TURNED = {
    "N": {},
    "FS": {"north": "south", "south": "north"},
    "FN": {"west": "east", "east": "west"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


def pin_center(pin):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    x, y = pin["location"]
    return (x + (x0 + x1) / 2, y + (y0 + y1) / 2), layer


def west_order(level):
    if level == "channel":
        channels = [None]
    else:
        channels = range(4)
    order = []
    for channel in channels:
        base = 0 if channel is None else channel
        for group in (2 * base, 2 * base + 1):
            lanes = [f"tsv_tx_data[{74 * group + lane}]" for lane in range(74)]
            order += lanes[:37] + [f"tsv_tx_fclk[{group}]"] + lanes[37:]
            lanes = [f"tsv_rx_data[{74 * group + lane}]" for lane in range(74)]
            order += lanes[:37] + [f"tsv_rx_strb[{group}]"] + lanes[37:]
            order += [f"host_wr_data[{64 * group + bit}]" for bit in range(64)]
            order += [f"host_rd_data[{64 * group + bit}]" for bit in range(64)]
            order.append(f"host_rd_error[{group}]")
        handshake = ["host_wr_valid", "host_wr_ready", "host_rd_valid"]
        order += handshake if channel is None else [f"{name}[{channel}]" for name in handshake]
    return order


class Check:

    def __init__(self, arguments):
        self.level = arguments.level
        self.notes = []
        self.misses = []
        self.masters = {}
        self.sites = {}
        for lef in arguments.lef:
            read_lef(lef, self.masters, self.sites)
        self.design = read_def(arguments.def_file)
        self.dbu = self.design["dbu"]
        self.settings = read_settings(arguments.settings)
        self.floorplan_text = Path(arguments.floorplan).read_text()
        with open(arguments.limits, "rb") as limits:
            self.limits = tomllib.load(limits)
        unknown = {component["master"] for component in self.design["components"].values()} - set(self.masters)
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        self.components = self.design["components"]
        self.blocks = {name: component for name, component in self.components.items()
                       if self.masters[component["master"]]["class"].startswith("BLOCK")}
        self.cells = {name: component for name, component in self.components.items() if name not in self.blocks}
        self.boxes = {name: box_of(component, self.masters, self.dbu) for name, component in self.components.items()
                      if component["location"] is not None}
        self.core = self.core_box()

    def miss(self, message):
        self.misses.append(message)

    def um(self, value):
        return value / self.dbu

    def core_box(self):
        boxes = []
        for x, y, width, lines, site in self.design["rows"]:
            if site not in self.sites:
                raise Unreadable(f"no LEF for site {site}")
            boxes.append((x, y, x + width, y + lines * round(self.sites[site][1] * self.dbu)))
        boxes += [self.boxes[name] for name in self.blocks if name in self.boxes]
        if not boxes:
            raise Unreadable("no rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    # UTILIZATION
    def utilization(self):
        target = TARGETS[self.level]["utilization"]
        if "utilization" not in self.settings:
            self.miss("settings: no utilization")
            return
        stated = float(self.settings["utilization"])
        margin = float(self.settings.get("utilization_margin", 0))
        if stated > target:
            self.miss(f"settings: utilization {stated:.2f} is over the specification's {target:.2f}")
        unplaced = [name for name, component in self.components.items() if component["location"] is None]
        if unplaced:
            self.miss(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
        partitions = [name for name, component in self.blocks.items() if component["master"] in PARTITIONS]
        cell_area = sum(area(self.boxes[name]) for name in self.boxes if name not in partitions)
        region = area(self.core) - sum(area(self.boxes[name]) for name in partitions)
        measured = cell_area / region
        definition = "cells over the core" if not partitions else "cells and SRAMs over the core less the channels"
        self.notes.append(f"utilization: {100 * measured:.1f}%, {cell_area / self.dbu ** 2:.0f} um2 of placed "
                          f"{definition}, {region / self.dbu ** 2:.0f} um2; limit {100 * stated:.0f}% "
                          f"plus {100 * margin:.0f}%")
        if measured > stated + margin + 1e-9:
            self.miss(f"utilization {100 * measured:.1f}% is over {100 * stated:.0f}% plus the flow's margin "
                      f"of {100 * margin:.0f}%")

    # KEEP-OUTS
    def keepouts(self):
        keepouts = []
        partitions = sorted((name for name, component in self.blocks.items() if component["master"] in PARTITIONS),
                            key=lambda name: self.boxes[name][1])
        for lower, upper in zip(partitions, partitions[1:]):
            first, second = self.boxes[lower], self.boxes[upper]
            gap = self.um(second[1] - first[3])
            if not PARTITION_GAP_UM[0] - 1e-6 <= gap <= PARTITION_GAP_UM[1]:
                self.miss(f"gap between {lower} and {upper} is {gap:.3f} um, outside {PARTITION_GAP_UM[0]} to "
                          f"{PARTITION_GAP_UM[1]} um")
            keepouts.append((f"gap between {lower} and {upper}",
                             (min(first[0], second[0]), first[3], max(first[2], second[2]), second[1])))
        pairs = {}
        for name in self.blocks:
            match = SRAM_NAME.search(name)
            if match:
                pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
        if len(pairs) != len(partitions):
            self.miss(f"{len(pairs)} SRAM pairs for {len(partitions)} channels")
        for index, pair in sorted(pairs.items()):
            if set(pair) != {"log", "counter"}:
                self.miss(f"event unit {index} lacks its {'log' if 'log' not in pair else 'counter'} SRAM")
                continue
            log, counter = self.boxes[pair["log"]], self.boxes[pair["counter"]]
            width = self.um(counter[0] - log[2])
            if width < SRAM_CHANNEL_UM - 1e-6:
                self.miss(f"routing channel between the SRAMs of event unit {index} is {width:.3f} um, under "
                          f"{SRAM_CHANNEL_UM} um")
            keepouts.append((f"routing channel between the SRAMs of event unit {index}",
                             (log[2], max(log[1], counter[1]), counter[0], min(log[3], counter[3]))))
        halo_x = re.search(r"-halo_width_x\s+([\d.]+)", self.floorplan_text)
        halo_y = re.search(r"-halo_width_y\s+([\d.]+)", self.floorplan_text)
        if halo_x or halo_y:
            grow_x = round(float(halo_x.group(1) if halo_x else 0) * self.dbu)
            grow_y = round(float(halo_y.group(1) if halo_y else 0) * self.dbu)
            for name in self.blocks:
                box = self.boxes[name]
                halo = (box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y)
                keepouts.append((f"halo of {name}", halo))
        for index, box in enumerate(self.design["blockages"]):
            keepouts.append((f"placement blockage {index}", box))

        for label, region in keepouts:
            inside = [name for name in self.cells if name in self.boxes and overlaps(self.boxes[name], region)]
            if inside:
                self.miss(f"{len(inside)} cells in the {label}, such as {inside[0]}")
        self.notes.append(f"keep-outs: {len(keepouts)} regions")

    # PINS
    def pins(self):
        die = self.design["die"]
        rules = TARGETS[self.level]["sides"]
        west = []
        top = self.limits.get("routing", {}).get("top_layer")
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["location"] is None or not pin["shapes"]:
                self.miss(f"pin {name} is not placed")
                continue
            center, layer = pin_center(pin)
            side = side_of(center, die)
            base = name.split("[")[0]
            allowed = next((sides for sides, patterns in rules
                            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
            if allowed is None:
                self.miss(f"pin {name} has no side in the specification")
            elif side not in allowed.split():
                self.miss(f"pin {name} is on the {side} edge, not {' or '.join(allowed.split())}")
            if side == "west":
                west.append((center[1], name, layer))
            if top and int(layer[1:]) > int(top[1:]):
                self.miss(f"pin {name} is on {layer}, above {top}")
        west.sort()
        names = [name for _, name, _ in west]
        expected = west_order(self.level)
        if names != expected:
            for position, (found, wanted) in enumerate(zip(names, expected)):
                if found != wanted:
                    self.miss(f"west pin {position} from the south is {found}, expected {wanted}")
                    break
            else:
                self.miss(f"{len(names)} west pins, expected {len(expected)}")
        stretch = len(expected) // (1 if self.level == "channel" else 4)
        for position, (_, name, layer) in enumerate(west):
            wanted = "M6" if position % stretch % 2 else "M4"
            if layer != wanted:
                self.miss(f"west pin {name} is on {layer}, expected {wanted} in the alternation")
                break
        self.notes.append(f"pins: {len(self.design['pins'])}, {len(west)} on the west edge")

    # MACROS
    def facing(self, master):
        sides = set()
        width, height = master["size"]
        for pin in master["pins"].values():
            if pin["use"] not in ("SIGNAL", "CLOCK") or not pin["shapes"]:
                continue
            _, x0, y0, x1, y1 = pin["shapes"][0]
            sides.add(side_of(((x0 + x1) / 2, (y0 + y1) / 2), (0, 0, width, height)))
        return sides

    def macros(self):
        core = self.core
        if not self.blocks:
            self.notes.append("macros: none at this level")
            return
        names = sorted(self.blocks)
        for name in names:
            component = self.blocks[name]
            box = self.boxes[name]
            master = self.masters[component["master"]]
            if component["status"] not in ("FIXED", "FIRM"):
                self.miss(f"macro {name} is not fixed")
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                self.miss(f"macro {name} leaves the core")
            for other in names:
                if other > name and overlaps(box, self.boxes[other]):
                    self.miss(f"macros {name} and {other} overlap")
            orient = component["orient"]
            if component["master"] in PARTITIONS:
                if orient != "N":
                    self.miss(f"partition {name} is placed {orient}, not N")
                column = round(float(self.settings.get("port_buffer_column", 0)) * self.dbu)
                if box[0] != core[0] + column:
                    self.miss(f"partition {name} is {self.um(box[0] - core[0]):.3f} um off the west core edge, "
                              f"not the port buffer column's {self.um(column):.3f} um")
                continue
            sides = {TURNED.get(orient, {}).get(side, side) for side in self.facing(master)}
            if orient not in TURNED or sides != {"west"}:
                self.miss(f"SRAM {name} ({orient}) has pins facing {' and '.join(sorted(sides))}, not west")
            match = SRAM_NAME.search(name)
            if match and match.group(2) == "counter" and box[2] != core[2]:
                self.miss(f"SRAM {name} is {self.um(core[2] - box[2]):.3f} um off the east core edge")
            if match:
                partition = f"u_channel_{match.group(1)}"
                if partition in self.boxes:
                    level = self.boxes[partition]
                    if box[1] >= level[3] or level[1] >= box[3]:
                        self.miss(f"SRAM {name} is not level with {partition}")
        partitions = [name for name in names if self.blocks[name]["master"] in PARTITIONS]
        order = sorted(partitions, key=lambda name: self.boxes[name][1])
        by_index = sorted(partitions, key=lambda name: int(PARTITION_NAME.search(name).group(1))
                          if PARTITION_NAME.search(name) else 0)
        if order != by_index:
            self.miss(f"partitions run {', '.join(order)} from the south")
        self.notes.append(f"macros: {len(names)}, {len(partitions)} partitions")

    # SCAN
    def scan(self):
        nets = self.design["nets"]
        pins_of = {}
        for net, connections in nets.items():
            for connection in connections:
                pins_of[connection] = net
        components = self.components

        def direction(instance, pin):
            master = self.masters[components[instance]["master"]]
            return master["pins"].get(pin, {}).get("direction", "INPUT")

        def signal_inputs(instance):
            master = self.masters[components[instance]["master"]]
            return [name for name, pin in master["pins"].items()
                    if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK")]

        def outputs(instance):
            master = self.masters[components[instance]["master"]]
            return [name for name, pin in master["pins"].items() if pin["direction"] == "OUTPUT"]

        def is_scan_flop(instance):
            return "SI" in self.masters[components[instance]["master"]]["pins"]

        def is_buffer(instance):
            return (instance in self.cells and len(signal_inputs(instance)) == 1 and len(outputs(instance)) == 1)

        def driver(net):
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        return ("PIN", pin)
                elif direction(instance, pin) == "OUTPUT":
                    return (instance, pin)
            return None

        def clock_port(instance):
            net = pins_of.get((instance, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                master = self.masters[components[source[0]]["master"]]
                clocks = [name for name, pin in master["pins"].items()
                          if pin["direction"] == "INPUT" and pin["use"] == "CLOCK"]
                inputs = clocks or signal_inputs(source[0])
                if len(inputs) != 1:
                    return None
                net = pins_of.get((source[0], inputs[0]))
            return None

        def source_flop(instance):
            net = pins_of.get((instance, "D"))
            for _ in range(64):
                source = driver(net) if net else None
                if source is None or source[0] == "PIN":
                    return None
                if not is_buffer(source[0]):
                    return source[0] if "CLK" in self.masters[components[source[0]]["master"]]["pins"] else None
                net = pins_of.get((source[0], signal_inputs(source[0])[0]))
            return None

        def first_stage(instance):
            source = source_flop(instance)
            return source is not None and clock_port(source) != clock_port(instance)

        def reached(net):
            found = []
            seen = set()
            queue = [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif instance in self.blocks:
                        if direction(instance, pin) == "INPUT" and pin.startswith("scan_in"):
                            found.append((instance, pin))
                    elif pin == "SI" and is_scan_flop(instance):
                        found.append((instance, pin))
                    elif is_buffer(instance) and direction(instance, pin) == "INPUT":
                        queue.append(pins_of.get((instance, outputs(instance)[0])))
            return found

        chains = {}
        for entry in re.findall(r"(\d+)\s+(\S+)", self.settings.get("scan_chains", "")):
            chains[int(entry[0])] = entry[1]
        if not chains:
            self.miss("settings: no scan_chains")
        scan_flops = {name for name in self.cells if is_scan_flop(name)}
        chained = set()
        scan_inputs = sorted((name for name in self.design["pins"] if name.startswith("scan_in[")),
                             key=lambda name: int(name[8:-1]))
        lengths = []
        for port in scan_inputs:
            index = int(port[8:-1])
            members = []
            net = pins_of.get(("PIN", port))
            ending = None
            while net is not None:
                found = reached(net)
                flops = [item for item in found if item[1] == "SI"]
                ends = [item for item in found if item[1] != "SI"]
                if len(flops) + len(ends) != 1:
                    ending = f"forks or stops after {len(members)} flops ({len(found)} successors)"
                    break
                if ends:
                    ending = ends[0]
                    break
                instance = flops[0][0]
                if instance in chained or instance in members:
                    ending = f"meets {instance} a second time"
                    break
                members.append(instance)
                net = pins_of.get((instance, "QN")) or pins_of.get((instance, "Q"))
            chained.update(members)
            if isinstance(ending, str) or ending is None:
                self.miss(f"scan chain {index} {ending or 'has no input net'}")
                continue
            if ending[0] != "PIN":
                partition = ending[0]
                source = driver(pins_of.get(("PIN", f"scan_out[{index}]"), ""))
                while source and source[0] != "PIN" and is_buffer(source[0]):
                    source = driver(pins_of.get((source[0], signal_inputs(source[0])[0])))
                inner = ending[1].replace("scan_in", "scan_out")
                if members or source != (partition, inner):
                    self.miss(f"scan chain {index} enters {partition}.{ending[1]} but scan_out[{index}] "
                              f"is not driven from {partition}.{inner}")
                continue
            if ending[1] != f"scan_out[{index}]":
                self.miss(f"scan chain {index} ends on {ending[1]}")
            if not members:
                self.miss(f"scan chain {index} holds no flop")
                continue
            lengths.append(len(members))
            if len(members) > CHAIN_FLOPS:
                self.miss(f"scan chain {index} holds {len(members)} flops, over {CHAIN_FLOPS}")
            domains = {}
            for instance in members:
                domains.setdefault(clock_port(instance), []).append(instance)
            if len(domains) > 1:
                listed = ", ".join(f"{len(flops)} on {port}" for port, flops in domains.items())
                self.miss(f"scan chain {index} mixes clock domains: {listed}")
            wanted = chains.get(index)
            if wanted is not None and set(domains) != {wanted}:
                self.miss(f"scan chain {index} runs on {', '.join(map(str, domains))}, settings give {wanted}")
            if first_stage(members[-1]):
                self.miss(f"scan chain {index} ends on the synchronizer first stage {members[-1]}")
        for index in chains:
            if f"scan_in[{index}]" not in self.design["pins"]:
                self.miss(f"scan chain {index} of the settings has no scan_in port")
        left = scan_flops - chained
        if left:
            self.miss(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
        self.notes.append(f"scan: {len(lengths)} chains traced through the nets, {min(lengths, default=0)} to "
                          f"{max(lengths, default=0)} flops each, {len(scan_flops)} scan flops")

    # ROUTING LAYERS
    def layers(self):
        wanted = self.limits.get("routing", {}).get("top_layer")
        if wanted is None:
            self.miss("limits: no routing top_layer")
            return
        for key in ("signal_layers", "clock_layers"):
            if key not in self.settings:
                self.miss(f"settings: no {key}")
                continue
            found = top_layer(self.settings[key])
            if found != wanted:
                self.miss(f"settings: {key} {self.settings[key]} reach {found}, the level routes to {wanted}")
        self.notes.append(f"routing: top layer {wanted}, settings {self.settings.get('signal_layers')} "
                          f"and {self.settings.get('clock_layers')}")


def run(arguments):
    try:
        check = Check(arguments)
        for step in (check.utilization, check.keepouts, check.pins, check.macros, check.scan, check.layers):
            step()
    except (OSError, Unreadable, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        return [], [f"cannot run: {type(error).__name__}: {error}"]
    return check.notes, check.misses


def report(notes, misses):
    for line in notes:
        print(line)
    for message in misses:
        print(f"MISS: {message}")
    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
    else:
        print("FLOORPLAN CHECK PASSED")


# BAD INPUTS
# A case is a sed script named floorplan_LEVEL_INPUT_WHAT.sed, where INPUT is def, settings,
# floorplan or limits, and its line '# expect: TEXT' gives the miss that it must add.
def run_cases(arguments):
    _, clean = run(arguments)
    failed = 0
    cases = sorted(Path(arguments.cases).glob(f"floorplan_{arguments.level}_*.sed"))
    if not cases:
        print(f"no cases for {arguments.level} in {arguments.cases}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        for case in cases:
            kind = case.stem.split("_")[2]
            expected = re.search(r"^# expect: (.*)$", case.read_text(), re.M)
            attribute = {"def": "def_file"}.get(kind, kind)
            if expected is None or not hasattr(arguments, attribute):
                print(f"case {case.name}: unreadable")
                failed += 1
                continue
            source = getattr(arguments, attribute)
            edited = Path(folder) / Path(source).name
            subprocess.run(["sed", "-f", str(case), source], stdout=edited.open("w"), check=True)
            if edited.read_bytes() == Path(source).read_bytes():
                print(f"case {case.name}: the edit does not apply to {source}")
                failed += 1
                continue
            changed = argparse.Namespace(**{**vars(arguments), attribute: str(edited)})
            _, misses = run(changed)
            text = expected.group(1)
            new = [message for message in misses if text in message and message not in clean]
            if new:
                print(f"case {case.name}: fails with '{new[0]}'")
            else:
                print(f"case {case.name}: NOT CAUGHT, expected '{text}'")
                failed += 1
    print(f"{len(cases) - failed} of {len(cases)} bad inputs caught")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings")
    parser.add_argument("--floorplan")
    parser.add_argument("--limits")
    parser.add_argument("--cases", help="folder of bad inputs to run instead of the check")
    arguments = parser.parse_args()
    arguments.settings = arguments.settings or f"flow/{arguments.level}_settings.tcl"
    arguments.floorplan = arguments.floorplan or f"flow/{arguments.level}_floorplan.tcl"
    arguments.limits = arguments.limits or f"signoff/{arguments.level}.limits.toml"
    if arguments.cases:
        return run_cases(arguments)
    notes, misses = run(arguments)
    report(notes, misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
