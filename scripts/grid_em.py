#!/usr/bin/env python3
import bisect
import csv
import re
import sys
from collections import defaultdict

# 70% of half the technology LEF figure, for 20 years at 110 C
DERATING = 0.5 * 0.7

# widths of shapes that the DEF does not hold, the via stack pads on the rails and the srams' supply pins
PAD_WIDTH = {'Metal2': 0.44, 'Metal3': 0.44, 'Metal4': 2.81, 'Metal5': 0.44}


def lef_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        match = re.match(r'\s*LAYER\s+(\S+)', line)
        if match:
            layer = match.group(1)
        match = re.match(r'\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)', line)
        if match and layer:
            limits[layer] = float(match.group(1)) * DERATING
    return limits


def def_straps(path):
    text = open(path).read()
    start = text.index('SPECIALNETS')
    section = text[start:text.index('END SPECIALNETS', start)]
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    straps = defaultdict(list)
    pattern = re.compile(r'(Metal\d|TopMetal\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)')
    for match in pattern.finditer(section):
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == '*' else int(x2)
        y2 = y1 if y2 == '*' else int(y2)
        horizontal = y1 == y2
        centre = y1 if horizontal else x1
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        straps[layer, horizontal].append((centre / units, low / units, high / units, int(width) / units))
    for key in straps:
        straps[key].sort()
    return straps


def def_arrays(path):
    """Every via array of the supply nets: its metals, cut layer, cut count and outline."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rules = {}
    pattern = re.compile(r'- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+'
                         r'\+ CUTSPACING (\d+) (\d+)\s+.*?\+ ROWCOL (\d+) (\d+)')
    for match in pattern.finditer(text):
        name, cut_x, cut_y, bottom, cut, top, space_x, space_y, rows, columns = match.groups()
        rows, columns = int(rows), int(columns)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        rules[name] = (bottom + '-' + top, cut, rows * columns, width / units, height / units)
    start = text.index('SPECIALNETS')
    section = text[start:text.index('END SPECIALNETS', start)]
    arrays = defaultdict(list)
    for match in re.finditer(r'\( (\d+) (\d+) \) (\S+)', section):
        x, y, name = match.groups()
        if name not in rules:
            continue
        pair, cut, cuts, width, height = rules[name]
        x, y = int(x) / units, int(y) / units
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        for cell in grid_cells(box):
            arrays[pair, cell].append([box, cut, cuts, 0.0])
    return arrays


def grid_cells(box, step=20.0):
    for i in range(int(box[0] // step), int(box[2] // step) + 1):
        for j in range(int(box[1] // step), int(box[3] // step) + 1):
            yield i, j


def strap_width(straps, layer, horizontal, centre, position):
    shapes = straps.get((layer, horizontal), [])
    index = bisect.bisect_left(shapes, (centre - 0.01,))
    widths = []
    while index < len(shapes) and shapes[index][0] <= centre + 0.01:
        _, low, high, width = shapes[index]
        if low - 0.01 <= position <= high + 0.01:
            widths.append(width)
        index += 1
    return min(widths) if widths else None


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: grid_em.py DEF TECH_LEF CURRENT_CSV...')
    limits = lef_limits(sys.argv[2])
    straps = def_straps(sys.argv[1])
    failures = 0
    for path in sys.argv[3:]:
        arrays = def_arrays(sys.argv[1])
        worst = {}
        unmatched = 0
        for row in csv.DictReader(open(path)):
            layer = row['Node0 Layer']
            if layer != row['Node1 Layer']:
                pair = layer + '-' + row['Node1 Layer']
                x, y = float(row['Node0 X location']), float(row['Node0 Y location'])
                current = abs(float(row['Current'])) * 1000
                for array in arrays.get((pair, next(grid_cells((x, y, x, y)))), []):
                    box = array[0]
                    if box[0] - 0.01 <= x <= box[2] + 0.01 and box[1] - 0.01 <= y <= box[3] + 0.01:
                        array[3] += current
                        break
                else:
                    if current > 0.01:
                        unmatched += 1
                continue
            x1, y1 = float(row['Node0 X location']), float(row['Node0 Y location'])
            x2, y2 = float(row['Node1 X location']), float(row['Node1 Y location'])
            horizontal = abs(y1 - y2) < 1e-6
            centre = y1 if horizontal else x1
            position = (x1 + x2) / 2 if horizontal else (y1 + y2) / 2
            width = strap_width(straps, layer, horizontal, centre, position)
            current = abs(float(row['Current'])) * 1000
            if width is None:
                width = PAD_WIDTH.get(layer)
            if width is None:
                if current > 0.01:
                    unmatched += 1
                continue
            density = current / width
            if density > worst.get((layer, 'metal'), (0, 0))[1] or (layer, 'metal') not in worst:
                worst[layer, 'metal'] = (current, density, row['Node0 X location'], row['Node0 Y location'], width)
        for (pair, cell), found in arrays.items():
            for box, cut, cuts, current in found:
                per_cut = current / cuts
                if per_cut > worst.get((pair, None), (0, 0))[1]:
                    worst[pair, None] = (current, per_cut, '%.3f' % ((box[0] + box[2]) / 2), '%.3f' % ((box[1] + box[3]) / 2), cuts, cut)
        print(path)
        print('  layer                current mA   width um   mA/um   limit   use   (vias: per cut, summed over the array)')
        for (layer, kind), values in sorted(worst.items()):
            if kind is None:
                current, per_cut, x, y, cuts, cut_layer = values
                use = per_cut / limits[cut_layer]
                flag = '' if use <= 1.0 else '  over'
                print('  %-20s %10.3f %7d cuts %7.4f %7.3f %5.0f%%%s  at %s %s' % (layer, current, cuts, per_cut, limits[cut_layer], 100 * use, flag, x, y))
                if use > 1.0:
                    failures += 1
                continue
            current, density, x, y, width = values
            limit = limits[layer]
            use = density / limit
            flag = '' if use <= 1.0 else '  over'
            print('  %-20s %10.3f %10.2f %7.3f %7.3f %5.0f%%%s  at %s %s' % (layer, current, width, density, limit, 100 * use, flag, x, y))
            if use > 1.0:
                failures += 1
        if unmatched:
            print('  %d pieces with current over 0.01 mA lie on no strap or via array of the DEF' % unmatched)
            failures += 1
    if failures:
        print('grid em: %d over the limit or unread' % failures)
        sys.exit(1)
    print('grid em: every strap and via array under its derated limit')


if __name__ == '__main__':
    main()
