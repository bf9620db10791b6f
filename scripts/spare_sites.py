#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

REGISTER = re.compile(r"^(SDFH|DFF|DLL|ICG)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")

# CLUSTERS BESIDE UNITS
# The top's clusters that must stand beside a unit start at the mean place of that unit's
# registers and may move by this much when the rest are spread.
BESIDE_REACH_UM = 8.0
REACH_UM = 25.0
RAM_HEIGHT_UM = 42.0


def read_def(path):
    units = 1000
    registers = []
    macros = []
    rows = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    sys.exit(f"unparsed row: {line.strip()}")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, _, x, y, _ = match.groups()
                if name.startswith("spare_"):
                    sys.exit(f"{path} holds spares already ({name})")
                x_um, y_um = int(x) / units, int(y) / units
                if REGISTER.match(master):
                    registers.append((name, x_um, y_um))
                elif master == "channel" or master.startswith("fakeram"):
                    macros.append((name, master, x_um, y_um))
    if not rows or not registers:
        sys.exit(f"{path}: no rows or no registers read")
    return units, registers, macros, rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def farthest(registers, centres):
    return max(registers, key=lambda register: min(distance(register[1:], centre) for centre in centres))


def channel_sites(rows):
    x_min = min(row[0] for row in rows) / 1000
    x_max = max(row[2] for row in rows) / 1000
    y_min = min(row[1] for row in rows) / 1000
    y_max = (max(row[1] for row in rows) + 270) / 1000
    sites = []
    for row in range(2):
        for column in range(5):
            x = x_min + (column + 0.5) * (x_max - x_min) / 5
            y = y_min + (row + 0.5) * (y_max - y_min) / 2
            sites.append((x, y, f"grid column {column}, row {row}"))
    return sites


def mean_place(registers, prefixes):
    places = [(x, y) for name, x, y in registers if name.startswith(tuple(prefixes))]
    if not places:
        sys.exit(f"no register under {prefixes}")
    return statistics.mean(x for x, _ in places), statistics.mean(y for _, y in places)


def top_sites(registers, macros, rows, count):
    sites = [
        (*mean_place(registers, ["u_register_bridge", "u_control_registers"]), "AHB bridge and register file"),
        (*mean_place(registers, ["u_repair_queue", "u_irq_output"]), "repair queue and interrupt"),
    ]

    # The gap between the SRAM pairs of event units 1 and 2 reaches the east core edge.
    rams = [(x, y) for name, master, x, y in macros if master.startswith("fakeram")]
    middle = (min(y for _, y in rams) + max(y for _, y in rams) + RAM_HEIGHT_UM) / 2
    lower = max(y for _, y in rams if y < middle) + RAM_HEIGHT_UM
    upper = min(y for _, y in rams if y > middle)
    east = max(row[2] for row in rows) / 1000
    sites.append(((min(x for x, _ in rams) + east) / 2, (lower + upper) / 2, "mid-height gap"))

    for unit in range(4):
        sites.append((*mean_place(registers, [f"u_event_unit_{unit}.u_counter_engine"]), f"event unit {unit} counter engine"))
        sites.append((*mean_place(registers, [f"u_event_unit_{unit}.u_log_writer"]), f"event unit {unit} log writer"))
    beside = len(sites)

    # FREE CLUSTERS
    # Each goes to the register farthest from every cluster so far, then all are moved to the
    # middle of the registers nearest to them (in x+y and x-y, where Manhattan distance is the larger
    # of the two), those beside a unit by BESIDE_REACH_UM at most.
    while len(sites) < count:
        name, x, y = farthest(registers, [site[:2] for site in sites])
        sites.append((x, y, "spread"))
    starts = [site[:2] for site in sites]
    for _ in range(30):
        nearest = {index: [] for index in range(len(sites))}
        for _, x, y in registers:
            index = min(range(len(sites)), key=lambda index: distance((x, y), sites[index]))
            nearest[index].append((x, y))
        for index, places in nearest.items():
            if not places:
                continue
            sums = [x + y for x, y in places]
            differences = [x - y for x, y in places]
            middle_sum = (min(sums) + max(sums)) / 2
            middle_difference = (min(differences) + max(differences)) / 2
            x, y = (middle_sum + middle_difference) / 2, (middle_sum - middle_difference) / 2
            if index < beside:
                moved = distance((x, y), starts[index])
                if moved > BESIDE_REACH_UM:
                    x = starts[index][0] + (x - starts[index][0]) * BESIDE_REACH_UM / moved
                    y = starts[index][1] + (y - starts[index][1]) * BESIDE_REACH_UM / moved
            sites[index] = (x, y, sites[index][2])
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["channel", "whirligig"])
    parser.add_argument("def_file")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, registers, macros, rows = read_def(arguments.def_file)
    if arguments.level == "channel":
        sites = channel_sites(rows)
    else:
        sites = top_sites(registers, macros, rows, arguments.clusters)
    if len(sites) != arguments.clusters:
        sys.exit(f"{len(sites)} sites for {arguments.clusters} clusters")

    name, x, y = farthest(registers, [site[:2] for site in sites])
    reach = min(distance((x, y), site) for site in sites)
    with open(arguments.out, "w") as out:
        for index, (x, y, note) in enumerate(sites):
            out.write(f"{index}\t{x:.3f}\t{y:.3f}\t{note}\n")
    print(f"{len(sites)} sites, farthest register {name} at {reach:.1f} um")
    if reach > REACH_UM:
        sys.exit(f"the sites leave {name} {reach:.1f} um from its nearest cluster")


if __name__ == "__main__":
    main()
