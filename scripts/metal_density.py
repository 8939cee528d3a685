#!/usr/bin/env python3
import argparse
import json
import sys

import klayout.db as db

OUTLINE = (189, 4)

# drawing and fill count, slits do not, as the kit's density rules take them
LAYERS = {
    'Metal5': {'drawing': (67, 0), 'filler': (67, 22), 'slit': (67, 24), 'rule': 'M5.k', 'key': 'Mn_k'},
    'TopMetal1': {'drawing': (126, 0), 'filler': (126, 22), 'slit': (126, 24), 'rule': 'TM1.d', 'key': 'TM1_d'},
}


# every metal layer of the block, with the kit's minimum and maximum global density
METALS = {
    'Metal1': (8, 'M1.j', 'M1_j', 'M1.k', 'M1_k'),
    'Metal2': (10, 'M2.j', 'Mn_j', 'M2.k', 'Mn_k'),
    'Metal3': (30, 'M3.j', 'Mn_j', 'M3.k', 'Mn_k'),
    'Metal4': (50, 'M4.j', 'Mn_j', 'M4.k', 'Mn_k'),
    'Metal5': (67, 'M5.j', 'Mn_j', 'M5.k', 'Mn_k'),
    'TopMetal1': (126, 'TM1.c', 'TM1_c', 'TM1.d', 'TM1_d'),
}


def starts(low, high, window, step):
    positions = []
    position = low
    while position + window <= high:
        positions.append(position)
        position += step
    if not positions or positions[-1] + window < high:
        positions.append(max(low, high - window))
    return positions


def region_in(layout, top, pair, box):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, box, True))


def main():
    parser = argparse.ArgumentParser(description='maximum metal density in stepped windows')
    parser.add_argument('gds')
    parser.add_argument('--rules', required=True, help='the kit\'s DRC rule values (JSON)')
    parser.add_argument('--window', type=float, required=True)
    parser.add_argument('--step', type=float, required=True)
    args = parser.parse_args()

    values = json.load(open(args.rules))['drc_rules']
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outline = layout.find_layer(*OUTLINE)
    if outline is None or top.bbox_per_layer(outline).empty():
        print('FAIL density: no outline on layer %d/%d' % OUTLINE)
        return 1
    die = top.bbox_per_layer(outline)
    window = int(round(args.window / layout.dbu))
    step = int(round(args.step / layout.dbu))
    boxes = [db.Box(x, y, x + window, y + window)
             for x in starts(die.left, die.right, window, step) for y in starts(die.bottom, die.top, window, step)]
    print('%d windows of %g um stepped by %g um over %s' % (len(boxes), args.window, args.step, die.to_dtype(layout.dbu)))
    print('limits: the kit\'s maximum global densities (%s), held in every window' % ', '.join(
        '%s %s' % (layer['rule'], values[layer['key']]) for layer in LAYERS.values()))

    failures = 0
    for name, layer in LAYERS.items():
        limit = float(values[layer['key']])
        if layout.find_layer(*layer['drawing']) is None:
            print('FAIL density: no %s shapes (%d/%d)' % (name, *layer['drawing']))
            return 1
        worst = (-1.0, None)
        over = 0
        for box in boxes:
            metal = region_in(layout, top, layer['drawing'], box) + region_in(layout, top, layer['filler'], box)
            metal = ((metal - region_in(layout, top, layer['slit'], box)) & db.Region(box)).merged()
            density = metal.area() / box.area()
            if density > limit:
                over += 1
            if density > worst[0]:
                worst = (density, box)
        density, box = worst
        print('%-9s worst %.1f%% in %s, limit %.0f%% (%s), %d windows over' % (
            name, 100 * density, box.to_dtype(layout.dbu), 100 * limit, layer['rule'], over))
        if over:
            failures += 1

    # Density over the whole block, against the kit's global range. The block has no fill,
    # so a layer under the minimum is left to the chip's fill and is not judged here. The
    # shapes are merged within the hierarchy, since the SRAM arrays are too many to flatten.
    store = db.DeepShapeStore()
    print('density over the whole block, without fill, against the kit\'s global range:')
    for name, (number, low_rule, low_key, high_rule, high_key) in METALS.items():
        metal = db.Region(top.begin_shapes_rec(layout.layer(number, 0)), store)
        for datatype, sign in ((22, 1), (24, -1)):
            index = layout.find_layer(number, datatype)
            if index is not None:
                more = db.Region(top.begin_shapes_rec(index), store)
                metal = metal + more if sign > 0 else metal - more
        density = metal.merged().area() / die.area()
        low, high = float(values[low_key]), float(values[high_key])
        note = 'under the minimum' if density < low else 'over the maximum' if density > high else 'within'
        print('  %-9s %5.1f%%, kit %.0f%% (%s) to %.0f%% (%s), %s' % (
            name, 100 * density, 100 * low, low_rule, 100 * high, high_rule, note))

    if failures:
        print('FAIL density: %d layers over the limit in some window' % failures)
        return 1
    print('PASS density: %s under the limit in every window' % ' and '.join(LAYERS))
    return 0


if __name__ == '__main__':
    sys.exit(main())
