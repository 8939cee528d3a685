"""Pictures of the areas that a metal-only change touches: the layout around each used spare
module, with the used spare cells boxed, the wires that the change added in red and the wires it
removed in blue, drawn from the two routed DEFs. One picture per module, named IMAGE_spare_NN.png."""
import argparse
import importlib.util
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('--gds', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--base-def', required=True)
parser.add_argument('--tech-lef', required=True)
parser.add_argument('--report', required=True, help='the metal stage report, which lists the changed nets')
parser.add_argument('--used', required=True, help='the used spare cells, one a line')
parser.add_argument('--image', required=True, help='path prefix of the pictures')
parser.add_argument('--margin', type=float, default=60.0)
parser.add_argument('--width', type=int, default=900)
arguments = parser.parse_args()

spec = importlib.util.spec_from_file_location('metal_wiring', Path(__file__).with_name('metal_wiring.py'))
wiring = importlib.util.module_from_spec(spec)
spec.loader.exec_module(wiring)

tech = wiring.Tech(arguments.tech_lef)
changed = [line.split()[1] for line in Path(arguments.report).read_text().splitlines()
           if line.startswith('net ') and len(line.split()) > 2]
if not changed:
    raise SystemExit(f'{arguments.report} lists no changed net')
used = [line.strip() for line in Path(arguments.used).read_text().splitlines() if line.strip()]
if not used:
    raise SystemExit(f'{arguments.used} lists no used cell')

after = wiring.Design(arguments.def_file)
before = wiring.Design(arguments.base_def)
units = 1000
added, removed = [], []
for name in changed:
    new = wiring.net_elements(tech, after, after.nets[name]) if name in after.nets else []
    old = wiring.net_elements(tech, before, before.nets[name]) if name in before.nets else []
    old_keys = {element.key for element in old}
    new_keys = {element.key for element in new}
    added += [box for element in new if element.key not in old_keys
              for layer, box in element.shapes if tech.is_routing(layer)]
    removed += [box for element in old if element.key not in new_keys
                for layer, box in element.shapes if tech.is_routing(layer)]

# used cells and their places, grouped by module
places = {}
for line in Path(arguments.def_file).read_text().splitlines():
    match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
    if match and match.group(1) in used:
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
missing = set(used) - set(places)
if missing:
    raise SystemExit(f'{len(missing)} used cells are not placed in {arguments.def_file}, such as {sorted(missing)[0]}')
modules = {}
for name, place in places.items():
    modules.setdefault(re.match(r'(spare_\d+)_', name).group(1), []).append(place)

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
marks = {'cells': layout.layer(db.LayerInfo(1000, 0)), 'added': layout.layer(db.LayerInfo(1001, 0)),
         'removed': layout.layer(db.LayerInfo(1002, 0))}
for x, y in places.values():
    top.shapes(marks['cells']).insert(db.DBox(x, y, x + 4.0, y + 3.78))
for kind, boxes in (('added', added), ('removed', removed)):
    for box in boxes:
        top.shapes(marks[kind]).insert(db.DBox(*(value / units for value in box)))

view = lay.LayoutView()
view.set_config('background-color', '#000000')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.set_config('cell-box-visible', 'false')
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
# cells, Metal1 to Metal4 dimmed, then the marks
shown = {(189, 4): ('#303030', 0), (8, 0): ('#383838', 5), (10, 0): ('#403c20', 5), (30, 0): ('#203c20', 5),
         (50, 0): ('#202c40', 5), (1002, 0): ('#3070ff', 0), (1001, 0): ('#ff2020', 0), (1000, 0): ('#ffffff', 1)}
for key, (color, dither) in shown.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f'{key[0]}/{key[1]}@1'
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    properties.width = 2 if key[0] >= 1000 else 1
    view.insert_layer(view.end_layers(), properties)

for module, cells in sorted(modules.items()):
    xs = [x for x, _ in cells]
    ys = [y for _, y in cells]
    # the window takes the module and every added wire within reach of it
    reach = [(box[0] / units, box[1] / units, box[2] / units, box[3] / units) for box in added
             if min(abs(box[0] / units - x) + abs(box[1] / units - y) for x, y in cells) < 400]
    left = min(xs + [box[0] for box in reach]) - arguments.margin
    right = max(xs + [box[2] for box in reach]) + arguments.margin
    bottom = min(ys + [box[1] for box in reach]) - arguments.margin
    top_edge = max(ys + [box[3] for box in reach]) + arguments.margin
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
    height = round(arguments.width * (top_edge - bottom) / (right - left))
    image = f'{arguments.image}_{module}.png'
    view.save_image(image, arguments.width, height)
    print(f'change image: {module}, {len(cells)} used cells, window {left:.0f} {bottom:.0f} {right:.0f} {top_edge:.0f} um, {image}')
print(f'change image: {len(changed)} changed nets, {len(added)} added and {len(removed)} removed wire shapes')
