#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# cells of one spare module: kind, master and count
MODULE = (('inv', 'sg13g2_inv_2', 2), ('nand2', 'sg13g2_nand2_2', 2), ('nor2', 'sg13g2_nor2_2', 2),
          ('aoi21', 'sg13g2_a21oi_1', 1), ('oai21', 'sg13g2_o21ai_1', 1), ('mux2', 'sg13g2_mux2_1', 1),
          ('xor2', 'sg13g2_xor2_1', 1), ('buf', 'sg13g2_buf_4', 1), ('flop', 'sg13g2_sdfrbp_1', 2),
          ('gate', 'sg13g2_slgcp_1', 1), ('tielo', 'sg13g2_tielo', 4), ('tiehi', 'sg13g2_tiehi', 1))
MASTERS = {kind: master for kind, master, _ in MODULE}
WANTED = {f'{kind}_{index}': master for kind, master, count in MODULE for index in range(count)}
NAME = re.compile(r'spare_(\d\d)_(' + '|'.join(MASTERS) + r')_(\d+)')
COLUMNS = ['module', 'kind', 'instance', 'master', 'x_um', 'y_um', 'orientation', 'module_x_um', 'module_y_um']
# a layout changed in metal marks the cells that its change uses
USED = 'used'
TOLERANCE = 0.0005
ROTATED = ('E', 'W', 'FE', 'FW')


def read_components(path, prefix='spare_'):
    """Placement of every component whose name starts with the prefix, and the count of all components."""
    units = None
    found = {}
    total = 0
    statement = ''
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS '):
                break
        else:
            raise ValueError(f'{path}: no COMPONENTS section')
        for line in file:
            if line.startswith('END COMPONENTS'):
                break
            statement += line
            if not statement.rstrip().endswith(';'):
                continue
            total += 1
            words = statement.split()
            statement = ''
            if len(words) < 3 or words[0] != '-':
                raise ValueError(f'{path}: unparsed component {" ".join(words)[:80]}')
            if not words[1].startswith(prefix):
                continue
            place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', ' '.join(words))
            if units is None:
                raise ValueError(f'{path}: no UNITS line before COMPONENTS')
            found[words[1]] = {'master': words[2], 'placed': bool(place),
                               'x': int(place.group(2)) / units if place else None,
                               'y': int(place.group(3)) / units if place else None,
                               'orientation': place.group(4) if place else None}
        else:
            raise ValueError(f'{path}: no END COMPONENTS')
    return found, total


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def modules(cells, sizes):
    """Cells of each module, the faults of the set, and the centre of each module's cells."""
    faults = []
    grouped = {}
    for name, cell in sorted(cells.items()):
        found = NAME.fullmatch(name)
        if not found:
            faults.append(f'{name} is not named spare_NN_KIND_M with a known kind')
            continue
        grouped.setdefault(f'spare_{found.group(1)}', {})[f'{found.group(2)}_{int(found.group(3))}'] = (name, cell)
    centres = {}
    for module, members in sorted(grouped.items()):
        for key in sorted(set(WANTED) - set(members)):
            faults.append(f'{module} has no {key.rsplit("_", 1)[0]} cell {key.rsplit("_", 1)[1]}')
        for key, (name, cell) in sorted(members.items()):
            if key not in WANTED:
                faults.append(f'{name} is one more {key.rsplit("_", 1)[0]} than the {module} module holds')
            elif cell['master'] != WANTED[key]:
                faults.append(f'{name} is {cell["master"]}, {WANTED[key]} planned')
            if not cell['placed']:
                faults.append(f'{name} is not placed')
        boxes = []
        for name, cell in members.values():
            if not cell['placed'] or cell['master'] not in sizes:
                if cell['master'] not in sizes:
                    faults.append(f'{name}: no size of {cell["master"]} in the LEF')
                continue
            width, height = sizes[cell['master']]
            if cell['orientation'] in ROTATED:
                width, height = height, width
            boxes.append((cell['x'], cell['y'], cell['x'] + width, cell['y'] + height))
        if boxes:
            centres[module] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                               (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return grouped, faults, centres


def read_used(path, cells):
    """The used spare cells, one a line, each of them a spare cell of the layout."""
    used = set()
    faults = []
    for line in open(path):
        name = line.split('#')[0].strip()
        if name and name not in cells:
            faults.append(f'{name} of the used list {path} is not a spare cell of the layout')
        elif name:
            used.add(name)
    if not used and not faults:
        faults.append(f'the used list {path} names no cell')
    return used, faults


def write(arguments):
    cells, total = read_components(arguments.layout)
    if not cells:
        print(f'FAIL spare list: {arguments.layout} has no spare_* component among its {total}')
        return 1
    grouped, faults, centres = modules(cells, read_sizes(arguments.lef))
    used = set()
    if arguments.used:
        used, found = read_used(arguments.used, cells)
        faults += found
    if faults:
        for fault in faults[:40]:
            print(f'     {fault}')
        print(f'FAIL spare list: {len(faults)} faults in the spare cells of {arguments.layout}, so no list is written')
        return 1
    with open(arguments.list, 'w', newline='') as file:
        file.write(f'# spare cells of {arguments.layout}, written by scripts/spare_list.py\n')
        writer = csv.writer(file, lineterminator='\n')
        writer.writerow(COLUMNS + [USED] if arguments.used else COLUMNS)
        for module, members in sorted(grouped.items()):
            centre = centres[module]
            for key in WANTED:
                name, cell = members[key]
                row = [module, key.rsplit('_', 1)[0], name, cell['master'], f'{cell["x"]:.3f}', f'{cell["y"]:.3f}',
                       cell['orientation'], f'{centre[0]:.3f}', f'{centre[1]:.3f}']
                writer.writerow(row + ['yes' if name in used else 'no'] if arguments.used else row)
    if arguments.used:
        print(f'spare list: {len(used)} cells marked used: {", ".join(sorted(used))}')
    print(f'spare list: {len(grouped)} modules, {len(cells)} cells of {total} components, in {arguments.list}')
    return 0


def read_list(path, columns=COLUMNS):
    rows = []
    with open(path, newline='') as file:
        lines = [line for line in file if not line.startswith('#')]
    reader = csv.DictReader(lines)
    if reader.fieldnames != columns:
        raise ValueError(f'{path}: columns {reader.fieldnames}, {columns} expected')
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None or value == '' for value in row.values()):
            raise ValueError(f'{path}: row {number} has {len(row)} fields or an empty one')
        for column in ('x_um', 'y_um', 'module_x_um', 'module_y_um'):
            row[column] = float(row[column])
        rows.append(row)
    return rows


def compare(arguments):
    print(f'spare list {arguments.list} against {arguments.layout}')
    try:
        rows = read_list(arguments.list, COLUMNS + [USED] if arguments.used else COLUMNS)
        cells, total = read_components(arguments.layout)
        sizes = read_sizes(arguments.lef)
        used, faults = read_used(arguments.used, cells) if arguments.used else (set(), [])
    except (OSError, ValueError) as error:
        print(f'FAIL spare list: {error}')
        return 1
    if not rows:
        faults.append('the list holds no cell')
    if arguments.used:
        for row in rows:
            if row[USED] not in ('yes', 'no'):
                faults.append(f'{row["instance"]} is marked used {row[USED]!r}, not yes or no')
            elif (row[USED] == 'yes') != (row['instance'] in used):
                faults.append(f'{row["instance"]} is marked used {row[USED]} in the list, '
                              f'{"" if row["instance"] in used else "not "}in the used list')
        for name in sorted(used - {row['instance'] for row in rows}):
            faults.append(f'{name} of the used list is not in the spare list')
    listed = {}
    for row in rows:
        name = row['instance']
        if name in listed:
            faults.append(f'{name} is listed twice')
        listed[name] = row
        cell = cells.get(name)
        if cell is None:
            faults.append(f'{name} of {row["module"]} is listed but not in the layout')
            continue
        if row['master'] != cell['master']:
            faults.append(f'{name} is {row["master"]} in the list, {cell["master"]} in the layout')
        if not cell['placed']:
            faults.append(f'{name} is not placed in the layout')
        elif abs(row['x_um'] - cell['x']) > TOLERANCE or abs(row['y_um'] - cell['y']) > TOLERANCE \
                or row['orientation'] != cell['orientation']:
            faults.append(f'{name} at ({row["x_um"]:.3f}, {row["y_um"]:.3f}) {row["orientation"]} in the list, '
                          f'({cell["x"]:.3f}, {cell["y"]:.3f}) {cell["orientation"]} in the layout')
        found = NAME.fullmatch(name)
        if not found or row['module'] != f'spare_{found.group(1)}' or row['kind'] != found.group(2):
            faults.append(f'{name} is listed in module {row["module"]} as {row["kind"]}')
    for name in sorted(set(cells) - set(listed)):
        faults.append(f'{name} is in the layout but not in the list')

    # every module complete in the layout, and the list's centre of each module
    grouped, found, centres = modules(cells, sizes)
    faults += found
    for module in sorted({row['module'] for row in rows}):
        given = {(row['module_x_um'], row['module_y_um']) for row in rows if row['module'] == module}
        centre = centres.get(module)
        if len(given) != 1:
            faults.append(f'{module} has {len(given)} centres in the list')
        elif centre is None:
            faults.append(f'{module} has no placed cell in the layout')
        else:
            (x, y), = given
            if abs(x - centre[0]) > TOLERANCE or abs(y - centre[1]) > TOLERANCE:
                faults.append(f'{module} centre ({x:.3f}, {y:.3f}) in the list, ({centre[0]:.3f}, {centre[1]:.3f}) in the layout')

    for fault in faults[:40]:
        print(f'     {fault}')
    if len(faults) > 40:
        print(f'     and {len(faults) - 40} more')
    if faults:
        print(f'FAIL spare list: {len(faults)} faults in {len(rows)} listed cells')
        return 1
    marked = f', {len(used)} of them marked used as the used list gives them' if arguments.used else ''
    print(f'PASS spare list: {len(grouped)} modules of {len(WANTED)} cells, {len(rows)} cells with their masters and '
          f'places as in the layout{marked}, of {total} components')
    return 0


def absent(arguments):
    try:
        cells, total = read_components(arguments.layout)
    except (OSError, ValueError) as error:
        print(f'FAIL spare list: {error}')
        return 1
    if cells:
        print(f'FAIL spare list: {arguments.layout} holds {len(cells)} spare_* cells, so the hand-off needs their list '
              '(HANDOFF_SPARES=1)')
        return 1
    print(f'spare list: none, {arguments.layout} holds no spare_* cell among its {total} components')
    return 0


def main():
    parser = argparse.ArgumentParser(description='list of the spare cells of a layout, and its comparison with the layout')
    parser.add_argument('mode', choices=('write', 'compare', 'absent'))
    parser.add_argument('layout', help='routed DEF')
    parser.add_argument('--list', help='the spare list, CSV')
    parser.add_argument('--lef', nargs='+', default=[], help='LEF files with the sizes of the spare masters')
    parser.add_argument('--used', help='spare cells that a metal change uses, one a line, marked in a used column')
    arguments = parser.parse_args()
    if arguments.mode != 'absent' and (not arguments.list or not arguments.lef):
        parser.error(f'{arguments.mode} needs --list and --lef')
    try:
        return {'write': write, 'compare': compare, 'absent': absent}[arguments.mode](arguments)
    except (OSError, ValueError) as error:
        print(f'FAIL spare list: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
