import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_file, image = sys.argv[1:4]

# VIEW
# The upper signal layers give the floorplan, and each spare cluster gets a box a little larger
# than its cells.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("ruler-color", "#d00000")
view.load_layout(gds, True)
view.max_hier()
shown = {"100/0", "235/0", "1/0"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split("@")[0] in shown
    layer.next()

units = None
clusters = {}
component = re.compile(r"\s*- spare_(\d+)_\S+ \S+ \+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = component.match(line)
        if match:
            cluster = match.group(1)
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            box = clusters.setdefault(cluster, [x, y, x, y])
            clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x + 1.35), max(box[3], y + 0.27)]
if not clusters:
    sys.exit(f"{def_file}: no spare cluster")

for x_min, y_min, x_max, y_max in clusters.values():
    marker = lay.Annotation()
    marker.p1 = db.DPoint(x_min - 2, y_min - 2)
    marker.p2 = db.DPoint(x_max + 2, y_max + 2)
    marker.style = lay.Annotation.StyleLine
    marker.outline = lay.Annotation.OutlineBox
    marker.fmt = marker.fmt_x = marker.fmt_y = ""
    view.insert_annotation(marker)
view.zoom_fit()
view.save_image(image, 560, 640)
print(f"{len(clusters)} clusters marked in {image}")
