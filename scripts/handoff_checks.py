#!/usr/bin/env python3
import argparse
import os
import re
import sys

PERIOD_TOLERANCE_PS = 0.001


# FUNC CONSTRAINTS
# A handed-off func SDC must hold its clocks itself, at the grade's period, and source no file.
def sdc_figures(path, clock):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    periods = [float(value) for value in
               re.findall(rf"^\s*create_clock\b(?=.*\s-name\s+{re.escape(clock)}\s)(?=.*\s-period\s+(\S+)).*$", text, re.M)]
    sources = re.findall(r"^\s*source\s+(.*)$", text, re.M)
    return periods, sources


def period(arguments):
    rows = []
    problems = []
    for level in arguments.levels:
        path = os.path.join(arguments.folder, level, f"{level}_func.sdc")
        view = f"{level}/{level}_func.sdc"
        if not os.path.isfile(path):
            problems.append(f"{view}: missing")
            rows.append([view, "-", "-", "FAIL"])
            continue
        periods, sources = sdc_figures(path, arguments.clock)
        failed = False
        if len(periods) != 1:
            problems.append(f"{view}: {len(periods)} create_clock lines for {arguments.clock}")
            failed = True
        elif abs(periods[0] - arguments.period) > PERIOD_TOLERANCE_PS:
            problems.append(f"{view}: {arguments.clock} period {periods[0]:g} ps, not {arguments.period:g} ps")
            failed = True
        if sources:
            problems.append(f"{view}: sources {', '.join(sources)}")
            failed = True
        rows.append([view, " ".join(f"{value:g}" for value in periods) or "none", str(len(sources)),
                     "FAIL" if failed else "pass"])

    header = ["view", f"{arguments.clock} period ps ({arguments.period:g})", "files sourced", "verdict"]
    print_table(header, rows)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"handed-off func constraints: {'FAILED' if problems else 'passed'}")
    return 1 if problems else 0


# ABSTRACT
# The outline and, for every pin, its direction and its shapes by layer.
def read_abstract(path, macro):
    if not os.path.isfile(path):
        sys.exit(f"abstract: {path} is missing")
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = " ".join(words[1:])
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            pins[pin]["shapes"].append((layer, words[0], tuple(float(value) for value in words[1:])))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
        elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if size is None:
        sys.exit(f"abstract: {path} holds no MACRO {macro} with a SIZE")
    return size, pins


def abstract(arguments):
    reference_size, reference = read_abstract(arguments.reference, arguments.macro)
    size, pins = read_abstract(arguments.abstract, arguments.macro)
    problems = []
    if size != reference_size:
        problems.append(f"SIZE {size}, not {reference_size}")
    for name in sorted(set(reference) - set(pins)):
        problems.append(f"PIN {name} missing")
    for name in sorted(set(pins) - set(reference)):
        problems.append(f"PIN {name} added")
    for name in sorted(set(pins) & set(reference)):
        if pins[name]["direction"] != reference[name]["direction"]:
            problems.append(f"PIN {name} direction {pins[name]['direction']}, not {reference[name]['direction']}")
        if pins[name]["shapes"] != reference[name]["shapes"]:
            problems.append(f"PIN {name} shapes differ: {shape_text(pins[name]['shapes'])}, "
                            f"not {shape_text(reference[name]['shapes'])}")

    print(f"{arguments.abstract} against {arguments.reference}: SIZE {size}, {len(pins)} pins "
          f"({len(reference)} in the reference)")
    for problem in problems[:arguments.most]:
        print(f"FAIL {problem}")
    if len(problems) > arguments.most:
        print(f"FAIL and {len(problems) - arguments.most} more")
    print(f"abstract outline and pins: {'FAILED' if problems else 'passed'}")
    return 1 if problems else 0


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {' '.join(f'{value:g}' for value in points)}" for layer, kind, points in shapes) \
        or "none"


def print_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    constraints = commands.add_parser("period", help="clock period and sources of each level's func SDC")
    constraints.add_argument("folder", help="the views folder")
    constraints.add_argument("levels", nargs="+")
    constraints.add_argument("--clock", default="core_clk")
    constraints.add_argument("--period", type=float, required=True, help="ps")
    outline = commands.add_parser("abstract", help="outline and pins of a LEF abstract against a reference")
    outline.add_argument("reference")
    outline.add_argument("abstract")
    outline.add_argument("--macro", default="channel")
    outline.add_argument("--most", type=int, default=20, help="differences listed")
    arguments = parser.parse_args()
    sys.exit(period(arguments) if arguments.command == "period" else abstract(arguments))


if __name__ == "__main__":
    main()
