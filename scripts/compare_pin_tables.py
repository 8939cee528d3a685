"""Compare a layout's pin table with the committed one.

Pins must match in every field, and the wires of the port nets in every field but the wire
type, which a later layout writes as FIXED. The cells of each port must match in master, place, orientation
and pin; their instance names are compared too unless --any-names is given, since a later release
names its port cells after its own netlist. Prints each difference and exits 1 when there is one.
"""
import argparse
import sys
from collections import defaultdict


def read_table(path):
    pins = {}
    cells = defaultdict(list)
    wires = defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            fields = line.split('\t')
            if fields[0] == 'pin' and len(fields) == 9:
                pins[fields[1]] = fields[2:]
            elif fields[0] == 'cell' and len(fields) == 8:
                cells[fields[1]].append(fields[2:])
            elif fields[0] == 'wire' and len(fields) == 7:
                wires[fields[1]].append(fields[2:])
            else:
                sys.exit(f'{path}:{number}: unparsed row: {line}')
    if not pins:
        sys.exit(f'{path}: no pins')
    return pins, cells, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('layout')
    parser.add_argument('--any-names', action='store_true')
    args = parser.parse_args()
    ref_pins, ref_cells, ref_wires = read_table(args.reference)
    pins, cells, wires = read_table(args.layout)
    faults = []
    for port in sorted(set(ref_pins) | set(pins)):
        if port not in pins:
            faults.append(f'{port}: no pin in the layout')
        elif port not in ref_pins:
            faults.append(f'{port}: a pin that {args.reference} does not hold')
        elif pins[port] != ref_pins[port]:
            faults.append(f'{port}: pin {" ".join(pins[port])}, not {" ".join(ref_pins[port])}')
    cell_count = 0
    for port in sorted(set(ref_cells) | set(cells)):
        def key(row):
            return tuple(row[1:]) if args.any_names else tuple(row)
        want = sorted(key(row) for row in ref_cells.get(port, []))
        have = sorted(key(row) for row in cells.get(port, []))
        cell_count += len(want)
        if want != have:
            faults.append(f'{port}: cells {"; ".join(" ".join(row) for row in have) or "none"}, '
                          f'not {"; ".join(" ".join(row) for row in want) or "none"}')
    path_count = 0
    for port in sorted(set(ref_wires) | set(wires)):
        # a path's wire type is left out, since a later layout writes the wires FIXED
        def paths(rows):
            return sorted(tuple(row[:2] + row[3:]) for row in rows)
        want, have = paths(ref_wires.get(port, [])), paths(wires.get(port, []))
        path_count += len(want)
        if want != have:
            extra = [' '.join(path) for path in have if path not in want]
            missing = [' '.join(path) for path in want if path not in have]
            faults.append(f'{port}: wire of {len(have)} paths, not {len(want)}; first new path '
                          f'{extra[0] if extra else "none"}; first path missing {missing[0] if missing else "none"}')
    for fault in faults:
        print(f'     {fault}')
    if faults:
        print(f'pin table: FAIL, {len(faults)} of {len(ref_pins)} ports differ from {args.reference}')
        return 1
    print(f'pin table: {len(ref_pins)} pins, {cell_count} port cells and {path_count} wire paths equal to {args.reference}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
