#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
LANE_GROUPS = {"channel": 2, "whirligig": 8}

# Port classes that must carry arcs in every timing view, by level. A class names the ports by
# prefix, and every port of it must have at least one arc, unless listed as unused.
PORT_CLASSES = {
    "channel": {
        "host": ("host_wr_valid", "host_wr_ready", "host_wr_data", "host_rd_valid", "host_rd_data", "host_rd_error"),
        "tsv": ("tsv_rx_data", "tsv_tx_data", "tsv_tx_fclk"),
        "control": ("core_rst_n", "cfg_", "event_"),
        "scan": ("scan_in", "scan_out"),
    },
    "whirligig": {
        "host": ("host_wr_valid", "host_wr_ready", "host_wr_data", "host_rd_valid", "host_rd_data", "host_rd_error"),
        "tsv": ("tsv_rx_data", "tsv_tx_data", "tsv_tx_fclk"),
        "ahb": ("ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready",
                "ahb_hresp", "ahb_hrdata", "irq"),
        "scan": ("scan_in", "scan_out"),
    },
}

# HTRANS[0] tells a sequential transfer from a non-sequential one, and the slave serves both alike.
UNUSED_PORTS = {"whirligig": {"ahb_htrans[0]"}}


class Unreadable(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.values = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){};:,]')


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(take())
                take(";")
                group.values[name] = " ".join(words).strip('"')
            elif tokens[position] == "(":
                take("(")
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    take(";")
                    group.values[name] = args
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")

    take("library")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    body(library)
    take("}")
    return library


def cell_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def numbers(text):
    return [float(value) for value in ",".join(text).replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


# A table's value where each of its variables takes the given value.
def table_value(library, table, variables):
    template = {}
    if table.args and table.args[0] != "scalar":
        matches = [group for group in library.find("lu_table_template") if group.args[0] == table.args[0]]
        if not matches:
            raise Unreadable(f"no template {table.args[0]}")
        template = matches[0].values
    names = [template[key] for key in ("variable_1", "variable_2") if key in template]
    axes = []
    for count, name in enumerate(names, 1):
        axes.append(numbers(table.values.get(f"index_{count}", template.get(f"index_{count}"))))
    values = numbers(table.values["values"])
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0], values, variables[names[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, variables[names[1]]) for row in rows]
    return interpolate(axes[0], column, variables[names[0]])


def arcs(pin, related, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.values.get("timing_type") == timing_type and timing.values.get("related_pin", "") == related]


# MANIFEST
def expected_views(level):
    views = [(f"{level}.gds", "GDS", "-", "-"), (f"{level}.lef", "LEF", "-", "-"), (f"{level}.v", "netlist", "-", "-")]
    views += [(f"{level}_{corner}.spef", "SPEF", "-", corner.upper()) for corner in ("ss", "ff")]
    for mode in MODES:
        prefix = f"{level}_shift_" if mode == "shift" else f"{level}_"
        views += [(f"{prefix}{corner}.lib", "Liberty", mode, corner.upper()) for corner in CORNERS]
    views += [(f"{level}_{mode}.sdc", "SDC", mode, "-") for mode in MODES]
    views += [(f"{level}.sdc", "SDC", "both", "-"), ("common.sdc", "SDC", "both", "-"), ("sdc.tcl", "SDC", "both", "-")]
    return views


def check_liberty(path, level):
    problems = []
    library = read_liberty(path)
    stem = os.path.basename(path)[:-len(".lib")]
    if library.args[0] != stem:
        problems.append(f"library is named {library.args[0]}, not {stem}")
    cells = library.find("cell")
    if [cell.args[0] for cell in cells] != [level]:
        return problems + [f"cells {[cell.args[0] for cell in cells]}, not {level} alone"]
    pins = cell_pins(cells[0])

    # Clock pins
    clocks = ["core_clk"] + [f"tsv_rx_strb[{group}]" for group in range(LANE_GROUPS[level])]
    if level == "whirligig":
        clocks.append("hclk")
    for name in clocks:
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no pin {name}")
        elif pin.values.get("clock") != "true":
            problems.append(f"{name} is not a clock pin")
        elif not (arcs(pin, "", "min_clock_tree_path") and arcs(pin, "", "max_clock_tree_path")):
            problems.append(f"{name} has no clock tree delay")

    # Port classes
    for name, prefixes in PORT_CLASSES[level].items():
        members = [pin for pin in pins if pin.startswith(prefixes)]
        bare = [pin for pin in members if not pins[pin].find("timing") and pin not in UNUSED_PORTS.get(level, ())]
        if not members:
            problems.append(f"no {name} ports")
        elif bare:
            problems.append(f"{len(bare)} of {len(members)} {name} ports have no arc: {', '.join(sorted(bare)[:4])}")
    return problems


def check_view(path, kind, level):
    if kind == "Liberty":
        return check_liberty(path, level)
    if kind in ("LEF", "netlist"):
        with open(path) as file:
            text = file.read()
        pattern = rf"^MACRO\s+{level}\s*$" if kind == "LEF" else rf"^module\s+{level}\b"
        return [] if re.search(pattern, text, re.M) else [f"no {kind} of {level}"]
    with open(path, "rb") as file:
        head = file.read(1 << 12)
    if kind == "GDS" and not head.startswith(b"\x00\x06\x00\x02"):
        return ["no GDS header record"]
    text = head.decode("latin-1")
    if kind == "SPEF" and not (text.startswith("*SPEF") and re.search(rf'^\*DESIGN\s+"?{level}"?\s*$', text, re.M)):
        return [f"no SPEF header for {level}"]
    return []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return commit.stdout.strip() + (" with local changes" if changes.stdout.strip() else "")


def manifest(arguments):
    rows = []
    problems = []
    for level in arguments.levels:
        for name, kind, mode, corner in expected_views(level):
            path = os.path.join(arguments.folder, level, name)
            view = f"{level}/{name}"
            if not os.path.isfile(path):
                problems.append(f"{view}: missing")
                continue
            size = os.path.getsize(path)
            if size == 0:
                problems.append(f"{view}: empty")
                continue
            try:
                problems += [f"{view}: {problem}" for problem in check_view(path, kind, level)]
            except (Unreadable, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
                problems.append(f"{view}: unreadable ({error})")
            rows.append([level, name, kind, mode, corner, str(size), sha256(path)])

    revision = source_revision()
    with open(os.path.join(arguments.folder, "manifest.tsv"), "w") as table:
        table.write(f"# views of {revision}\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    header = ["level", "view", "kind", "mode", "corner", "bytes", "SHA-256"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"views of {revision} in {arguments.folder}")
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())

    # The kit has one set of extraction rules, so the SS and FF parasitics must be the same file.
    digests = {(row[0], row[1]): row[6] for row in rows}
    for level in arguments.levels:
        pair = [digests.get((level, f"{level}_{corner}.spef")) for corner in ("ss", "ff")]
        if None not in pair:
            same = pair[0] == pair[1]
            print(f"{level}: SS and FF parasitics are {'one extraction' if same else 'different files'}")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"view manifest: {'FAILED' if problems else 'passed'}")
    return 1 if problems else 0


# ABSTRACT AGAINST FLAT
DELAY_POINT = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}


def read_flat(path):
    figures = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
            figures.append((fields[0], fields[1], fields[2], float(fields[3])))
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def constraint(library, pins, port, related, timing_type):
    found = arcs(pins[port], related, timing_type)
    if not found:
        raise Unreadable(f"no {timing_type} arc on {port} from {related}")
    return max(table_value(library, table, DELAY_POINT) for arc in found for table in arc.groups
               if table.kind in ("rise_constraint", "fall_constraint"))


# Late arcs stand in plain groups and early ones in groups with an sdf_cond.
def output_delay(library, pins, port, related, load, early):
    found = [arc for arc in arcs(pins[port], related, "rising_edge") if ("sdf_cond" in arc.values) == early]
    if not found:
        raise Unreadable(f"no {'early' if early else 'late'} arc on {port} from {related}")
    point = dict(DELAY_POINT, total_output_net_capacitance=load)
    values = [table_value(library, table, point) for arc in found for table in arc.groups
              if table.kind in ("cell_rise", "cell_fall")]
    return min(values) if early else max(values)


def clock_tree_delay(library, pins, clock, timing_type):
    found = arcs(pins[clock], "", timing_type)
    if not found:
        raise Unreadable(f"no {timing_type} on {clock}")
    return table_value(library, [table for table in found[0].groups if table.kind == "cell_rise"][0], DELAY_POINT)


def corner_figures(library, flat):
    pins = cell_pins(library.find("cell")[0])
    loads = {port: value for figure, port, related, value in flat if figure == "load"}
    requirements = {}
    figures = []
    for figure, port, related, value in flat:
        if figure in ("setup", "hold"):
            abstract = constraint(library, pins, port, related, f"{figure}_rising")
            requirements.setdefault((port, related), []).append((abstract, value))
            figures.append((f"{figure} requirement", f"{port} against {related}", abstract, value))
        elif " output" in figure:
            abstract = output_delay(library, pins, port, related, loads[port], figure.startswith("earliest"))
            figures.append((f"clock to output, {figure.replace(' output', '')}",
                            f"{port} from {related}, {loads[port]:g} fF", abstract, value))
        elif figure.startswith(("earliest", "latest")):
            timing_type = "min_clock_tree_path" if figure.startswith("earliest") else "max_clock_tree_path"
            abstract = clock_tree_delay(library, pins, port, timing_type)
            figures.append((f"insertion, {figure}", port, abstract, value))
        elif figure.startswith("mean"):
            figures.append((f"insertion, {figure}", port, None, value))
        elif figure != "load":
            raise Unreadable(f"unknown figure {figure}")

    # The window in which data must be valid at the pins is the sum of setup and hold.
    for (port, related), pair in requirements.items():
        if len(pair) == 2:
            figures.append(("window", f"{port} against {related}", pair[0][0] + pair[1][0], pair[0][1] + pair[1][1]))
    return figures


def compare(arguments):
    header = ["corner", "figure", "port", "abstract ps", "flat ps", "difference ps", "difference %", ""]
    rows = []
    failed = False
    over = 0
    for corner in ("SS", "FF"):
        try:
            flat = read_flat(os.path.join(arguments.flat, f"flat_{corner}.tsv"))
            prefix = f"{arguments.level}_shift_" if arguments.mode == "shift" else f"{arguments.level}_"
            library = read_liberty(os.path.join(arguments.folder, arguments.level, f"{prefix}{corner.lower()}.lib"))
            figures = corner_figures(library, flat)
        except (OSError, Unreadable, KeyError, IndexError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            failed = True
            continue
        for figure, port, abstract, value in figures:
            if abstract is None:
                rows.append([corner, figure, port, "-", f"{value:.1f}", "-", "-", ""])
                continue
            difference = abstract - value
            share = 100.0 * difference / abs(value) if value else float("inf")
            flag = "over 1%" if abs(share) > arguments.tolerance else ""
            over += bool(flag)
            rows.append([corner, figure, port, f"{abstract:.1f}", f"{value:.1f}", f"{difference:+.1f}",
                         f"{share:+.2f}", flag])

    with open(os.path.join(arguments.flat, "comparison.tsv"), "w") as table:
        for row in [header] + rows:
            table.write("\t".join(row) + "\n")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    print(f"abstract against flat: {over} figures differ by more than {arguments.tolerance:g}%"
          + ("" if not failed else ", and some could not be compared: FAILED"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("manifest")
    listing.add_argument("folder")
    listing.add_argument("levels", nargs="+")
    comparison = commands.add_parser("compare")
    comparison.add_argument("folder")
    comparison.add_argument("flat")
    comparison.add_argument("level")
    comparison.add_argument("--mode", choices=MODES, default="func")
    comparison.add_argument("--tolerance", type=float, default=1.0, help="percent")
    arguments = parser.parse_args()
    sys.exit(manifest(arguments) if arguments.command == "manifest" else compare(arguments))


if __name__ == "__main__":
    main()
