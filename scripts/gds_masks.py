#!/usr/bin/env python3
import argparse
import hashlib
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def layer_names(path):
    """Layer name of each GDS layer and datatype, as the kit's layer properties give them."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        name, source = entry.findtext('name'), entry.findtext('source')
        if not name or not source:
            continue
        layer, _, datatype = source.split('@')[0].strip().partition('/')
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f'{path} names no layer')
    return names


def shape_key(shape):
    """A shape by kind and geometry alone, since property ids are numbered apart in each file."""
    if shape.is_text():
        return f'text {shape.text}'
    if shape.is_box():
        return f'box {shape.box}'
    if shape.is_path():
        return f'path {shape.path}'
    if shape.is_polygon() or shape.is_simple_polygon():
        return f'polygon {shape.polygon}'
    return str(shape)


def placement(instance):
    where = str(instance.cplx_trans if instance.is_complex() else instance.trans)
    if instance.is_regular_array():
        where += f' {instance.a} {instance.b} {instance.na} {instance.nb}'
    return where


class Side:
    """One GDS file: its top cell, the placements in it, and for every other cell and layer a
    digest and a flat count of what the cell draws there."""

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f'{path} has {len(tops)} top cells')
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}
        self.digests = {}
        self.counts = {}
        for index in self.layout.each_cell_bottom_up():
            if index != self.top.cell_index():
                self.describe(self.layout.cell(index))

        self.placed = Counter()
        self.copies = Counter()
        for instance in self.top.each_inst():
            name = self.layout.cell(instance.cell_index).name
            self.placed[(name, placement(instance))] += 1
            self.copies[name] += instance.size()

    def describe(self, cell):
        children = [(self.layout.cell(instance.cell_index).name, placement(instance), instance.size())
                    for instance in cell.each_inst()]
        digests = {}
        counts = {}
        for key, index in self.layers.items():
            shapes = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            count = len(shapes)
            drawn = []
            for name, where, size in children:
                digest = self.digests[name].get(key)
                if digest:
                    drawn.append(f'{name} {where} {digest}')
                    count += size * self.counts[name][key]
            if shapes or drawn:
                digests[key] = hashlib.sha1('\n'.join(shapes + sorted(drawn)).encode()).hexdigest()
                counts[key] = count
        self.digests[cell.name] = digests
        self.counts[cell.name] = counts

    def shapes(self, key):
        index = self.layers.get(key)
        return Counter() if index is None else Counter(shape_key(shape) for shape in self.top.shapes(index).each())

    def total(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return self.top.shapes(index).size() + sum(copies * self.counts[name].get(key, 0) for name, copies in self.copies.items())

    def instances(self, wanted):
        """Placements in the top cell whose cell and place, or cell alone, are wanted."""
        found = []
        for instance in self.top.each_inst():
            name = self.layout.cell(instance.cell_index).name
            if name in wanted or (name, placement(instance)) in wanted:
                found.append(instance)
        return found

    def region(self, key, area):
        """Flat polygons of the layer that overlap the area, and its texts there."""
        index = self.layers.get(key)
        if index is None:
            return db.Region(), Counter()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, index, area, True)
        texts = Counter(str(text) for text in db.Texts(shapes).each())
        return db.Region(shapes), texts


def compare(sides, names):
    """One row a layer: name, GDS layer, flat shapes of each side, changed, shapes differing and XOR area."""
    moved = (sides[0].placed - sides[1].placed, sides[1].placed - sides[0].placed)
    found = [side.instances(set(own)) if own else [] for side, own in zip(sides, moved)]
    common = set(sides[0].copies) & set(sides[1].copies)
    rows = []
    for key in sorted(set(sides[0].layers) | set(sides[1].layers)):
        shapes = (sides[0].shapes(key), sides[1].shapes(key))
        only = (shapes[0] - shapes[1], shapes[1] - shapes[0])
        differing = sum(sum(both.values()) for both in only)

        # cells drawn differently on the layer count with every copy, moved placements with theirs
        redrawn = {name for name in common if sides[0].digests[name].get(key) != sides[1].digests[name].get(key)}
        area = db.Region()
        for index, side in enumerate(sides):
            layer = side.layers.get(key)
            if layer is None:
                continue
            for name in redrawn:
                differing += side.copies[name] * side.counts[name].get(key, 0)
            for (name, _), count in moved[index].items():
                if name not in redrawn:
                    differing += count * side.counts[name].get(key, 0)
            for instance in found[index] + (side.instances(redrawn) if redrawn else []):
                box = instance.bbox(layer)
                if not box.empty():
                    area.insert(box)
            for shape in side.top.shapes(layer).each():
                if shape_key(shape) in only[index]:
                    area.insert(shape.bbox().enlarged(1, 1))

        xor = 0.0
        texts = 0
        if not area.is_empty():
            area.merge()
            (before, labels_before), (after, labels_after) = sides[0].region(key, area), sides[1].region(key, area)
            xor = ((before ^ after) & area).area() * sides[0].layout.dbu ** 2
            texts = sum(((labels_before - labels_after) + (labels_after - labels_before)).values())
        changed = 'yes' if xor > 0 or texts else ('same geometry' if differing else 'no')
        rows.append((names.get(key, 'unnamed'), f'{key[0]}/{key[1]}', sides[0].total(key), sides[1].total(key),
                     changed, differing, xor))
    return rows


def main():
    parser = argparse.ArgumentParser(description='layer by layer comparison of two GDS files')
    parser.add_argument('reference')
    parser.add_argument('changed')
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument('--may-change', nargs='*', default=[], help='layers that may differ, by name before the purpose')
    arguments = parser.parse_args()

    print(f'masks of {arguments.changed} against {arguments.reference}')
    try:
        names = layer_names(arguments.layers)
        sides = (Side(arguments.reference), Side(arguments.changed))
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f'FAIL masks: {error}')
        return 1
    if sides[0].top.name != sides[1].top.name:
        print(f'FAIL masks: top cell {sides[1].top.name}, {sides[0].top.name} in the reference')
        return 1

    rows = compare(sides, names)
    header = ('layer', 'gds', 'shapes before', 'shapes after', 'changed', 'shapes differing', 'XOR um2')
    lines = [header] + [row[:6] + (f'{row[6]:.3f}',) for row in rows]
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    for line in lines:
        print('  '.join(f'{str(cell):<{width}}' for cell, width in zip(line, widths)).rstrip())

    changed = [row for row in rows if row[4] == 'yes']
    held = [row for row in changed if row[0].split('.')[0] not in arguments.may_change]
    print(f'     {len(rows)} layers, changed: {", ".join(row[0] for row in changed) or "none"}')
    print(f'     may change: {", ".join(arguments.may_change) or "none"}')
    for row in held:
        print(f'     held layer {row[0]} ({row[1]}) changed: {row[5]} shapes differ, {row[6]:.3f} um2 of XOR')
    if held:
        print(f'FAIL masks: {len(held)} held layers changed')
        return 1
    print(f'PASS masks: {len(changed)} layers changed, none of them held')
    return 0


if __name__ == '__main__':
    sys.exit(main())
