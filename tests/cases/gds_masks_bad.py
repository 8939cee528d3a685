#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    """A copy of a GDS with one planted change: a box on one layer, or one cell placement moved."""
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--layer', help='LAYER/DATATYPE of a 4 x 0.4 um box added at the centre of the top cell')
    parser.add_argument('--move', help='a cell whose first placement in the top cell moves 0.48 um east')
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    if arguments.layer:
        layer, datatype = (int(value) for value in arguments.layer.split('/'))
        centre = top.bbox().center()
        box = db.DBox(0, 0, 4.0, 0.4).moved(centre.x * layout.dbu, centre.y * layout.dbu)
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f'planted: a box {box} on {arguments.layer}')
    if arguments.move:
        for instance in top.each_inst():
            if layout.cell(instance.cell_index).name == arguments.move:
                before = instance.dcplx_trans
                instance.transform(db.DTrans(0.48, 0))
                print(f'planted: {arguments.move} at {before} moved 0.48 um east')
                break
        else:
            sys.exit(f'gds_masks_bad: no placement of {arguments.move} in {top.name}')
    layout.write(arguments.target)


if __name__ == '__main__':
    main()
