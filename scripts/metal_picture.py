import argparse
import os
import re
import struct
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('def_file')
parser.add_argument('changes')
parser.add_argument('image')
parser.add_argument('--unit', default='0')
args = parser.parse_args()

for path in (args.gds, args.def_file, args.changes):
    if not os.path.isfile(path):
        sys.exit(f'metal_picture: {path} is missing')

# CHANGE LIST
with open(args.changes) as source:
    lines = [line.rstrip('\n').split('\t') for line in source if line.strip()]
if not lines or lines[0] != ['unit', 'cluster', 'instance', 'pin', 'from', 'to']:
    sys.exit(f'metal_picture: {args.changes} has no change list header')
rows = []
for fields in lines[1:]:
    if len(fields) != 6:
        sys.exit(f'metal_picture: {args.changes}: unparsed line: {" ".join(fields)}')
    rows.append(fields)
unit_rows = [row for row in rows if row[0] == args.unit]
if not unit_rows:
    sys.exit(f'metal_picture: unit {args.unit} has no rows in {args.changes}')
used_clusters = {row[1]: row[0] for row in rows}
spares = sorted({row[2] for row in unit_rows if row[2].startswith('spare_')})

# The highlighted nets are those the unit's rows move pins onto, and those its cuts leave. The tie
# nets that spare inputs leave are routed again too but are not highlighted.
highlighted = []
for unit, cluster, instance, pin, old, new in unit_rows:
    if new not in highlighted:
        highlighted.append(new)
    if not instance.startswith('spare_') and old != '-' and old not in highlighted:
        highlighted.append(old)
listed = {net for row in rows for net in (row[4], row[5]) if net != '-'}

# DEF
units = None
components = {}
ports = {}
nets = {}
section = None
name = None
placement = re.compile(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)')
with open(args.def_file) as source:
    for line in source:
        stripped = line.strip()
        if stripped.startswith('UNITS DISTANCE MICRONS'):
            units = int(stripped.split()[3])
        elif re.match(r'(COMPONENTS|PINS|NETS) \d+', stripped):
            section = stripped.split()[0]
            name = None
        elif stripped.startswith('END '):
            section = None
        elif section == 'COMPONENTS' and stripped.startswith('- '):
            match = placement.match(stripped)
            if match:
                components[match.group(1).replace('\\', '')] = (
                    match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == 'PINS':
            if stripped.startswith('- '):
                name = stripped.split()[1]
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', stripped)
            if match and name:
                ports[name] = (int(match.group(1)), int(match.group(2)))
        elif section == 'NETS':
            if name is None:
                if not stripped.startswith('- '):
                    sys.exit(f'metal_picture: {args.def_file}: unparsed line in NETS: {stripped}')
                name = stripped.split()[1]
                nets[name] = []
            nets[name].append(stripped)
            if stripped.endswith(';'):
                name = None
if units is None or not components or not nets:
    sys.exit(f'metal_picture: {args.def_file} has no units, components or nets')
missing = sorted(net for net in listed if net not in nets)
if missing:
    sys.exit(f'metal_picture: {args.def_file} lacks nets of the change list: {" ".join(missing)}')

# LAYOUT
view = lay.LayoutView()
for key, value in (('background-color', '#ffffff'), ('grid-visible', 'false'),
                   ('text-visible', 'true'), ('inst-visible', 'false'),
                   ('ghost-cells-visible', 'false'), ('ruler-color', '#c00000')):
    view.set_config(key, value)
view.load_layout(args.gds, True)
view.max_hier()
layout = view.cellview(0).layout()
boundary = layout.find_layer(100, 0)
if boundary is None:
    sys.exit(f'metal_picture: {args.gds} has no cell boundary layer 100/0')


def cell_box(instance):
    master, x, y, orient = components[instance]
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f'metal_picture: {args.gds} lacks cell {master} of {instance}')
    size = cell.dbbox_per_layer(boundary)
    width, height = size.width(), size.height()
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


# CLUSTERS
clusters = {}
for instance in components:
    match = re.match(r'(spare_\d+)_', instance)
    if match:
        box = cell_box(instance)
        clusters[match.group(1)] = clusters.get(match.group(1), box) + box
if not clusters:
    sys.exit(f'metal_picture: {args.def_file} has no spare cluster')
for cluster in used_clusters:
    if cluster not in clusters:
        sys.exit(f'metal_picture: {args.def_file} has no cluster {cluster}')

# ZOOM
zoom = db.DBox()
for net in highlighted:
    head = ' '.join(nets[net]).split('+')[0]
    for owner, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
        owner = owner.replace('\\', '')
        if owner == 'PIN' and pin in ports:
            zoom += db.DPoint(ports[pin][0] / units, ports[pin][1] / units)
        elif owner in components:
            zoom += cell_box(owner)
        else:
            sys.exit(f'metal_picture: net {net} names {owner}, which is not placed in {args.def_file}')
zoom = zoom.enlarged(2, 2)

# HIGHLIGHTED WIRES
# Routes are drawn as thin paths on added layers of the loaded copy, new nets apart from the nets
# that already existed, and the layers get a wide frame so that each wire stays visible at any zoom.
old_wires = layout.layer(db.LayerInfo(1000, 0, 'existing nets'))
new_wires = layout.layer(db.LayerInfo(1000, 1, 'new nets'))
top = view.cellview(0).cell
point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
segment_count = 0
for net in highlighted:
    shapes = top.shapes(new_wires if net.startswith('metal_') else old_wires)
    for body in re.split(r'\+ ROUTED|\bNEW\b', ' '.join(nets[net]))[1:]:
        body = body.split(';')[0].split('+')[0]
        if 'RECT' in body or 'VIRTUAL' in body:
            continue
        trail = []
        x = y = None
        for px, py in point.findall(body):
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            trail.append(db.DPoint(x / units, y / units))
        if len(trail) > 1:
            shapes.insert(db.DPath(trail, 0.04))
            segment_count += 1
        elif trail:
            shapes.insert(db.DBox(trail[0], trail[0]).enlarged(0.03, 0.03))
if segment_count == 0:
    sys.exit(f'metal_picture: no routed wire on the nets of unit {args.unit}')

# UNUSED CLUSTERS AND DIE
idle = layout.layer(db.LayerInfo(1001, 0, 'idle clusters'))
for cluster, box in clusters.items():
    if cluster not in used_clusters:
        top.shapes(idle).insert(box.enlarged(2, 2))
die = top.dbbox()
top.shapes(layout.layer(db.LayerInfo(1002, 0, 'die'))).insert(die)
strips = top.shapes(layout.layer(db.LayerInfo(1004, 0, 'title strips')))
titles = top.shapes(layout.layer(db.LayerInfo(1005, 0, 'titles')))

# LAYERS
# Colours are fill, frame, frame width and dither (0 solid, 1 hollow).
view.add_missing_layers()
styles = {
    'whole': {(50, 0): ('#f2c27a', '#f2c27a', 0, 0), (60, 0): ('#9cc3e6', '#9cc3e6', 0, 0),
              (70, 0): ('#a8d5a0', '#a8d5a0', 0, 0), (1001, 0): ('#ffffff', '#909090', 2, 1),
              (1002, 0): ('#ffffff', '#404040', 1, 1), (1004, 0): ('#ffffff', '#ffffff', 0, 0),
              (1005, 0): ('#000000', '#000000', 1, 0)},
    'zoom': {(100, 0): ('#ececec', '#a8a8a8', 1, 0), (19, 0): ('#8fb8e0', '#8fb8e0', 1, 0),
             (20, 0): ('#92cc88', '#92cc88', 1, 0), (30, 0): ('#e6c27a', '#e6c27a', 1, 0),
             (40, 0): ('#c6aee6', '#c6aee6', 1, 0), (1000, 0): ('#1060ff', '#1060ff', 2, 0),
             (1000, 1): ('#e00000', '#e00000', 3, 0), (1005, 0): ('#000000', '#000000', 1, 0),
             (1004, 0): ('#ffffff', '#ffffff', 0, 0)},
}


def show(panel):
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        style = styles[panel].get((properties.source_layer, properties.source_datatype))
        properties.visible = style is not None
        if style:
            fill, frame, width, dither = style
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.width = width
            properties.dither_pattern = dither
        node.next()


def annotate(first, second, text='', outline=lay.Annotation.OutlineBox):
    marker = lay.Annotation()
    marker.p1, marker.p2 = first, second
    marker.style = lay.Annotation.StyleLine
    marker.outline = outline
    marker.fmt = text
    marker.fmt_x = marker.fmt_y = ''
    marker.main_position = lay.Annotation.PositionP2
    marker.main_xalign = lay.Annotation.AlignLeft
    marker.main_yalign = lay.Annotation.AlignBottom
    view.insert_annotation(marker)


# A panel keeps a white strip above the drawing for its title, a text on an added layer.
def render(box, title):
    scale = max(box.width() / PANEL_WIDTH, box.height() / (PANEL_HEIGHT - TITLE_HEIGHT))
    target = db.DBox(box.center(), box.center()).enlarged(PANEL_WIDTH * scale / 2, PANEL_HEIGHT * scale / 2)
    target = target.moved(0, TITLE_HEIGHT * scale / 2)
    titles.clear()
    strips.clear()
    strips.insert(db.DBox(target.left, target.top - TITLE_HEIGHT * scale, target.right, target.top))
    text = db.DText(title, target.left + 10 * scale, target.top - TITLE_HEIGHT * scale / 2)
    text.valign = db.VAlign.VAlignCenter
    titles.insert(text)
    return view.get_pixels_with_options(PANEL_WIDTH, PANEL_HEIGHT, 0, 1, 0.5, target)


PANEL_WIDTH, PANEL_HEIGHT, TITLE_HEIGHT = 600, 650, 40

# WHOLE TOP
show('whole')
for cluster, unit in sorted(used_clusters.items()):
    box = clusters[cluster].enlarged(2, 2)
    annotate(box.p1, box.p2)
    annotate(box.p2, box.p2, f'unit {unit}', lay.Annotation.OutlineDiag)
left = render(die, 'Release 1.4 top: spare clusters used')

# ZOOM
# Filler and tap cells are hidden so that the logic cells stand apart from the empty rows.
view.clear_annotations()
show('zoom')
for cell in layout.each_cell():
    if cell.name.startswith(('FILLER', 'TAPCELL')):
        view.hide_cell(cell.cell_index(), 0)
for spare in spares:
    box = cell_box(spare).enlarged(0.1, 0.1)
    annotate(box.p1, box.p2)
cluster = unit_rows[0][1]
corner = clusters[cluster].enlarged(0.5, 0.5).p2
annotate(corner, corner, cluster, lay.Annotation.OutlineDiag)
right = render(zoom, f'Unit {args.unit}: new nets red, old nets blue')

# COMPOSE
# Raw buffers are an 8-byte size header, then rows of four bytes a pixel, so the panels are joined
# row by row.
left_bytes, right_bytes = left.to_bytes()[8:], right.to_bytes()[8:]
stride = PANEL_WIDTH * 4
joined = b''.join(left_bytes[row * stride:(row + 1) * stride] + right_bytes[row * stride:(row + 1) * stride]
                  for row in range(PANEL_HEIGHT))
picture = lay.PixelBuffer.from_bytes(struct.pack('<II', 2 * PANEL_WIDTH, PANEL_HEIGHT) + joined)
picture.write_png(args.image)
print(f'{args.image}: left, the whole top with clusters {", ".join(sorted(used_clusters))} boxed; '
      f'right, unit {args.unit} at {zoom.width():.1f} x {zoom.height():.1f} um with '
      f'{len(spares)} spares boxed and {segment_count} wire segments on {len(highlighted)} nets')
