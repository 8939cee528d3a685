import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--report')
parser.add_argument('--names', help='mark the cells whose names match this expression instead')
parser.add_argument('--image', required=True)
parser.add_argument('--width', type=int, default=800)
parser.add_argument('--mark', type=float, default=14.0)
arguments = parser.parse_args()

# cells that the ECO added, by name, or the cells of a name pattern
added = set()
pattern = re.compile(arguments.names) if arguments.names else None
if pattern is None:
    with open(arguments.report) as report:
        for line in report:
            words = line.split()
            if len(words) >= 2 and words[0] == 'added':
                added.add(words[1])
    if not added:
        raise SystemExit(f'{arguments.report} names no added cell')

# their places in the routed DEF
units = None
places = {}
with open(arguments.def_file) as def_file:
    for line in def_file:
        if units is None:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
        match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if match and pattern is not None and pattern.match(match.group(1)):
            added.add(match.group(1))
        if match and match.group(1) in added:
            places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
if not places:
    raise SystemExit(f'no marked cell is placed in {arguments.def_file}')
missing = added - set(places)
if missing:
    raise SystemExit(f'{len(missing)} added cells are not placed in {arguments.def_file}, such as {sorted(missing)[0]}')

# a marker square on a layer of its own over each new cell
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1000, 0, 'new cells'))
half = arguments.mark / 2
for x, y in places.values():
    top.shapes(marker).insert(db.DBox(x - half, y - half, x + half, y + half))

# macros and cell rows in grey, the markers in red
view = lay.LayoutView()
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
index = view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
shown = {(189, 4): '#505050', (8, 0): '#808080', (134, 0): '#3050a0', (1000, 0): '#ff2020'}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f'{info.layer}/{info.datatype}@1'
    properties.fill_color = int(shown[key][1:], 16)
    properties.frame_color = int(shown[key][1:], 16)
    properties.dither_pattern = 0 if key == (1000, 0) else 5
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image(arguments.image, arguments.width, height)
print(f'layout image: {len(places)} cells marked in {arguments.image}')
