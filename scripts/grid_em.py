#!/usr/bin/env python3
import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Half the technology LEF figure for 20 years at 110 C, and 70% of that.
DERATING = 0.5 * 0.7

NETS = ('VDD', 'VSS')
MACRO_SUPPLY_PINS = ('VDD!', 'VDDARRAY!', 'VSS!')
CELL = 20.0
TOLERANCE = 0.01

# The solver puts the two nodes of a via on the centre lines of its two shapes and moves them
# along these to the nearest grid node, up to a few um from the cuts. A via resistor belongs to
# the array that holds most of its nodes and of the two corners that they span.
VIA_REACH = 5.0

# The tap currents must add up to the net's current within this share, and so must the stacks
# of each rail to the draw of its cells.
TAP_BALANCE = 0.01
RAIL_BALANCE = 0.01

GROUND = 'VSS'
CELL_PIN_LAYER = 'Metal1'

# The current file gives four significant digits, so the currents at a node add up to zero
# only within this share of their sum, and the solver leaves noise of some picoamperes on its
# strongest conductances. A current under FLOOR (mA, one nanoampere) has no direction worth
# finding, and SEARCH is the most groups of unknown sign tried at one node.
ROUNDING = 6e-4
FLOOR = 1e-6
SEARCH = 12


class Failure(Exception):
    pass


def lef_layers(paths):
    layers = {}
    vias = {}
    for path in paths:
        layer = via = via_layer = None
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and via is None and layer is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {'type': None, 'limit': None, 'sheet': None})
            elif words[0] == 'VIA' and layer is None and via is None:
                via = words[1]
                vias[via] = []
            elif layer and words[0] == 'END' and words[1:2] == [layer]:
                layer = None
            elif via and words[0] == 'END' and words[1:2] == [via]:
                via = via_layer = None
            elif layer and words[0] == 'TYPE':
                layers[layer]['type'] = words[1]
            elif layer and words[:2] == ['RESISTANCE', 'RPERSQ']:
                layers[layer]['sheet'] = float(words[2])
            elif layer and words[0] == 'DCCURRENTDENSITY':
                if words[1] != 'AVERAGE' or not re.fullmatch(r'[\d.]+', words[2]):
                    raise Failure('%s: DCCURRENTDENSITY of %s is not a single figure: %s' % (path, layer, line.strip()))
                layers[layer]['limit'] = float(words[2])
            elif via and words[0] == 'LAYER':
                via_layer = words[1]
            elif via and words[0] == 'RECT' and via_layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
    return layers, vias


def lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros.setdefault(macro, {'class': None, 'size': None, 'pins': []})
            elif macro and words[0] == 'CLASS' and macros[macro]['class'] is None:
                macros[macro]['class'] = words[1]
            elif macro and words[0] == 'SIZE':
                macros[macro]['size'] = (float(words[1]), float(words[3]))
            elif macro and words[0] == 'PIN':
                pin = words[1] if words[1] in MACRO_SUPPLY_PINS + NETS else None
            elif macro and pin and words[0] == 'END' and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                macros[macro]['pins'].append((pin, layer, *map(float, words[1:5])))
    return macros


def orient(box, size, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == 'N':
        return x1, y1, x2, y2
    if orientation == 'FS':
        return x1, height - y2, x2, height - y1
    if orientation == 'FN':
        return width - x2, y1, width - x1, y2
    if orientation == 'S':
        return width - x2, height - y2, width - x1, height - y1
    raise Failure('macro orientation %s is not handled' % orientation)


class Index:

    def __init__(self):
        self.items = []
        self.grid = defaultdict(list)

    def add(self, box, item):
        number = len(self.items)
        self.items.append((box, item))
        for i in range(int(box[0] // CELL), int(box[2] // CELL) + 1):
            for j in range(int(box[1] // CELL), int(box[3] // CELL) + 1):
                self.grid[i, j].append(number)

    def at(self, x, y, margin=TOLERANCE):
        found = set()
        for i in range(int((x - margin) // CELL), int((x + margin) // CELL) + 1):
            for j in range(int((y - margin) // CELL), int((y + margin) // CELL) + 1):
                for number in self.grid.get((i, j), ()):
                    box = self.items[number][0]
                    if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                        found.add(number)
        return found

    def crossed(self, x0, y0, x1, y1, margin):
        points = ((x0, y0), (x1, y1), (x0, y1), (x1, y0))
        best = None
        for number in self.at(x0, y0, margin) | self.at(x1, y1, margin):
            box = self.items[number][0]
            distances = [((max(box[0] - x, x - box[2], 0.0)) ** 2 + (max(box[1] - y, y - box[3], 0.0)) ** 2) ** 0.5
                         for x, y in points]
            score = (sum(distance <= TOLERANCE for distance in distances), -min(distances))
            if best is None or score > best[0]:
                best = (score, number)
        return None if best is None else best[1]


def read_def(path, layers, lef_vias, macros):
    units = None
    generated = {}
    components = []
    shapes = {net: defaultdict(Index) for net in NETS}
    arrays = {net: defaultdict(Index) for net in NETS}
    taps = {net: [] for net in NETS}
    die = None
    port = None
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = float(words[3])
            elif words[0] == 'DIEAREA':
                corners = [int(value) / units for value in re.findall(r'-?\d+', line)]
                if len(corners) != 4:
                    raise Failure('die area is not a rectangle: %s' % line.strip())
                die = corners
            elif words[0] in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS'):
                section = words[0]
            elif words[0] == 'NETS':
                break
            elif words[0] == 'END':
                section = None
            elif section == 'VIAS' and words[0] == '-':
                # a single cut leaves out ROWCOL, whose default in DEF is 1 1
                match = re.search(r'CUTSIZE (\d+) (\d+).*LAYERS (\S+) (\S+) (\S+).*CUTSPACING (\d+) (\d+)', line)
                if not match:
                    raise Failure('via %s is not a generated array: %s' % (words[1], line.strip()))
                cut_x, cut_y, bottom, cut, top, space_x, space_y = match.groups()
                rowcol = re.search(r'ROWCOL (\d+) (\d+)', line)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                origin = re.search(r'ORIGIN (-?\d+) (-?\d+)', line)
                origin = (int(origin.group(1)) / units, int(origin.group(2)) / units) if origin else (0.0, 0.0)
                enclosure = re.search(r'ENCLOSURE (\d+) (\d+) (\d+) (\d+)', line)
                if not enclosure:
                    raise Failure('via %s has no enclosure: %s' % (words[1], line.strip()))
                enclosure = [int(value) / units for value in enclosure.groups()]
                offset = re.search(r'OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)', line)
                offset = [int(value) / units for value in offset.groups()] if offset else [0.0] * 4
                width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / units
                height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / units
                pads = ((bottom, width + 2 * enclosure[0], height + 2 * enclosure[1], offset[0], offset[1]),
                        (top, width + 2 * enclosure[2], height + 2 * enclosure[3], offset[2], offset[3]))
                generated[words[1]] = (bottom, cut, top, rows * columns, width, height, origin, pads)
            elif section == 'PINS' and words[0] == '-':
                match = re.search(r'\+ NET (\S+)', line)
                net = match.group(1) if match and match.group(1) in NETS else None
            elif section == 'PINS' and net and words[:2] == ['+', 'LAYER']:
                numbers = [int(value) / units for value in re.findall(r'-?\d+', line.split(None, 2)[2])]
                port = (words[2], numbers[-4:])
            elif section == 'PINS' and net and words[0] == '+' and words[1] in ('FIXED', 'PLACED', 'FIRM', 'COVER'):
                match = re.search(r'\( (-?\d+) (-?\d+) \) (\S+)', line)
                if port is None or not match or match.group(3) != 'N':
                    raise Failure('%s pin not read: %s' % (net, line.strip()))
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                layer, (x1, y1, x2, y2) = port
                taps[net].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                port = None
            elif section == 'COMPONENTS' and words[0] == '-':
                if words[2] not in macros:
                    raise Failure('%s of instance %s is in none of the LEFs' % (words[2], words[1]))
                match = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if not match:
                    raise Failure('instance %s has no placement on its line' % words[1])
                components.append((words[1].replace('\\', ''), words[2], int(match.group(1)) / units,
                                   int(match.group(2)) / units, match.group(3)))
            elif section == 'SPECIALNETS':
                if words[0] == '-':
                    net = words[1] if words[1] in NETS else None
                    continue
                if net is None:
                    continue
                match = re.search(r'(?:ROUTED|NEW) (\S+) (\d+)( \+ SHAPE \w+)? \( (\S+) (\S+) \)( \( (\S+) (\S+) \)| (\S+))', line)
                if not match:
                    if re.search(r'(ROUTED|NEW|RECT|POLYGON)', line):
                        raise Failure('special wiring not read: %s' % line.strip())
                    continue
                layer, width, _, x1, y1, second, x2, y2, via = match.groups()
                x1, y1 = int(x1) / units, int(y1) / units
                if via is not None and via != ';':
                    add_via(arrays[net], shapes[net], via, x1, y1, generated, lef_vias, layers)
                    continue
                x2 = x1 if x2 == '*' else int(x2) / units
                y2 = y1 if y2 == '*' else int(y2) / units
                half = int(width) / units / 2
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                kind = 'rail' if 'FOLLOWPIN' in line else 'strap'
                shapes[net][layer].add(box, kind)
    if units is None:
        raise Failure('%s has no UNITS' % path)
    if die is None:
        raise Failure('%s has no DIEAREA' % path)
    count = 0
    cells = []
    for name, master, x, y, orientation in components:
        macro = macros[master]
        if macro['class'] == 'CORE':
            cells.append((name, master, x, y, orientation))
            continue
        for pin, layer, *box in macro['pins']:
            if pin not in MACRO_SUPPLY_PINS:
                continue
            net = 'VSS' if pin == 'VSS!' else 'VDD'
            x1, y1, x2, y2 = orient(box, macro['size'], orientation)
            shapes[net][layer].add((x + x1, y + y1, x + x2, y + y2), 'macro pin')
            count += 1
    return shapes, arrays, count, taps, die, cells


def add_via(index, shapes, name, x, y, generated, lef_vias, layers):
    if name in generated:
        bottom, cut, top, cuts, width, height, origin, pads = generated[name]
        x += origin[0]
        y += origin[1]
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        for layer, pad_width, pad_height, dx, dy in pads:
            shapes[layer].add((x + dx - pad_width / 2, y + dy - pad_height / 2, x + dx + pad_width / 2, y + dy + pad_height / 2),
                              'via pad')
    elif name in lef_vias:
        rects = [rect for rect in lef_vias[name] if layers.get(rect[0], {}).get('type') == 'CUT']
        metals = [rect[0] for rect in lef_vias[name] if layers.get(rect[0], {}).get('type') == 'ROUTING']
        if not rects or len(set(metals)) != 2:
            raise Failure('via %s has no cut layer between two metals in the LEF' % name)
        cut = rects[0][0]
        cuts = len(rects)
        order = list(layers)
        bottom, top = sorted(set(metals), key=order.index)
        box = (x + min(r[1] for r in rects), y + min(r[2] for r in rects), x + max(r[3] for r in rects), y + max(r[4] for r in rects))
        for layer, x1, y1, x2, y2 in lef_vias[name]:
            if layer in metals:
                shapes[layer].add((x + x1, y + y1, x + x2, y + y2), 'via pad')
    else:
        raise Failure('via %s is defined neither in the DEF nor in the LEF' % name)
    index[bottom, top].add(box, {'cut': cut, 'cuts': cuts, 'flows': defaultdict(float), 'resistors': 0, 'largest': 0.0,
                                 'x': x, 'y': y, 'name': name})


def edge_of(box, die):
    edges = [('west', box[0] <= die[0] + TOLERANCE), ('south', box[1] <= die[1] + TOLERANCE),
             ('east', box[2] >= die[2] - TOLERANCE), ('north', box[3] >= die[3] - TOLERANCE)]
    return next((name for name, touches in edges if touches), 'inside')


def choose_shape(index, x1, y1, x2, y2):
    # where the ends lie in two shapes that meet, the one at the middle counts
    first, second = index.at(x1, y1), index.at(x2, y2)
    both = first & second
    if not both and first and second:
        both = index.at((x1 + x2) / 2, (y1 + y2) / 2)
    if not both:
        return None
    along_x = abs(x2 - x1) >= abs(y2 - y1)

    def rank(number):
        box = index.items[number][0]
        shape_x = box[2] - box[0] >= box[3] - box[1]
        return (shape_x == along_x, (box[2] - box[0]) * (box[3] - box[1]))

    return max(both, key=rank)


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_voltages(path, net):
    voltages = {}
    terminals = {}
    with open(path) as text:
        reader = csv.reader(text)
        header = next(reader)
        expected = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
        if header != expected:
            raise Failure('%s: header %s, expected %s' % (path, header, expected))
        for row in reader:
            if len(row) != 6:
                raise Failure('%s: row not read: %s' % (path, row))
            voltages[row[2], row[3], row[4]] = float(row[5])
            if row[1] == net:
                terminals[row[0].replace('\\', '')] = float(row[5])
    return voltages, terminals


def read_resistors(path, scale):
    resistors = []
    with open(path) as text:
        reader = csv.reader(text)
        header = next(reader)
        expected = ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer', 'Node1 X location',
                    'Node1 Y location', 'Current']
        if header != expected:
            raise Failure('%s: header %s, expected %s' % (path, header, expected))
        for row in reader:
            if len(row) != 7:
                raise Failure('%s: row not read: %s' % (path, row))
            current = float(row[6])
            if current < 0.0:
                raise Failure('%s: negative current, which the method does not expect: %s' % (path, row))
            resistors.append((tuple(row[0:3]), tuple(row[3:6]), current * 1000.0 * scale,
                              float(row[1]), float(row[2]), float(row[4]), float(row[5])))
    return resistors


# Each resistor's sign (+1 for current from node 0 to node 1) is the sign of its group times its
# own flip. The group of the extra item `known` has the sign +1, and the others are unknown.
class Directions:

    def __init__(self, count):
        self.parent = list(range(count + 1))
        self.flip = [1] * (count + 1)
        self.known = count

    def find(self, item):
        path = []
        while self.parent[item] != item:
            path.append(item)
            item = self.parent[item]
        flip = 1
        for step in reversed(path):
            flip *= self.flip[step]
            self.flip[step] = flip
            self.parent[step] = item
        return item, self.flip[path[0]] if path else 1

    def join(self, first, second, sign):
        root_first, flip_first = self.find(first)
        root_second, flip_second = self.find(second)
        if root_first == root_second:
            return flip_first * flip_second == sign
        if root_first == self.known:
            root_first, root_second = root_second, root_first
        self.parent[root_first] = root_second
        self.flip[root_first] = flip_first * sign * flip_second
        return True


def set_directions(resistors, voltages, closed, sources, ground):
    directions = Directions(len(resistors))
    known = directions.known
    summary = {'voltages': 0, 'conflicts': [], 'residues': []}

    # from the node voltages, where the file lists both nodes
    for number, (node0, node1, current, *_) in enumerate(resistors):
        first, second = voltages.get(node0), voltages.get(node1)
        if first is not None and second is not None and first != second:
            directions.join(number, known, 1 if first > second else -1)
            summary['voltages'] += 1

    # the supply enters the VDD net at its pins, and the VSS net leaves at its own
    for number, (node0, node1, current, *_) in enumerate(resistors):
        if current > FLOOR and (node0 in sources) != (node1 in sources):
            into = 1 if node1 in sources else -1
            if not directions.join(number, known, into if ground else -into):
                summary['conflicts'].append(number)

    # Kirchhoff's current law at the nodes that only the listed resistors join
    incident = defaultdict(list)
    for number, (node0, node1, *_) in enumerate(resistors):
        for node, out in ((node0, 1), (node1, -1)):
            if closed(node):
                incident[node].append((number, out))

    def balance(node):
        groups = defaultdict(float)
        total = 0.0
        for number, out in incident[node]:
            root, flip = directions.find(number)
            current = resistors[number][2]
            groups[root] += flip * out * current
            total += current
        return groups, ROUNDING * total + FLOOR

    waiting = list(incident)
    while waiting:
        progress = False
        left = []
        for node in waiting:
            groups, tolerance = balance(node)
            anchored = known in groups
            fixed = groups.pop(known, 0.0)
            free = [(root, weight) for root, weight in groups.items() if abs(weight) > tolerance]
            tolerance += sum(abs(weight) for weight in groups.values() if abs(weight) <= tolerance)
            if not free or (len(free) == 1 and not anchored):
                continue
            if len(free) > SEARCH:
                left.append(node)
                continue
            choices = len(free) if anchored else len(free) - 1
            fits = []
            for pattern in range(2 ** choices):
                signs = [1 - 2 * (pattern >> bit & 1) for bit in range(choices)]
                if not anchored:
                    signs.insert(0, 1)
                if abs(fixed + sum(sign * weight for sign, (_, weight) in zip(signs, free))) <= tolerance:
                    fits.append(signs)
                    if len(fits) > 1:
                        break
            if len(fits) != 1:
                left.append(node)
                continue
            base = known if anchored else free[0][0]
            for sign, (root, _) in zip(fits[0], free):
                if root != base:
                    directions.join(root, base, sign)
            progress = True
            left.append(node)
        waiting = left
        if not progress:
            break

    # a node whose settled currents do not add up is joined by something that the file leaves out
    for node in incident:
        groups, tolerance = balance(node)
        parts = sorted((abs(weight) for weight in groups.values()), reverse=True)
        residue = parts[0] - sum(parts[1:])
        if residue > tolerance:
            summary['residues'].append((residue, node))
    return directions, summary


def grid_nodes(resistors, net, shapes, taps):
    # Cells and macros join the grid at their supply pins, and sign-off's supply at the middle of
    # each tap pin, through connections that the current file leaves out. Only the other nodes
    # are closed.
    cache = {}

    def closed(node):
        if node not in cache:
            layer, x, y = node[0], float(node[1]), float(node[2])
            index = shapes[net].get(layer)
            cache[node] = (layer != CELL_PIN_LAYER
                           and not any(inside(box, x, y) for tap_layer, box in taps if tap_layer == layer)
                           and not (index and any(index.items[number][1] == 'macro pin' for number in index.at(x, y))))
        return cache[node]

    nodes = {node for resistor in resistors for node in resistor[:2]}
    sources = set()
    for layer, box in taps:
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        near = [(math.dist(middle, (float(node[1]), float(node[2]))), node) for node in nodes
                if node[0] == layer and inside(box, float(node[1]), float(node[2]))]
        if not near:
            raise Failure('%s tap pin at (%.2f, %.2f) holds no node of the current file' % (net, *middle))
        closest = min(distance for distance, _ in near)
        sources.update(node for distance, node in near if distance <= closest + TOLERANCE)
    return closed, sources


def net_flow(groups, known):
    # The net flow of resistors whose directions are known only within their groups: the
    # magnitude, at most the sum over the groups, and how far it may fall below that.
    parts = [abs(groups.get(known, 0.0))] + [abs(weight) for root, weight in groups.items()
                                             if root != known and abs(weight) > FLOOR]
    total = sum(parts)
    if len(parts) == 1 or len(parts) == 2 and parts[0] <= FLOOR:
        return total, 0.0
    return total, min(total, 2 * (total - max(parts)))


def read_currents(resistors, directions, net, shapes, arrays, taps):
    loads = defaultdict(list)
    summary = {'cell pins': [0, 0.0], 'across': [0, 0.0], 'unread': [], 'taps': [defaultdict(float) for _ in taps]}
    for number, ((layer0, *_), (layer1, *_), current, x0, y0, x1, y1) in enumerate(resistors):
        root, flip = directions.find(number)

        # a tap's current crosses its pin's edge, counted positive into the pin
        for tap, (layer, box) in enumerate(taps):
            first, second = layer0 == layer and inside(box, x0, y0), layer1 == layer and inside(box, x1, y1)
            if first != second:
                summary['taps'][tap][root] += flip * (1 if second else -1) * current

        # via resistors, positive from the bottom layer to the top
        if layer0 != layer1:
            index = arrays[net].get((layer0, layer1))
            found = index.crossed(x0, y0, x1, y1, VIA_REACH) if index else None
            if found is None:
                summary['unread'].append(('via %s-%s' % (layer0, layer1), x0, y0, current))
                continue
            array = index.items[found][1]
            array['flows'][root] += flip * current
            array['resistors'] += 1
            array['largest'] = max(array['largest'], current)
            continue

        # metal resistors, along the axis of their shape, positive towards its larger coordinate
        index = shapes[net].get(layer0)
        found = choose_shape(index, x0, y0, x1, y1) if index else None
        if found is None:
            if layer0 == 'Metal1':
                summary['cell pins'][0] += 1
                summary['cell pins'][1] = max(summary['cell pins'][1], current)
            else:
                summary['unread'].append((layer0, x0, y0, current))
            continue
        box = index.items[found][0]
        start, end = (x0, x1) if box[2] - box[0] >= box[3] - box[1] else (y0, y1)
        if abs(end - start) < 1e-6:
            summary['across'][0] += 1
            summary['across'][1] = max(summary['across'][1], current)
            continue
        loads[layer0, found].append((min(start, end), max(start, end), root, flip * (1 if end > start else -1) * current))
    return loads, summary


def worst_cross_section(pieces, known):
    # A cross-section lies between two neighbouring node positions, so a piece that ends where
    # the next begins is never counted with it. Parallel resistors of one shape can carry current
    # both ways, so the cross-section carries the larger of its net flow and its largest resistor.
    events = defaultdict(list)
    for number, (low, high, root, flow) in enumerate(pieces):
        events[low].append((number, root, flow))
        events[high].append((number, root, -flow))
    groups = defaultdict(float)
    active = {}
    best = (0.0, 0.0, 0.0, pieces[0][0], pieces[0][1])
    positions = sorted(events)
    for position, following in zip(positions, positions[1:]):
        for number, root, flow in events[position]:
            groups[root] += flow
            if number in active:
                del active[number]
            else:
                active[number] = abs(flow)
        net, spread = net_flow(groups, known)
        single = max(active.values(), default=0.0)
        current = max(net, single)
        if current > best[0]:
            best = (current, net, spread if net >= single else 0.0, position, following)
    return best


def solve_segment(positions, injections, first, last, resistance):
    # Kirchhoff's current law at the cell nodes between two stacks held at first and last (mV):
    # a tridiagonal system, solved by elimination and back substitution, with the voltages taken
    # from the first stack's. Returns the current of each piece towards larger x (mA).
    conductance = [1.0 / (resistance * (high - low)) for low, high in zip(positions, positions[1:])]
    count = len(injections)
    ratios, values = [], []
    for i in range(count):
        below, above = conductance[i], conductance[i + 1]
        diagonal = below + above
        value = injections[i] + (above * (last - first) if i == count - 1 else 0.0)
        if i:
            diagonal -= below * ratios[-1]
            value += below * values[-1]
        ratios.append(above / diagonal)
        values.append(value / diagonal)
    volts = [0.0] * (count + 2)
    volts[-1] = last - first
    for i in reversed(range(count)):
        volts[i + 1] = values[i] + (ratios[i] * volts[i + 2] if i < count - 1 else 0.0)
    return [conductance[k] * (volts[k] - volts[k + 1]) for k in range(count + 1)]


def rail_model(net, shapes, arrays, cells, macros, draws, terminals, sheet, scale, ground):
    # Each Metal1 rail on its own metal, fed at its rail stacks. The solved network ties every
    # cell's pin rectangles to one node through links that bridge the rail, so its rail currents
    # are not those of the metal.
    index = shapes[net]['Metal1']
    rails = {}
    for number, (box, kind) in enumerate(index.items):
        if kind == 'rail':
            rails[number] = {'box': box, 'stacks': [], 'loads': defaultdict(float), 'cells': [], 'draw': 0.0}

    def rail_at(x, y):
        found = [number for number in index.at(x, y) if number in rails]
        return found[0] if len(found) == 1 else None

    summary = {'stray stacks': 0, 'off rails': [], 'no voltage': [], 'cells': 0}
    stacks = arrays[net].get(('Metal1', 'Metal2'))
    for box, array in stacks.items if stacks else ():
        number = rail_at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if number is None:
            summary['stray stacks'] += 1
            continue
        rails[number]['stacks'].append((round((box[0] + box[2]) / 2, 4), box, array))

    # each cell's current at the middle of its pin's rail rectangle
    for name, master, x, y, orientation in cells:
        macro = macros[master]
        rects = [orient(box, macro['size'], orientation) for pin, layer, *box in macro['pins']
                 if pin == net and layer == CELL_PIN_LAYER]
        if not rects:
            continue
        x1, y1, x2, y2 = max(rects, key=lambda rect: rect[2] - rect[0])
        middle = round(x + (x1 + x2) / 2, 4)
        number = rail_at(middle, y + (y1 + y2) / 2)
        draw = draws.get(name, 0.0)
        if number is None:
            if draw > 0.0:
                summary['off rails'].append((draw, name))
            continue
        rail = rails[number]
        rail['loads'][middle] += draw
        rail['draw'] += draw
        summary['cells'] += 1
        if name in terminals:
            rail['cells'].append((middle, name))
        elif draw > 0.0:
            summary['no voltage'].append(name)

    # Each stack is held at the terminal voltage of the nearest cell on its rail. Only the
    # differences drive current, and they scale with the power like the draw.
    sign = 1.0 if ground else -1.0
    for rail in rails.values():
        box = rail['box']
        width = box[3] - box[1]
        resistance = sheet / width
        stacks = sorted(rail['stacks'], key=lambda stack: stack[0])
        rail['width'] = width
        rail['segments'] = []
        rail['delivered'] = [0.0] * len(stacks)
        rail['stacks'] = stacks
        if not stacks:
            continue
        nearby = sorted(rail['cells'])
        held = []
        for x, _, _ in stacks:
            if not nearby:
                held.append(0.0)
                continue
            place = bisect.bisect_left(nearby, (x, ''))
            nearest = min(nearby[max(0, place - 1):place + 1], key=lambda cell: abs(cell[0] - x))
            held.append(1000.0 * scale * terminals[nearest[1]])
        rail['held'] = held

        # cells between two stacks, at a stack, and beyond the outer stacks
        places = [x for x, _, _ in stacks]
        groups = [[] for _ in range(len(stacks) + 1)]
        for x, draw in sorted(rail['loads'].items()):
            k = bisect.bisect_left(places, x)
            if k < len(places) and abs(places[k] - x) < 1e-6:
                rail['delivered'][k] += draw
            else:
                groups[k].append((x, sign * draw))
        delivered = rail['delivered']

        flow = 0.0
        pieces = []
        west = groups[0]
        for (x, injection), following in zip(west, [x for x, _ in west[1:]] + places[:1]):
            flow += injection
            pieces.append((x, following, flow))
        delivered[0] += sign * flow
        rail['segments'].append((box[0], places[0], None, 0, pieces))

        for k in range(1, len(stacks)):
            inside = groups[k]
            currents = solve_segment([places[k - 1]] + [x for x, _ in inside] + [places[k]],
                                     [injection for _, injection in inside], held[k - 1], held[k], resistance)
            ends = [places[k - 1]] + [x for x, _ in inside] + [places[k]]
            pieces = [(low, high, current) for low, high, current in zip(ends, ends[1:], currents)]
            delivered[k - 1] -= sign * currents[0]
            delivered[k] += sign * currents[-1]
            rail['segments'].append((places[k - 1], places[k], k - 1, k, pieces))

        east = groups[-1]
        flow = -sum(injection for _, injection in east)
        pieces = []
        for previous, (x, injection) in zip(places[-1:] + [x for x, _ in east[:-1]], east):
            pieces.append((previous, x, flow))
            flow += injection
        delivered[-1] -= sign * (pieces[0][2] if pieces else 0.0)
        rail['segments'].append((places[-1], box[2], len(stacks) - 1, None, pieces))
    return rails, summary


def main():
    parser = argparse.ArgumentParser(description='supply current density against the derated LEF limits')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF, then the cell and macro LEFs')
    parser.add_argument('--run', required=True, help='sign-off output folder of an ir run')
    parser.add_argument('--currents', help='folder of NET.current.csv and NET.log, if not the run\'s own ir folder')
    parser.add_argument('--config', help='sign-off configuration, for the name of the workload')
    parser.add_argument('--peak-mw', type=float, help='peak power, if higher than the run\'s power figure')
    parser.add_argument('--design-mw', type=float, help='power that the grid is sized for, which no layer may reach its limit under')
    parser.add_argument('--elements', help='file for the current of every element, tap pin and net')
    args = parser.parse_args()

    run = Path(args.run)
    currents = Path(args.currents) if args.currents else run / 'ir'
    layers, lef_vias = lef_layers(args.lef[:1])
    macros = lef_macros(args.lef[1:])

    # the run must have judged this layout
    report = json.load(open(run / 'report.json'))
    recorded = report.get('inputs', {}).get(args.def_file)
    if recorded is None:
        raise Failure('%s/report.json does not list %s among its inputs' % (run, args.def_file))
    digest = hashlib.sha256(open(args.def_file, 'rb').read()).hexdigest()
    if digest != recorded:
        raise Failure('%s changed since the sign-off run in %s' % (args.def_file, run))

    # peak power and the power that the currents were solved at
    table = run / 'power' / 'instances.tsv'
    power = {}
    with open(table) as text:
        for row in csv.DictReader(text, delimiter='\t'):
            power[row['instance']] = float(row['total_w'])
    signoff_mw = sum(power.values()) * 1000.0
    if signoff_mw <= 0.0:
        raise Failure('%s gives no power' % table)
    workload = 'not named'
    if args.config:
        config = tomllib.load(open(args.config, 'rb'))
        workload = config.get('power', {}).get('workload', workload)
        for name, value in config.get('vars', {}).items():
            workload = workload.replace('$' + name, str(value))
    peak_mw = max(signoff_mw, args.peak_mw or 0.0)
    print('peak power %.2f mW: sign-off power table of run %s, workload %s%s' % (
        peak_mw, run, workload, '' if peak_mw == signoff_mw else ', raised to the stated peak'))

    # grid, pins and limits
    shapes, arrays, pins, taps, die, cells = read_def(args.def_file, layers, lef_vias, macros)
    for net in NETS:
        if not taps[net]:
            raise Failure('%s has no %s pin to feed the net' % (args.def_file, net))
    print('%s: %d macro supply pins, %s' % (args.def_file, pins, ', '.join(
        '%s %d shapes %d via arrays' % (net, sum(len(i.items) for i in shapes[net].values()),
                                        sum(len(i.items) for i in arrays[net].values())) for net in NETS)))

    limits = {}
    for name, layer in layers.items():
        if layer['type'] in ('ROUTING', 'CUT') and layer['limit'] is not None:
            limits[name] = layer['limit'] * DERATING
    print('limits, %.0f%% of the LEF figure: %s' % (100 * DERATING, ', '.join(
        '%s %.3f mA%s' % (name, limit, '/um' if layers[name]['type'] == 'ROUTING' else ' a cut')
        for name, limit in limits.items())))

    # supply voltage from the power net's analysis, since the ground net's reads 0
    match = re.search(r'Supply voltage\s*:\s*([\d.eE+-]+)\s*V', (currents / ('%s.log' % NETS[0])).read_text())
    volts = float(match.group(1)) if match else 0.0
    if volts <= 0.0:
        raise Failure('%s/%s.log gives no supply voltage' % (currents, NETS[0]))
    sheet = layers.get(CELL_PIN_LAYER, {}).get('sheet')
    if not sheet:
        raise Failure('no sheet resistance for %s in the technology LEF' % CELL_PIN_LAYER)

    results = []
    failures = []
    tap_rows = []
    elements = []
    solved_rails = []
    unpowered = [name for name, *_ in cells if name not in power]
    if unpowered:
        failures.append('%d cells have no row in the power table, among them %s' % (len(unpowered), unpowered[0]))
    for net in NETS:
        log = (currents / ('%s.log' % net)).read_text()
        match = re.search(r'Total power\s*:\s*([\d.eE+-]+)\s*W', log)
        if not match:
            raise Failure('%s/%s.log has no total power line' % (currents, net))
        solved_mw = float(match.group(1)) * 1000.0
        scale = max(1.0, peak_mw / solved_mw)
        resistors = read_resistors(currents / ('%s.current.csv' % net), scale)
        voltages, terminals = read_voltages(currents / ('%s.voltage.csv' % net), net)
        print('%s: %d resistors, solved at %.2f mW, currents scaled by %.3f' % (net, len(resistors), solved_mw, scale))

        closed, sources = grid_nodes(resistors, net, shapes, taps[net])
        directions, settled = set_directions(resistors, voltages, closed, sources, net == GROUND)
        known = directions.known
        loads, summary = read_currents(resistors, directions, net, shapes, arrays, taps[net])
        sizes = defaultdict(int)
        for number in range(len(resistors)):
            sizes[directions.find(number)[0]] += 1
        grouped = [size for root, size in sizes.items() if root != known and size > 1]
        print('  directions: %d resistors from node voltages, %d from the tap pins and Kirchhoff\'s current law, '
              '%d within %d groups of unknown sign, %d not found, each of which counts at its full current' % (
                  settled['voltages'], sizes[known] - settled['voltages'], sum(grouped), len(grouped),
                  len(resistors) - sizes[known] - sum(grouped)))
        for number in settled['conflicts'][:5]:
            failures.append('%s resistor from (%s) to (%s) runs against the supply at a tap pin' % (
                net, ' '.join(resistors[number][0]), ' '.join(resistors[number][1])))
        residues = sorted(settled['residues'], reverse=True)
        if residues:
            failures.append('%s: at %d grid nodes the listed currents do not add up, at most %.4f mA at (%s)' % (
                net, len(residues), residues[0][0], ' '.join(residues[0][1])))
        if summary['cell pins'][0]:
            print('  %d Metal1 resistors reach into cell pins, at most %.4f mA, and are the cells\' own metal'
                  % tuple(summary['cell pins']))
        if summary['across'][0]:
            print('  %d resistors run across a strap, at most %.4f mA, and are judged with the strap\'s length'
                  % tuple(summary['across']))
        unread = sorted((row for row in summary['unread'] if row[3] > 0.0), key=lambda row: -row[3])
        for layer, x, y, current in unread[:5]:
            failures.append('%s %s resistor at (%.3f, %.3f) lies on no shape of the DEF, %.4f mA' % (net, layer, x, y, current))
        if len(unread) > 5:
            failures.append('%s: %d more resistors with current lie on no shape of the DEF' % (net, len(unread) - 5))

        # The net's current must enter at its tap pins, or the analysis fed it elsewhere.
        drawn = solved_mw * scale / volts
        flows = []
        for (layer, box), tap in zip(taps[net], summary['taps']):
            into = tap.pop(known, 0.0)
            current = into if net == GROUND else -into
            unsettled = sum(abs(flow) for flow in tap.values() if abs(flow) > FLOOR)
            if unsettled > ROUNDING * abs(current) + FLOOR:
                failures.append('%s tap at (%.2f, %.2f): %.4f mA at its edge without a direction' % (
                    net, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, unsettled))
            flows.append(current)
            tap_rows.append((net, edge_of(box, die), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, current, drawn))
            elements.append((net, layer, 'tap', box, current, current, 0.0))
        elements.append((net, '-', 'draw', die, drawn, drawn, 0.0))
        if abs(sum(flows) - drawn) > TAP_BALANCE * drawn:
            failures.append('%s taps carry %.2f mA in all, but the net draws %.2f mA' % (net, sum(flows), drawn))

        spreads = []
        for (layer, number), pieces in loads.items():
            if layer not in limits or layers[layer]['type'] != 'ROUTING':
                raise Failure('no DC current limit for %s in the technology LEF' % layer)
            box, kind = shapes[net][layer].items[number]
            horizontal = box[2] - box[0] >= box[3] - box[1]
            width = box[3] - box[1] if horizontal else box[2] - box[0]
            current, flow, spread, low, high = worst_cross_section(pieces, known)
            if horizontal:
                place = '%.2f mA on %.2f um from x = %.2f to %.2f at y = %.2f' % (
                    current, width, low, high, (box[1] + box[3]) / 2)
            else:
                place = '%.2f mA on %.2f um from y = %.2f to %.2f at x = %.2f' % (
                    current, width, low, high, (box[0] + box[2]) / 2)
            if current > flow + ROUNDING * current + FLOOR:
                place += ', net flow %.2f mA' % flow
            elements.append((net, layer, kind, box, current, flow, spread))
            if layer == CELL_PIN_LAYER:
                solved_rails.append((current / width / limits[layer], net, kind, place))
                continue
            results.append((current / width / limits[layer], net, layer, kind, current, width, place))
            if spread > ROUNDING * current + FLOOR:
                spreads.append((spread / width / limits[layer], spread, results[-1]))
        for index in arrays[net].values():
            for box, array in index.items:
                cut = array['cut']
                if cut not in limits:
                    raise Failure('no DC current limit for %s in the technology LEF' % cut)
                # Cuts of one array can carry unequal currents, even opposite ones, so each resistor
                # stands for an even share of the cuts and the largest sets the current of a cut.
                flow, _ = net_flow(array['flows'], known)
                share = array['cuts'] / array['resistors'] if array['resistors'] else array['cuts']
                current = array['largest'] / share * array['cuts']
                results.append((current / array['cuts'] / limits[cut], net, cut, 'array', current, array['cuts'],
                                '%.3f mA a cut, %.3f mA in the largest of %d resistors over %d cuts, net flow %.3f mA, '
                                'at (%.2f, %.2f)' % (current / array['cuts'], array['largest'], array['resistors'],
                                                     array['cuts'], flow, array['x'], array['y'])))
                elements.append((net, cut, 'array', box, current, flow, 0.0))

        # Metal1 rails on their own metal, against the cells' draw
        draws = {name: watts * 1000.0 / volts * scale for name, watts in power.items()}
        rails, summary = rail_model(net, shapes, arrays, cells, macros, draws, terminals, sheet, scale, net == GROUND)
        limit = limits[CELL_PIN_LAYER]
        deviations = []
        guessed = []
        model_gap = 0.0
        for rail in rails.values():
            box = rail['box']
            y = (box[1] + box[3]) / 2
            name = '%s rail at y = %.2f um, x = %.2f to %.2f' % (net, y, box[0], box[2])
            places = [x for x, _, _ in rail['stacks']]
            best = None
            for west, east, first, last, chain in rail['segments']:
                largest = max(chain, key=lambda piece: abs(piece[2]), default=None)
                current = abs(largest[2]) if largest else 0.0
                elements.append((net, CELL_PIN_LAYER, 'segment', (west, box[1], east, box[3]), current, current, 0.0))
                if largest and (best is None or current > best[0]):
                    best = (current, largest, first, last)
            if best:
                current, (low, high, _), first, last = best
                if first is None:
                    where = 'at the west end, fed from the stack at x = %.2f alone' % places[last]
                elif last is None:
                    where = 'at the east end, fed from the stack at x = %.2f alone' % places[first]
                else:
                    where = 'between the stacks at x = %.2f and %.2f' % (places[first], places[last])
                results.append((current / rail['width'] / limit, net, CELL_PIN_LAYER, 'rail', current, rail['width'],
                                '%.4f mA on %.2f um from x = %.2f to %.2f at y = %.2f, %s' % (
                                    current, rail['width'], low, high, y, where)))

            # the stacks must deliver what the cells draw, in the model and in the solved network
            solved = unknown = carried = 0.0
            for (_, area, array), delivered in zip(rail['stacks'], rail['delivered']):
                upwards = array['flows'].get(known, 0.0)
                unknown += sum(abs(flow) for root, flow in array['flows'].items() if root != known)
                carried += array['largest'] * array['resistors']
                solved += upwards if net == GROUND else -upwards
                elements.append((net, array['cut'], 'stack', area, delivered, upwards if net == GROUND else -upwards, 0.0))
            elements.append((net, CELL_PIN_LAYER, 'rail draw', box, rail['draw'], solved, 0.0))
            tolerance = RAIL_BALANCE * rail['draw'] + FLOOR
            model_gap = max(model_gap, abs(sum(rail['delivered']) - rail['draw']))
            if not rail['stacks'] and rail['draw'] > tolerance:
                failures.append('%s: no stack feeds its cells, which draw %.4f mA' % (name, rail['draw']))
            elif abs(sum(rail['delivered']) - rail['draw']) > tolerance:
                failures.append('%s: the rail model\'s stacks deliver %.4f mA, its cells draw %.4f mA' % (
                    name, sum(rail['delivered']), rail['draw']))
            gap = abs(solved - rail['draw'])
            if unknown > tolerance:
                guessed.append(unknown)
            else:
                deviations.append((gap, solved, name, rail['draw']))
            if gap > tolerance + unknown + ROUNDING * carried:
                failures.append('%s: its stacks deliver %.4f mA in the solved network, its cells draw %.4f mA' % (
                    name, solved, rail['draw']))
        for draw, cell in sorted(summary['off rails'], reverse=True)[:5]:
            failures.append('%s pin of %s lies on no %s rail, %.4f mA' % (net, cell, net, draw))
        if summary['no voltage']:
            failures.append('%d cells on %s rails have no terminal voltage, among them %s' % (
                len(summary['no voltage']), net, summary['no voltage'][0]))
        print('  rail model: %d rails, %d stacks, %d cell pins, Metal1 at %.3f ohm a square, each stack held at the '
              'terminal voltage of the nearest cell on its rail, %d Via1 arrays off the rails' % (
                  len(rails), sum(len(rail['stacks']) for rail in rails.values()), summary['cells'], sheet,
                  summary['stray stacks']))
        gap, solved, name, draw = max(deviations, default=(0.0, 0.0, 'none', 0.0))
        print('  rails add up: in the rail model within %.6f mA; in the solved network the widest gap of a rail whose '
              'stacks are all oriented is %.4f mA, %.4f against %.4f mA drawn on the %s, and %d rails add up only with a '
              'sign chosen for stacks of unknown direction, at most %.4f mA on one rail' % (
                  model_gap, gap, solved, draw, name, len(guessed), max(guessed, default=0.0)))
        if spreads:
            share, spread, result = max(spreads)
            print('  %d elements rest in part on currents without a direction and are judged at the most they can '
                  'carry, the widest by %.4f mA (%.1f%% of its limit): %s %s %s' % (
                      len(spreads), spread, 100 * share, result[2], result[3], result[6]))

    if args.elements:
        with open(args.elements, 'w') as table:
            table.write('net\tlayer\tkind\tx1\ty1\tx2\ty2\tcurrent_ma\tnet_ma\tspread_ma\n')
            for net, layer, kind, box, current, flow, spread in elements:
                table.write('%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.6f\t%.6f\t%.6f\n' % (
                    net, layer, kind, *box, current, flow, spread))

    # worst element of each layer
    print('a cross-section between nodes carries the larger of its net flow and its largest resistor, each resistor '
          'oriented by its node voltages or by Kirchhoff\'s current law; a via array\'s cut carries its largest resistor '
          'over the cuts that the resistor stands for; Metal1 is the rail model')
    print('%-10s %-4s %-9s %16s %16s %7s %9s  %s' % ('layer', 'net', 'kind', 'worst', 'limit', 'ratio', 'limit at', 'place'))
    worst = {}
    for result in results:
        layer = result[2]
        if layer not in worst or result[0] > worst[layer][0]:
            worst[layer] = result
    order = list(layers)
    for layer in sorted(worst, key=order.index):
        ratio, net, _, kind, current, size, place = worst[layer]
        unit = 'mA/um' if kind != 'array' else 'mA/cut'
        reached = '%6.1f mW' % (peak_mw / ratio) if ratio > 0.0 else 'never'
        print('%-10s %-4s %-9s %9.4f %-6s %9.3f %-6s %6.1f%% %9s  %s' % (
            layer, net, kind, current / size, unit, limits[layer], unit, 100 * ratio, reached, place))
        if args.design_mw and ratio * args.design_mw > peak_mw:
            failures.append('%s reaches its limit at %.1f mW, under the design point of %.1f mW: %s %s, %s' % (
                layer, peak_mw / ratio, args.design_mw, net, kind, place))
    over = [result for result in results if result[0] > 1.0]
    for ratio, net, layer, kind, current, size, place in sorted(over, reverse=True)[:20]:
        failures.append('%s %s %s at %.1f%% of the limit: %s' % (net, layer, kind, 100 * ratio, place))
    for layer in ('Metal1', 'Metal5', 'TopMetal1', 'TopVia1'):
        if layer not in worst:
            failures.append('no current found on %s, where the grid must carry it' % layer)
    if solved_rails:
        ratio, net, kind, place = max(solved_rails)
        print('solved network\'s Metal1, for comparison and not judged: %s %s, %s, %.1f%% of the limit, %s' % (
            net, kind, place, 100 * ratio, 'reached at %.1f mW' % (peak_mw / ratio) if ratio > 0.0 else 'never reached'))

    print('tap pins: current entering each pin, and its share of the net')
    print('%-4s %-6s %9s %9s %10s %7s' % ('net', 'edge', 'x', 'y', 'current', 'share'))
    for net, edge, x, y, current, drawn in tap_rows:
        print('%-4s %-6s %9.2f %9.2f %7.2f mA %6.1f%%' % (net, edge, x, y, current, 100 * current / drawn))
        if current <= 0.0:
            failures.append('%s tap at (%.2f, %.2f) carries no current' % (net, x, y))

    top = max(results)
    print('worst %.1f%% of the limit: %s %s %s, %s' % (100 * top[0], top[1], top[2], top[3], top[6]))
    if top[0] > 0.0:
        print('the worst element reaches its limit at %.1f mW%s' % (peak_mw / top[0], '' if not args.design_mw else
              ', against the design point of %.1f mW' % args.design_mw))
    if failures:
        for failure in failures:
            print('  ' + failure)
        print('FAIL supply em: %d over the limit, under the design point, not read or not adding up' % len(failures))
        return 1
    print('PASS supply em: every grid segment and via array under its limit%s' % (
        '' if not args.design_mw else ' up to the design point'))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as error:
        print('FAIL supply em: %s' % error)
        sys.exit(1)
