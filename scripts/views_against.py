#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import fnmatch
import itertools
import math
import os
import re
import sys

VIEWS = ("{level}_ss.lib", "{level}_tt.lib", "{level}_ff.lib",
         "{level}_shift_ss.lib", "{level}_shift_tt.lib", "{level}_shift_ff.lib")

# TOLERANCES
TIME_ABSOLUTE = 0.5      # ps
TIME_SHARE = 0.01        # of the first view's value
CAPACITANCE = 0.05       # fF
CAPACITANCE_SHARE = 0.01 # of the first view's value
AREA = 0.001             # um2
LISTED = 8               # differences listed by kind, per view

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
VARIABLES = {"input_net_transition": "time", "related_pin_transition": "time", "constrained_pin_transition": "time",
             "total_output_net_capacitance": "capacitance"}
ARC_KEY = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
PIN_NUMBERS = {"capacitance": "capacitance", "rise_capacitance": "capacitance", "fall_capacitance": "capacitance",
               "max_capacitance": "capacitance", "min_capacitance": "capacitance",
               "max_transition": "time", "min_transition": "time"}
PIN_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
PIN_TEXT = ("direction", "clock", "same_signal", "function", "three_state")
CELL_TEXT = ("is_macro_cell", "timing_model_type", "dont_use", "dont_touch", "interface_timing")

# PORT CLASSES
# Bounded ports fail beyond the bound on their arcs' values, and beyond the tolerance above on their
# pin attributes and table indices. Given and other ports are compared alike and never fail on a
# value, but their largest difference is given and every value beyond the tolerance is listed.
CLASSES = ("bounded", "given", "other")
DEFAULT_POLICY = {"bounded": ("*",), "given": (), "other": (), "time": (TIME_ABSOLUTE, TIME_SHARE),
                  "given_view": False, "given_area": False, "explicit": False}

# Library attributes that carry no timing, or whose units are already applied to every number.
LIBRARY_IGNORED = ("comment", "date", "revision", "time_unit", "capacitive_load_unit")


class Unparsed(Exception):
    pass


# LIBERTY SYNTAX
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = []
        self.groups = []


TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|[(){};:,]|[^\s(){};:,"]+|"')


def tokenize(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    if '"' in tokens:
        raise Unparsed("a string without its closing quote")
    return tokens


def read_liberty(path):
    tokens = tokenize(path)
    count = len(tokens)
    position = 0

    def peek():
        if position >= count:
            raise Unparsed("the file ends inside a group")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise Unparsed(f"'{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def arguments():
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(token[1:-1] if token.startswith('"') else token)
        take(")")
        return args

    def body(group):
        while peek() != "}":
            name = take()
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
                raise Unparsed(f"'{name}' where a statement starts, in {group.kind}({','.join(group.args)})")
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(take())
                take(";")
                if name in group.simple:
                    raise Unparsed(f"{name} given twice in {group.kind}({','.join(group.args)})")
                group.simple[name] = " ".join(word.strip('"') for word in words)
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take(";")
                    group.complex.append((name, args))
            else:
                raise Unparsed(f"'{peek()}' after '{name}' in {group.kind}({','.join(group.args)})")

    take("library")
    library = Group("library", arguments())
    take("{")
    body(library)
    take("}")
    if position != count:
        raise Unparsed(f"text after the library group at token {position}")
    return library


# LIBERTY CONTENT
def numbers(texts, scale=1.0):
    values = []
    for text in texts:
        for field in text.split(","):
            field = field.strip()
            if field:
                values.append(float(field) * scale)
    return values


def scale_of(library):
    time = library.simple.get("time_unit", "1ns").replace(" ", "")
    if time not in TIME_UNITS:
        raise Unparsed(f"time unit {time}")
    loads = [args for name, args in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
        raise Unparsed(f"capacitive load unit {loads}")
    return {"time": TIME_UNITS[time], "capacitance": float(loads[0][0]) * CAPACITANCE_UNITS[loads[0][1].lower()]}


def templates_of(library):
    templates = {"scalar": ((), ())}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables = []
        indices = []
        for number in (1, 2, 3):
            variable = group.simple.get(f"variable_{number}")
            if variable is None:
                break
            if variable not in VARIABLES:
                raise Unparsed(f"template {group.args[0]}: variable {variable}")
            variables.append(variable)
            index = [args for name, args in group.complex if name == f"index_{number}"]
            indices.append(index[0] if index else None)
        templates[group.args[0]] = (tuple(variables), tuple(indices))
    return templates


# A table by content: its variables, its index values and its values, in ps and fF.
def read_table(group, templates, scale):
    if len(group.args) != 1 or group.args[0] not in templates:
        raise Unparsed(f"{group.kind} on template {group.args}")
    variables, template_indices = templates[group.args[0]]
    own = {name: args for name, args in group.complex}
    extra = set(own) - {"values", "index_1", "index_2", "index_3"}
    if extra or group.simple or group.groups:
        raise Unparsed(f"{group.kind}: {sorted(extra) + sorted(group.simple)}")
    indices = []
    for number, variable in enumerate(variables, 1):
        texts = own.get(f"index_{number}", template_indices[number - 1])
        if texts is None:
            raise Unparsed(f"{group.kind}({group.args[0]}): no index_{number}")
        index = numbers(texts, scale[VARIABLES[variable]])
        if any(low >= high for low, high in zip(index, index[1:])):
            raise Unparsed(f"{group.kind}({group.args[0]}): index_{number} not increasing")
        indices.append(index)
    if "values" not in own:
        raise Unparsed(f"{group.kind}({group.args[0]}): no values")
    values = numbers(own["values"], scale["time"])
    if len(values) != math.prod(len(index) for index in indices):
        raise Unparsed(f"{group.kind}({group.args[0]}): {len(values)} values for index sizes "
                       f"{[len(index) for index in indices]}")
    return variables, indices, values


def arc_label(pin, key):
    related, timing_type, sense, when, condition = key
    words = [pin, timing_type or "combinational"]
    if related:
        words.append(f"from {related}")
    if sense:
        words.append(sense)
    if when:
        words.append(f"when {when}")
    if condition:
        words.append(f"sdf_cond {condition}")
    return " ".join(words)


def read_pin(group, templates, scale):
    pin = {"numbers": {}, "text": {}, "arcs": {}}
    for name, value in group.simple.items():
        if name in PIN_NUMBERS:
            pin["numbers"][name] = (PIN_NUMBERS[name], [float(value) * scale[PIN_NUMBERS[name]]])
        elif name in PIN_TEXT:
            pin["text"][name] = value
        else:
            raise Unparsed(f"pin {group.args[0]}: attribute {name}")
    for name, args in group.complex:
        if name not in PIN_RANGES:
            raise Unparsed(f"pin {group.args[0]}: attribute {name}")
        pin["numbers"][name] = ("capacitance", numbers(args, scale["capacitance"]))
    for timing in group.groups:
        if timing.kind != "timing" or timing.args or timing.complex:
            raise Unparsed(f"pin {group.args[0]}: group {timing.kind}")
        extra = set(timing.simple) - set(ARC_KEY)
        if extra:
            raise Unparsed(f"pin {group.args[0]}: timing attribute {sorted(extra)}")
        key = tuple(timing.simple.get(name, "") for name in ARC_KEY)
        key = (" ".join(sorted(key[0].split())),) + key[1:]
        if key in pin["arcs"]:
            raise Unparsed(f"two arcs {arc_label(group.args[0], key)}")
        tables = {}
        for table in timing.groups:
            if table.kind not in TABLES or table.kind in tables:
                raise Unparsed(f"{arc_label(group.args[0], key)}: table {table.kind}")
            tables[table.kind] = read_table(table, templates, scale)
        pin["arcs"][key] = tables
    return pin


def read_view(path):
    library = read_liberty(path)
    scale = scale_of(library)
    templates = templates_of(library)
    view = {"header": {}, "types": {}, "cells": {}}
    for name, value in library.simple.items():
        if name not in LIBRARY_IGNORED:
            view["header"][name] = value
    for name, args in library.complex:
        if name not in LIBRARY_IGNORED:
            view["header"].setdefault(name, []).append(",".join(args))
    for group in library.groups:
        if group.kind == "type":
            view["types"][group.args[0]] = group.simple
        elif group.kind == "cell":
            view["cells"][group.args[0]] = read_cell(group, templates, scale)
        elif group.kind != "lu_table_template":
            raise Unparsed(f"library group {group.kind}")
    return view


def read_cell(group, templates, scale):
    cell = {"area": None, "text": {}, "pg_pins": {}, "buses": {}, "pins": {}}
    for name, value in group.simple.items():
        if name == "area":
            cell["area"] = float(value)
        elif name in CELL_TEXT:
            cell["text"][name] = value
        else:
            raise Unparsed(f"cell {group.args[0]}: attribute {name}")
    if group.complex:
        raise Unparsed(f"cell {group.args[0]}: attribute {group.complex[0][0]}")
    members = []
    for child in group.groups:
        if child.kind == "pg_pin":
            cell["pg_pins"][child.args[0]] = child.simple
        elif child.kind == "pin":
            members.append(child)
        elif child.kind == "bus":
            bus = dict(child.simple)
            if child.complex or any(grandchild.kind != "pin" for grandchild in child.groups):
                raise Unparsed(f"bus {child.args[0]}: more than pins")
            bus["capacitance"] = float(bus.get("capacitance", 0.0)) * scale["capacitance"]
            cell["buses"][child.args[0]] = bus
            members += child.groups
        else:
            raise Unparsed(f"cell {group.args[0]}: group {child.kind}")
    for member in members:
        if len(member.args) != 1 or ":" in member.args[0] or member.args[0] in cell["pins"]:
            raise Unparsed(f"pin {member.args}")
        cell["pins"][member.args[0]] = read_pin(member, templates, scale)
    return cell


# LIBERTY COMPARISON
def allowed(kind, value):
    if kind == "time":
        return max(TIME_ABSOLUTE, TIME_SHARE * abs(value))
    return max(CAPACITANCE, CAPACITANCE_SHARE * abs(value))


def coordinates(indices, position):
    point = []
    for index in reversed(indices):
        position, place = divmod(position, len(index))
        point.append(f"{index[place]:g}")
    return "(" + ", ".join(reversed(point)) + ")"


# Values stand in row-major order of the indices.
def evaluate(indices, values, point):
    corners = [(0, 1.0)]
    for index, value in zip(indices, point):
        size = len(index)
        if size == 1:
            continue
        lower = min(max(bisect.bisect_right(index, value) - 1, 0), size - 2)
        share = (value - index[lower]) / (index[lower + 1] - index[lower])
        corners = [(offset * size + lower + step, weight * (share if step else 1.0 - share))
                   for offset, weight in corners for step in (0, 1)]
    return sum(values[offset] * weight for offset, weight in corners)


class Tally:
    def __init__(self, policy=DEFAULT_POLICY):
        self.arcs = 0
        self.regridded = 0
        self.only_a = []
        self.only_b = []
        self.over = []
        self.other = []
        self.largest = {"time": (0.0, None), "capacitance": (0.0, None)}
        self.policy = policy
        self.port_class = "bounded"
        self.members = {group: [] for group in CLASSES}
        self.class_arcs = {group: 0 for group in CLASSES}
        self.class_largest = {group: {"arc": (0.0, None), "time": (0.0, None), "capacitance": (0.0, None)}
                              for group in CLASSES}
        self.beyond = {group: [] for group in CLASSES}
        self.given_area = []

    # Given patterns come first, then other, then bounded, so that a named exception wins over a family.
    def classify(self, pin):
        if self.policy["given_view"]:
            return "given"
        for group in ("given", "other", "bounded"):
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.policy[group]):
                return group
        return None

    def bound(self, value):
        absolute, share = self.policy["time"]
        return max(absolute, share * abs(value))

    def numbers(self, kind, where, first, second, indices=None, arc=False):
        if len(first) != len(second):
            self.other.append(f"{where}: {len(first)} values against {len(second)}")
            return
        group = self.port_class
        measure = "arc" if arc and kind == "time" else kind
        largest = self.class_largest[group]
        for position, (a, b) in enumerate(zip(first, second)):
            difference = abs(b - a)
            limit = self.bound(a) if measure == "arc" and group == "bounded" else allowed(kind, a)
            if difference <= largest[measure][0] and difference <= limit:
                continue
            if len(first) == 1:
                label = where
            elif indices:
                label = f"{where} at {coordinates(indices, position)}"
            else:
                label = f"{where}[{position}]"
            if difference > self.largest[kind][0]:
                self.largest[kind] = (difference, f"{label}: {a:g} against {b:g}")
            if difference > largest[measure][0]:
                largest[measure] = (difference, f"{label}: {a:g} against {b:g}")
            if difference > limit + 1e-9:
                unit = "ps" if kind == "time" else "fF"
                found = self.over if group == "bounded" else self.beyond[group]
                found.append((difference / limit,
                              f"{label}: {a:g} against {b:g}, {difference:.3g} {unit} over {limit:.3g}"))

    # The view writer picks each table's inner index points by itself, so that two tables of one
    # arc can sample it at different points. Such tables are compared at the points of both, each
    # table interpolated where it has no point of its own.
    def table(self, where, variables, first, second):
        indices_a, values_a = first
        indices_b, values_b = second
        kinds = [VARIABLES[variable] for variable in variables]
        for number, kind in enumerate(kinds):
            ends = [indices_a[number][0], indices_a[number][-1]], [indices_b[number][0], indices_b[number][-1]]
            self.numbers(kind, f"{where} index_{number + 1} ends", *ends)
        same = all(len(a) == len(b) and all(abs(y - x) <= allowed(kind, x) for x, y in zip(a, b))
                   for a, b, kind in zip(indices_a, indices_b, kinds))
        if same:
            self.numbers("time", where, values_a, values_b, indices_a, arc=True)
            return
        self.regridded += 1
        grid = []
        for a, b in zip(indices_a, indices_b):
            low, high = max(a[0], b[0]), min(a[-1], b[-1])
            grid.append(sorted({value for value in a + b if low <= value <= high}))
        points = list(itertools.product(*grid))
        self.numbers("time", f"{where} on both grids", [evaluate(indices_a, values_a, point) for point in points],
                     [evaluate(indices_b, values_b, point) for point in points], grid, arc=True)


def compare_pins(name, first, second, tally):
    group = tally.classify(name)
    if group is None:
        tally.other.append(f"pin {name} in no port class")
        group = "other"
    tally.port_class = group
    tally.members[group].append(name)
    for attribute in sorted(set(first["text"]) | set(second["text"])):
        a, b = first["text"].get(attribute), second["text"].get(attribute)
        if a != b:
            tally.other.append(f"pin {name} {attribute}: {a} against {b}")
    for attribute in sorted(set(first["numbers"]) | set(second["numbers"])):
        if attribute not in first["numbers"] or attribute not in second["numbers"]:
            tally.other.append(f"pin {name} {attribute}: only in {'A' if attribute in first['numbers'] else 'B'}")
            continue
        kind, a = first["numbers"][attribute]
        tally.numbers(kind, f"pin {name} {attribute}", a, second["numbers"][attribute][1])

    for key in sorted(set(first["arcs"]) | set(second["arcs"])):
        label = arc_label(name, key)
        if key not in second["arcs"]:
            tally.only_a.append(label)
            continue
        if key not in first["arcs"]:
            tally.only_b.append(label)
            continue
        tally.arcs += 1
        tally.class_arcs[group] += 1
        tables_a, tables_b = first["arcs"][key], second["arcs"][key]
        for table in sorted(set(tables_a) | set(tables_b)):
            if table not in tables_a or table not in tables_b:
                tally.other.append(f"{label}: {table} only in {'A' if table in tables_a else 'B'}")
                continue
            variables_a, indices_a, values_a = tables_a[table]
            variables_b, indices_b, values_b = tables_b[table]
            if variables_a != variables_b:
                tally.other.append(f"{label}: {table} on {variables_a} against {variables_b}")
                continue
            tally.table(f"{label}, {table}", variables_a, (indices_a, values_a), (indices_b, values_b))


def compare_views(first, second, tally):
    for name in sorted(set(first["header"]) | set(second["header"])):
        if first["header"].get(name) != second["header"].get(name):
            tally.other.append(f"library {name}: {first['header'].get(name)} against {second['header'].get(name)}")
    if first["types"] != second["types"]:
        tally.other.append("bus types differ")
    if set(first["cells"]) != set(second["cells"]):
        tally.other.append(f"cells {sorted(first['cells'])} against {sorted(second['cells'])}")
    for cell_name in sorted(set(first["cells"]) & set(second["cells"])):
        cell_a, cell_b = first["cells"][cell_name], second["cells"][cell_name]
        if cell_a["area"] is None or cell_b["area"] is None or abs(cell_a["area"] - cell_b["area"]) > AREA:
            text = f"cell {cell_name} area: {cell_a['area']} against {cell_b['area']}"
            if tally.policy["given_area"] and None not in (cell_a["area"], cell_b["area"]):
                tally.given_area.append(text)
            else:
                tally.other.append(text)
        for part in ("text", "pg_pins", "buses"):
            if cell_a[part] != cell_b[part]:
                names = sorted(name for name in set(cell_a[part]) | set(cell_b[part])
                               if cell_a[part].get(name) != cell_b[part].get(name))
                tally.other.append(f"cell {cell_name} {part.replace('_', ' ')} differ: {', '.join(names[:LISTED])}")
        pins_a, pins_b = cell_a["pins"], cell_b["pins"]
        for name in sorted(set(pins_a) - set(pins_b)):
            tally.other.append(f"pin {name} only in A")
        for name in sorted(set(pins_b) - set(pins_a)):
            tally.other.append(f"pin {name} only in B")
        for name in sorted(set(pins_a) & set(pins_b)):
            compare_pins(name, pins_a[name], pins_b[name], tally)


# LEF
# Statements that end at the line's end rather than at a semicolon.
OPEN_STATEMENTS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")


def lef_statements(path):
    statements = []
    words = []
    with open(path) as file:
        for line in file:
            for word in line.split("#", 1)[0].split():
                if word.endswith(";"):
                    if word != ";":
                        words.append(word[:-1])
                    statements.append(words)
                    words = []
                else:
                    words.append(word)
            if words and words[0] in OPEN_STATEMENTS:
                statements.append(words)
                words = []
    if words:
        raise Unparsed(f"unfinished statement {' '.join(words[:4])}")
    return statements


def read_lef(path):
    lef = {"units": None, "macros": {}}
    macro = pin = shapes = layer = None
    for words in lef_statements(path):
        head = words[0]
        if head in ("PORT", "OBS", "UNITS") and len(words) != 1 or head in ("MACRO", "PIN") and len(words) != 2:
            raise Unparsed(f"statement {' '.join(words[:4])}")

        # Ends of sections
        if head == "END":
            if len(words) == 1 and shapes is not None:
                shapes = layer = None
            elif len(words) == 2 and shapes is None and pin is not None and words[1] == pin["name"]:
                pin = None
            elif len(words) == 2 and shapes is None and pin is None and macro is not None and words[1] == macro["name"]:
                macro = None
            elif len(words) == 2 and macro is None and words[1] in ("UNITS", "LIBRARY", "PROPERTYDEFINITIONS"):
                continue
            else:
                raise Unparsed(f"{' '.join(words)} out of place")

        # Library
        elif macro is None:
            if head == "MACRO":
                if words[1] in lef["macros"]:
                    raise Unparsed(f"macro {words[1]} twice")
                macro = {"name": words[1], "text": {}, "pins": {}, "obstructions": set()}
                lef["macros"][words[1]] = macro
            elif head == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                lef["units"] = float(words[2])
            elif head not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "PROPERTYDEFINITIONS",
                              "MANUFACTURINGGRID"):
                raise Unparsed(f"statement {' '.join(words[:4])}")

        # Shapes of a port or of the obstructions
        elif shapes is not None:
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head in ("RECT", "POLYGON") and layer is not None:
                points = tuple(float(word) for word in words[1:])
                if head == "RECT" and len(points) != 4 or len(points) < 4 or len(points) % 2:
                    raise Unparsed(f"statement {' '.join(words)}")
                shapes.add((layer, head, points))
            else:
                raise Unparsed(f"shape statement {' '.join(words[:4])}")

        # Pin
        elif pin is not None:
            if head == "PORT":
                shapes = pin["shapes"]
            elif head in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin["text"][head] = words[1]
            else:
                raise Unparsed(f"pin {pin['name']}: statement {' '.join(words[:4])}")

        # Macro
        elif head == "PIN":
            if words[1] in macro["pins"]:
                raise Unparsed(f"pin {words[1]} twice")
            pin = {"name": words[1], "text": {}, "shapes": set()}
            macro["pins"][words[1]] = pin
        elif head == "OBS":
            shapes = macro["obstructions"]
        elif head in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["text"][head] = " ".join(words[1:])
        else:
            raise Unparsed(f"macro {macro['name']}: statement {' '.join(words[:4])}")

    if macro is not None:
        raise Unparsed(f"the file ends inside macro {macro['name']}")
    if lef["units"] is None:
        raise Unparsed("no DATABASE MICRONS")
    return lef


# Shapes on the database grid, so that a written 0.1 and 0.10 are one coordinate.
def on_grid(shapes, units):
    return {(layer, kind, tuple(round(value * units) for value in points)) for layer, kind, points in shapes}


def shape_text(shape, units):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(f'{value / units:g}' for value in points)}"


def compare_lef(path_a, path_b, level):
    first, second = read_lef(path_a), read_lef(path_b)
    differences = []
    if first["units"] != second["units"]:
        differences.append(f"database units {first['units']:g} against {second['units']:g}")
    if level not in first["macros"]:
        raise Unparsed(f"no macro {level} in A")
    for name in sorted(set(first["macros"]) | set(second["macros"])):
        if name not in first["macros"] or name not in second["macros"]:
            differences.append(f"macro {name} only in {'A' if name in first['macros'] else 'B'}")
            continue
        macro_a, macro_b = first["macros"][name], second["macros"][name]
        for key in sorted(set(macro_a["text"]) | set(macro_b["text"])):
            if macro_a["text"].get(key) != macro_b["text"].get(key):
                differences.append(f"macro {name} {key}: {macro_a['text'].get(key)} against {macro_b['text'].get(key)}")
        pins_a, pins_b = macro_a["pins"], macro_b["pins"]
        for pin in sorted(set(pins_a) ^ set(pins_b)):
            differences.append(f"pin {pin} only in {'A' if pin in pins_a else 'B'}")
        for pin in sorted(set(pins_a) & set(pins_b)):
            for key in sorted(set(pins_a[pin]["text"]) | set(pins_b[pin]["text"])):
                a, b = pins_a[pin]["text"].get(key), pins_b[pin]["text"].get(key)
                if a != b:
                    differences.append(f"pin {pin} {key}: {a} against {b}")
            shapes_a = on_grid(pins_a[pin]["shapes"], first["units"])
            shapes_b = on_grid(pins_b[pin]["shapes"], second["units"])
            for shape in sorted(shapes_a - shapes_b):
                differences.append(f"pin {pin} shape only in A: {shape_text(shape, first['units'])}")
            for shape in sorted(shapes_b - shapes_a):
                differences.append(f"pin {pin} shape only in B: {shape_text(shape, second['units'])}")
        obstructions_a = on_grid(macro_a["obstructions"], first["units"])
        obstructions_b = on_grid(macro_b["obstructions"], second["units"])
        for shape in sorted(obstructions_a - obstructions_b):
            differences.append(f"obstruction only in A: {shape_text(shape, first['units'])}")
        for shape in sorted(obstructions_b - obstructions_a):
            differences.append(f"obstruction only in B: {shape_text(shape, second['units'])}")
    macro = first["macros"][level]
    summary = (f"macro {level}, {macro['text'].get('CLASS', 'no class')}, {macro['text'].get('SIZE', 'no size')}, "
               f"{len(macro['pins'])} pins, {len({shape[0] for shape in macro['obstructions']})} obstruction layers")
    return summary, differences


# REPORT
HEADER = ["view", "arcs", "only in A", "only in B", "tables on two grids", "outside tolerance", "largest time difference"]


def listed(title, items, count):
    return [f"{title}: {item}" for item in items[:count]] + ([f"{title}: {len(items) - count} more"]
                                                              if len(items) > count else [])


def abstract_result(name, paths, level):
    try:
        summary, differences = compare_lef(*paths, level)
    except (Unparsed, ValueError, IndexError, UnicodeDecodeError) as error:
        return [], [f"{name}: unparsed ({error})"]
    lines = [f"{name}: {summary}, {len(differences)} differences"]
    lines += [f"  {line}" for line in listed("different", differences, 4 * LISTED)]
    failures = [f"{name}: {len(differences)} differences, first: {differences[0]}"] if differences else []
    return lines, failures


def timing_result(name, paths, policy=DEFAULT_POLICY):
    views = []
    failures = []
    for side, path in zip("AB", paths):
        try:
            views.append(read_view(path))
        except (Unparsed, ValueError, IndexError, UnicodeDecodeError) as error:
            failures.append(f"{name}: unparsed in {side} ({error})")
    if failures:
        return None, [], failures, None
    tally = Tally(policy)
    compare_views(views[0], views[1], tally)
    explicit = policy["explicit"]
    compared = [pin for group in CLASSES for pin in tally.members[group]]
    if explicit and not policy["given_view"]:
        for group in CLASSES:
            for pattern in policy[group]:
                if not any(fnmatch.fnmatchcase(pin, pattern) for pin in compared):
                    tally.other.append(f"{group} pattern {pattern} matches no pin")

    time, time_where = tally.largest["time"]
    row = [name, str(tally.arcs), str(len(tally.only_a)), str(len(tally.only_b)), str(tally.regridded),
           str(len(tally.over)), f"{time:.3g} ps" + (f" on {time_where}" if time_where else "")]
    details = []
    load, load_where = tally.largest["capacitance"]
    if load_where:
        details.append(f"largest capacitance difference {load:.3g} fF on {load_where}")

    # Classes
    if explicit:
        for group in CLASSES:
            if not tally.members[group]:
                continue
            arc, arc_where = tally.class_largest[group]["arc"]
            details.append(f"{group} ports: {len(tally.members[group])} pins, {tally.class_arcs[group]} arcs, "
                           + (f"largest arc difference {arc:.3g} ps on {arc_where}" if arc_where else "no arc difference"))
            beyond = [text for share, text in sorted(tally.beyond[group], key=lambda item: -item[0])]
            details += listed(f"{group}, beyond tolerance", beyond, LISTED)

    details += [f"given: {text}" for text in tally.given_area]
    over = [text for share, text in sorted(tally.over, key=lambda item: -item[0])]
    found = [("only in A", tally.only_a), ("only in B", tally.only_b), ("different", tally.other),
             ("outside tolerance", over)]
    for title, items in found:
        details += listed(title, items, LISTED)

    problems = [item for title, items in found for item in items]
    if problems:
        failures.append(f"{name}: {len(tally.only_a)} arcs only in A, {len(tally.only_b)} only in B, "
                        f"{len(over)} values outside tolerance, {len(tally.other)} other differences, "
                        f"first: {problems[0]}")
    return row, details, failures, tally.members


# Bus bits are shown as one range, so that a class reads as port names.
def ports_text(pins):
    buses = {}
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault(base, []).append(bit)
    words = []
    for base in sorted(buses):
        bits = [bit for bit in buses[base] if bit is not None]
        if bits:
            words.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
        if None in buses[base]:
            words.append(base)
    return ", ".join(words) if words else "none"


def patterns(text):
    return tuple(pattern.strip() for pattern in text.split(",") if pattern.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="views folder A")
    parser.add_argument("second", help="views folder B")
    parser.add_argument("level")
    parser.add_argument("--out")
    parser.add_argument("--jobs", type=int, default=1, help="timing views read at once")
    parser.add_argument("--heading", help="first line of the report")
    parser.add_argument("--time-ps", type=float, help=f"bound on the bounded ports' arc values (default {TIME_ABSOLUTE:g})")
    parser.add_argument("--percent", type=float, help=f"bound as a share of A's value (default {100 * TIME_SHARE:g})")
    parser.add_argument("--bounded", type=patterns, help="pin patterns whose arcs fail beyond the bound (default '*'); "
                        "once ports are classed, a pin in no class fails")
    parser.add_argument("--given", type=patterns, help="pin patterns given with their largest difference, never failing "
                        "on a value; they take precedence over --other and --bounded")
    parser.add_argument("--other", type=patterns, help="pin patterns listed beyond the tolerance, never failing on a "
                        "value; they take precedence over --bounded")
    parser.add_argument("--given-views", type=patterns, help="timing view patterns whose every pin is given")
    parser.add_argument("--given-area", action="store_true", help="a cell's area is given, not compared")
    arguments = parser.parse_args()
    explicit = arguments.given_area or any(value is not None for value in (
        arguments.time_ps, arguments.percent, arguments.bounded, arguments.given, arguments.other, arguments.given_views))
    bound = (TIME_ABSOLUTE if arguments.time_ps is None else arguments.time_ps,
             TIME_SHARE if arguments.percent is None else arguments.percent / 100)
    if bound[0] <= 0 or bound[1] < 0:
        parser.error("--time-ps must be above 0 and --percent not below 0")

    lines = [arguments.heading] if arguments.heading else []
    lines.append(f"{arguments.level} views: A {arguments.first}, B {arguments.second}")
    failures = []
    names = [f"{arguments.level}.lef"] + [pattern.format(level=arguments.level) for pattern in VIEWS]
    present = {}
    for name in names:
        paths = [os.path.join(folder, arguments.level, name) for folder in (arguments.first, arguments.second)]
        missing = [side for side, path in zip("AB", paths) if not os.path.isfile(path)]
        if missing:
            failures.append(f"{name}: missing in {' and '.join(missing)}")
        else:
            present[name] = paths

    # Abstract
    if names[0] in present:
        found, failed = abstract_result(names[0], present[names[0]], arguments.level)
        lines += found
        failures += failed

    # Policy of each timing view
    given_views = arguments.given_views or ()
    for pattern in given_views:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names[1:]):
            failures.append(f"given views: pattern {pattern} matches no view")
    policies = {}
    for name in names[1:]:
        policies[name] = DEFAULT_POLICY if not explicit else {
            "bounded": arguments.bounded if arguments.bounded is not None else DEFAULT_POLICY["bounded"],
            "given": arguments.given or (), "other": arguments.other or (), "time": bound,
            "given_view": any(fnmatch.fnmatchcase(name, pattern) for pattern in given_views),
            "given_area": arguments.given_area, "explicit": True}

    # Timing views
    timing = [name for name in names[1:] if name in present]
    if arguments.jobs > 1:
        with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(timing_result, timing, [present[name] for name in timing],
                                    [policies[name] for name in timing]))
    else:
        results = [timing_result(name, present[name], policies[name]) for name in timing]

    # Classes, from the first view whose ports are classed
    if explicit:
        classed = [(name, members) for name, (row, details, failed, members) in zip(timing, results)
                   if members and not policies[name]["given_view"]]
        if classed:
            name, members = classed[0]
            absolute, share = bound
            limit = f"{absolute:g} ps" + (f" or {100 * share:g}%" if share else "")
            policy = policies[name]
            lines.append(f"Ports by class, from the pins of {name}:")
            lines.append(f"  bounded ({', '.join(policy['bounded']) or 'none'}), arcs within {limit}: "
                         f"{ports_text(members['bounded'])}")
            lines.append(f"  given ({', '.join(policy['given']) or 'none'}), not bounded: {ports_text(members['given'])}")
            lines.append(f"  other ({', '.join(policy['other']) or 'none'}), not bounded, listed beyond the tolerance: "
                         f"{ports_text(members['other'])}")
        elif all(policy["given_view"] for policy in policies.values()):
            failures.append("given views: every timing view is given, so no port is bounded")
        if given_views:
            lines.append(f"Given views, every pin not bounded ({', '.join(given_views)}): "
                         f"{', '.join(name for name in timing if policies[name]['given_view']) or 'none'}")

    rows = [HEADER] + [row for row, details, failed, members in results if row]
    widths = [max(len(row[column]) for row in rows) for column in range(len(HEADER))]
    lines.append(f"Timing views, tolerance {TIME_ABSOLUTE:g} ps or {100 * TIME_SHARE:g}% for times, "
                 f"{CAPACITANCE:g} fF or {100 * CAPACITANCE_SHARE:g}% for capacitances:")
    for row in rows:
        lines.append("  " + "  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    for row, details, failed, members in results:
        if details:
            lines.append(f"{row[0]}:")
            lines += [f"  {detail}" for detail in details]
        failures += failed

    lines += [f"FAIL {failure}" for failure in failures]
    views_failed = len({failure.split(":")[0] for failure in failures})
    lines.append(f"views against: {arguments.level} {'FAILED' if failures else 'PASS'}, "
                 f"{views_failed} of {len(names)} views with a difference or without a comparison")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
