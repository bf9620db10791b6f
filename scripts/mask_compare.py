#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

TOP = "whirligig"
PROPERTIES = "KLayout/asap7.lyp"  # in the platform folder
INSTANCE_NAME = 1  # GDS property that carries the DEF instance name

# LAYER CLASSES
# Names as the kit's KLayout layer properties give them. The implants, threshold and SRAM marks,
# the local interconnects and the cell boundary are drawn inside the standard cells, so they are
# base layers with the front end. Labels carry no mask.
BASE_LAYERS = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "SDT",
               "SLVT", "LVT", "SRAMVT", "P_SUB", "BOUNDARY"}
OTHER_LAYERS = {"TEXT", "SRAMDRC", "Die Area"}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
TEXT_PURPOSES = {"label", "net"}
METAL = re.compile(r"M(\d)$")
VIA = re.compile(r"V(\d)$")
CLASS_ORDER = {"base": 0, "metal": 1, "via": 1, "other": 2}


class Unreadable(Exception):
    pass


# LAYER NAMES
# The kit writes each name after its layer and datatype, as in '19   / 0     M1 drawing'.
def read_layer_names(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no layer properties")
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")
    for node in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (node.findtext("name") or "").strip())
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise Unreadable(f"{path}: no named layer")
    return names


def classify(name):
    words = name.split()
    layer, purpose = name, "drawing"
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        layer, purpose = " ".join(words[:-1]), words[-1].lower()
    if purpose in TEXT_PURPOSES:
        return "other"
    if layer in BASE_LAYERS:
        return "base"
    if METAL.match(layer):
        return "metal"
    if VIA.match(layer):
        return "via"
    if layer in OTHER_LAYERS:
        return "other"
    return None


def level(layer):
    if METAL.match(layer):
        return 2 * int(layer[1:]) - 1
    if VIA.match(layer):
        return 2 * int(layer[1:])
    return 0


def sort_key(row):
    return CLASS_ORDER[row["class"]], level(row["name"].split()[0]), row["layer"], row["datatype"]


# LAYOUTS
def read_layout(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
    top = layout.cell(TOP)
    if top is None:
        raise Unreadable(f"{path}: no top cell {TOP}")
    return layout, top


def flat_counts(layout, top):
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * instance.size()
    counts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, count in copies.items():
            counts[(info.layer, info.datatype)] += count * layout.cell(index).shapes(layer).size()
    return counts


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return index if index is not None and index >= 0 else None


# Labels are compared as sets, as shapes are by area, because a merge can leave a cell with each of
# its shapes twice.
def texts(shapes):
    return {(shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts)}


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


# CHANGE WINDOWS
# Boxes in a cell's own coordinates outside of which both files hold the same geometry: shapes of
# the cell itself that differ, instances that one file has and the other lacks, and the windows of
# a child that differs, placed where both files place it. Cells are matched by name. An SRAM is an
# empty cell in the GDS, so a change of its placement is listed apart.
class Windows:
    def __init__(self, before, after, keys):
        self.before = before
        self.after = after
        self.keys = keys
        self.found = {}
        self.changed_cells = set()
        self.unmatched = [0, 0]
        self.empty_moved = set()

    def of(self, name):
        if name in self.found:
            return self.found[name]
        cell_before = self.before.cell(name)
        cell_after = self.after.cell(name)
        boxes = []
        if cell_before is None or cell_after is None:
            raise Unreadable(f"cell {name} is not in both files")

        # OWN SHAPES
        for key in self.keys:
            shapes = []
            for layout, cell in ((self.before, cell_before), (self.after, cell_after)):
                index = layer_index(layout, key)
                shapes.append(cell.shapes(index) if index is not None else db.Shapes())
            difference = db.Region(shapes[0]) ^ db.Region(shapes[1])
            boxes += [polygon.bbox() for polygon in difference.each()]
            text_before, text_after = texts(shapes[0]), texts(shapes[1])
            if text_before != text_after:
                moved = text_before ^ text_after
                for side in shapes:
                    boxes += [shape.bbox().enlarged(1, 1) for shape in side.each(db.Shapes.STexts)
                              if (shape.text_string, str(shape.text_trans)) in moved]

        # INSTANCES
        placed = [{}, {}]
        for side, cell in enumerate((cell_before, cell_after)):
            for instance in cell.each_inst():
                placed[side].setdefault(instance_key(instance), []).append(instance)
        for key in set(placed[0]) | set(placed[1]):
            before = placed[0].get(key, [])
            after = placed[1].get(key, [])
            paired = min(len(before), len(after))
            for side, extra in enumerate((before[paired:], after[paired:])):
                self.unmatched[side] += len(extra)
                boxes += [instance.bbox() for instance in extra]
                self.empty_moved |= {instance.property(INSTANCE_NAME) or instance.cell.name for instance in extra
                                     if instance.cell.bbox().empty()}
            if not paired:
                continue
            inner = self.of(key[0])
            if inner.is_empty():
                continue
            inner_boxes = [polygon.bbox() for polygon in inner.each()]
            for instance in before[:paired]:
                if instance.is_regular_array():
                    boxes.append(instance.bbox())
                else:
                    boxes += [box.transformed(instance.cplx_trans) for box in inner_boxes]

        windows = db.Region()
        for box in boxes:
            windows.insert(box)
        windows.merge()
        if not windows.is_empty():
            self.changed_cells.add(name)
        self.found[name] = windows
        return windows


# LAYER DIFFERENCE
# Workers are forked after both layouts are read, and each takes whole layers.
shared = {}


def layer_difference(key):
    windows = shared["windows"]
    regions = []
    labels = []
    for layout, top in shared["layouts"]:
        index = layer_index(layout, key)
        if index is None:
            regions.append(db.Region())
            labels.append(set())
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index, windows, False)
        regions.append(db.Region(iterator) & windows)
        found = set()
        iterator = db.RecursiveShapeIterator(layout, top, index, windows, False)
        iterator.shape_flags = db.Shapes.STexts
        for item in iterator.each():
            text = item.shape().text.transformed(item.trans())
            found.add((text.string, str(text.trans)))
        labels.append(found)
    only_before = (regions[0] - regions[1]).count() + len(labels[0] - labels[1])
    only_after = (regions[1] - regions[0]).count() + len(labels[1] - labels[0])
    return key, only_before, only_after


# COMPARISON
def compare(arguments):
    started = time.time()
    if not arguments.platform:
        raise Unreadable("no platform folder: give --platform or PLATFORM_DIR")
    names = read_layer_names(Path(arguments.platform) / PROPERTIES)
    before, top_before = read_layout(arguments.before)
    after, top_after = read_layout(arguments.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Unreadable(f"database units differ: {before.dbu} and {after.dbu} um")
    read_seconds = time.time() - started

    counts = [flat_counts(before, top_before), flat_counts(after, top_after)]
    keys = sorted(key for key in set(counts[0]) | set(counts[1]) if counts[0][key] or counts[1][key])
    unclassified = [f"{layer}/{datatype}" for layer, datatype in keys
                    if (layer, datatype) not in names or classify(names[(layer, datatype)]) is None]
    if unclassified:
        raise Unreadable(f"layers without a class: {' '.join(unclassified)}")

    windows_finder = Windows(before, after, keys)
    windows = windows_finder.of(TOP)
    window_seconds = time.time() - started - read_seconds

    differences = {key: (0, 0) for key in keys}
    if not windows.is_empty():
        shared["layouts"] = ((before, top_before), (after, top_after))
        shared["windows"] = windows
        context = multiprocessing.get_context("fork")
        with context.Pool(max(1, min(arguments.threads, len(keys)))) as pool:
            for key, only_before, only_after in pool.imap_unordered(layer_difference, keys):
                differences[key] = (only_before, only_after)
    total_seconds = time.time() - started

    # TABLE
    rows = []
    for key in keys:
        rows.append({"name": names[key], "layer": key[0], "datatype": key[1], "class": classify(names[key]),
                     "before": counts[0][key], "after": counts[1][key],
                     "only_before": differences[key][0], "only_after": differences[key][1]})
    rows.sort(key=sort_key)
    lines = [f"A: {arguments.before}", f"B: {arguments.after}",
             f"cells that differ: {len(windows_finder.changed_cells)}"
             f" ({' '.join(sorted(windows_finder.changed_cells)[:8])})",
             f"instances in one file only: {windows_finder.unmatched[0]} in A, {windows_finder.unmatched[1]} in B",
             f"compared flat: {windows.count()} windows, {windows.area() * before.dbu ** 2:.1f} um2", ""]
    print(f"time: {read_seconds:.0f} s reading, {window_seconds:.0f} s hierarchy, {total_seconds:.0f} s in all"
          f" with {arguments.threads} processes")
    header = ("layer", "GDS", "class", "shapes A", "shapes B", "only A", "only B")
    table = [header] + [(row["name"], f"{row['layer']}/{row['datatype']}", row["class"], str(row["before"]),
                         str(row["after"]), str(row["only_before"]), str(row["only_after"])) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(field.ljust(width) if column < 3 else field.rjust(width)
                               for column, (field, width) in enumerate(zip(line, widths))).rstrip())
    lines.append("")

    # VERDICT
    changed = [row for row in rows if row["only_before"] or row["only_after"]]
    base_changed = [row["name"] for row in changed if row["class"] == "base"]
    mask_changed = [row for row in changed if row["class"] in ("metal", "via")]
    for row in changed:
        lines.append(f"changed: {row['name']} ({row['only_before']} only in A, {row['only_after']} only in B)")
    empty_moved = sorted(windows_finder.empty_moved)
    if empty_moved:
        lines.append(f"placed in one file only, without geometry: {' '.join(empty_moved[:8])}")
    if base_changed:
        lines.append(f"MASK COMPARE FAIL: base layers differ: {', '.join(base_changed)}")
    elif empty_moved:
        lines.append(f"MASK COMPARE FAIL: cells without geometry placed differently: {len(empty_moved)}")
    else:
        touched = sorted({row["name"].split()[0] for row in mask_changed}, key=level)
        lines.append(f"MASK COMPARE PASS: no base layer differs, metal and via layers that differ:"
                     f" {len(touched)} ({' '.join(touched) or 'none'})")
    return lines, bool(base_changed or empty_moved)


# CASE COPIES
# A case file edits a copy of a layout: 'move INSTANCE DX DY' moves the top's instance of that DEF
# name, and 'add LAYER X1 Y1 X2 Y2' draws a box on a layer's drawing purpose, both in microns.
def edit(arguments):
    if not arguments.platform:
        raise Unreadable("no platform folder: give --platform or PLATFORM_DIR")
    names = read_layer_names(Path(arguments.platform) / PROPERTIES)
    layout, top = read_layout(arguments.source)
    edits = 0
    for number, line in enumerate(Path(arguments.case).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move" and len(words) == 4:
            dx, dy = float(words[2]), float(words[3])
            found = [instance for instance in top.each_inst() if instance.property(INSTANCE_NAME) == words[1]]
            if len(found) != 1:
                raise Unreadable(f"{arguments.case}:{number}: {len(found)} instances named {words[1]}")
            found[0].dcplx_trans = db.DCplxTrans(dx, dy) * found[0].dcplx_trans
            print(f"moved {words[1]} ({found[0].cell.name}) by {dx} {dy} um")
        elif words[0] == "add" and len(words) == 6:
            keys = [key for key, name in names.items() if name == f"{words[1]} drawing"]
            if len(keys) != 1:
                raise Unreadable(f"{arguments.case}:{number}: no drawing layer {words[1]}")
            box = db.DBox(*(float(word) for word in words[2:]))
            top.shapes(layout.layer(*keys[0])).insert(box)
            print(f"added {box} um on {words[1]}")
        else:
            raise Unreadable(f"{arguments.case}:{number}: cannot read '{line}'")
        edits += 1
    if not edits:
        raise Unreadable(f"{arguments.case}: no edit")
    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.copy)
    print(f"wrote {arguments.copy}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("before", metavar="A")
    compare_command.add_argument("after", metavar="B")
    compare_command.add_argument("--threads", type=int, default=4)
    compare_command.add_argument("--out", help="file that receives the same text")
    edit_command = commands.add_parser("edit")
    edit_command.add_argument("case")
    edit_command.add_argument("source")
    edit_command.add_argument("copy")
    arguments = parser.parse_args()

    if arguments.command == "edit":
        try:
            edit(arguments)
        except (OSError, Unreadable, ValueError) as error:
            print(f"cannot write the case: {error}")
            return 1
        return 0

    try:
        lines, failed = compare(arguments)
    except (OSError, Unreadable) as error:
        lines, failed = [f"MASK COMPARE FAIL: cannot compare: {error}"], True
    # The record is written whole here, with no figure of the run's own, so that a rerun on the same
    # layouts gives the same file.
    text = "\n".join(["Generated by scripts/mask_compare.py (make metal-masks)."] + lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
