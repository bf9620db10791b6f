import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Routed picture of a grade level with chosen cells marked")
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--cells", required=True, help="pattern of the instance names to mark")
parser.add_argument("--count", type=int, required=True, help="number of cells that must be found")
parser.add_argument("--nets", help="pattern of the net names whose wires are drawn over the layout")
parser.add_argument("--net-count", type=int, help="number of nets that must be found")
arguments = parser.parse_args()

# VIEW
# Signal layers from M2 to M7 inside the outlines of the macros and the die; each marked cell gets
# a box of 6 um.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(arguments.gds, True)
view.max_hier()
shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "235/0"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source.split("@")[0]
    node.visible = source in shown
    if source == "235/0":
        node.dither_pattern = 1
        node.width = 2
    layer.next()

# MARKED CELLS
units = None
found = []
pattern = re.compile(arguments.cells)
component = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)")
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match and pattern.search(match.group(1).replace("\\", "")):
            found.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
if len(found) != arguments.count:
    sys.exit(f"{arguments.def_file}: {len(found)} cells match '{arguments.cells}', not {arguments.count}")

for name, x, y in found:
    marker = lay.Annotation()
    marker.p1 = db.DPoint(x - 3, y - 3)
    marker.p2 = db.DPoint(x + 3, y + 3)
    marker.style = lay.Annotation.StyleLine
    marker.outline = lay.Annotation.OutlineBox
    marker.fmt = marker.fmt_x = marker.fmt_y = ""
    view.insert_annotation(marker)
# MARKED NETS
# Each wire segment of a marked net is drawn as a line from the DEF's routing points.
if arguments.nets:
    view.set_config("ruler-color", "#d00000")
    net_pattern = re.compile(arguments.nets)
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    nets = {}
    with open(arguments.def_file) as handle:
        section = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    name = start.group(1).replace("\\", "")
                    name = name if net_pattern.search(name) else None
                    if name:
                        nets[name] = []
                if name and ("ROUTED" in line or "NEW" in line):
                    last = None
                    for x, y in point.findall(line):
                        x = last[0] if x == "*" else int(x) / units
                        y = last[1] if y == "*" else int(y) / units
                        if last:
                            nets[name].append((last, (x, y)))
                        last = (x, y)
                if name and line.rstrip().endswith(";"):
                    name = None
    if len(nets) != arguments.net_count or not all(nets.values()):
        sys.exit(f"{arguments.def_file}: {len(nets)} routed nets match '{arguments.nets}', not {arguments.net_count}")
    for segments in nets.values():
        for first, second in segments:
            line = lay.Annotation()
            line.p1 = db.DPoint(*first)
            line.p2 = db.DPoint(*second)
            line.style = lay.Annotation.StyleLine
            line.fmt = line.fmt_x = line.fmt_y = ""
            view.insert_annotation(line)
    print(f"{len(nets)} nets drawn in {arguments.image}")
view.zoom_fit()
view.save_image(arguments.image, 560, 640)
print(f"{len(found)} cells marked in {arguments.image}")
