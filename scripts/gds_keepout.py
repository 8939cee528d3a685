#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# prBoundary marks the outline and covers the whole die, so it is the one layer left out
OUTLINE = (189, 4)


def main():
    parser = argparse.ArgumentParser(description='no shape of the block in the southeast keep-out')
    parser.add_argument('gds')
    parser.add_argument('--size', type=float, required=True, help='keep-out edge in um')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        print('FAIL keep-out: %s has %d top cells' % (args.gds, len(layout.top_cells())))
        return 1
    top = layout.top_cell()
    outline = layout.find_layer(*OUTLINE)
    if outline is None or top.bbox_per_layer(outline).empty():
        print('FAIL keep-out: no outline on layer %d/%d' % OUTLINE)
        return 1
    die = top.bbox_per_layer(outline)
    size = int(round(args.size / layout.dbu))
    keepout = db.Box(die.right - size, die.bottom, die.right, die.bottom + size)
    print('keep-out %s um, the southeast corner of the outline %s' % (keepout.to_dtype(layout.dbu), die.to_dtype(layout.dbu)))

    faults = []
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        checked += 1
        shapes = db.RecursiveShapeIterator(layout, top, index, keepout, True)
        shapes.shape_flags = db.Shapes.SAll
        region = db.Region()
        texts = 0
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                if keepout.contains(shape.text.trans.disp.to_p().transformed(shapes.trans())):
                    texts += 1
            elif not shape.is_edge() and not shape.is_user_object():
                region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
        inside = region & db.Region(keepout)
        area = inside.area() * layout.dbu ** 2
        if area > 0 or texts:
            faults.append('%d/%d: %.3f um2 of shapes and %d labels, within %s' % (
                info.layer, info.datatype, area, texts, inside.bbox().to_dtype(layout.dbu)))

    print('%d layers read, %d/%d left out as the outline' % (checked, *OUTLINE))
    if faults:
        for fault in faults:
            print('  ' + fault)
        print('FAIL keep-out: %d layers reach into it' % len(faults))
        return 1
    print('PASS keep-out: nothing on any of the %d layers' % checked)
    return 0


if __name__ == '__main__':
    sys.exit(main())
