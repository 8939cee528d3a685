#!/usr/bin/env python3
import csv
import sys
from pathlib import Path


def main():
    """Copies of a spare list with a used column, each with one planted mark, and the line that the comparison must report."""
    source, target, used, unused = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]
    target.mkdir(parents=True, exist_ok=True)
    lines = source.read_text().splitlines(keepends=True)
    comment = [line for line in lines if line.startswith('#')]
    rows = list(csv.reader(line for line in lines if not line.startswith('#')))
    header, rows = rows[0], rows[1:]
    column = {name: index for index, name in enumerate(header)}

    def marked(instance, mark):
        planted = [list(row) for row in rows]
        found = [row for row in planted if row[column['instance']] == instance]
        if len(found) != 1:
            sys.exit(f'spare_used_bad: {instance} is not in {source} once, so the fault is not planted')
        found[0][column['used']] = mark
        return planted

    cases = {
        'unmarked': (header, marked(used, 'no'), [f'{used} is marked used no in the list, in the used list']),
        'marked': (header, marked(unused, 'yes'), [f'{unused} is marked used yes in the list, not in the used list']),
        'column': (header[:-1], [row[:-1] for row in rows], ["columns ['module', 'kind', 'instance', 'master', 'x_um', "
                                                            "'y_um', 'orientation', 'module_x_um', 'module_y_um'], "]),
    }
    for name, (columns, planted, expected) in cases.items():
        with open(target / f'{name}.csv', 'w', newline='') as file:
            file.writelines(comment)
            writer = csv.writer(file, lineterminator='\n')
            writer.writerow(columns)
            writer.writerows(planted)
        (target / f'{name}.txt').write_text('\n'.join(expected + ['FAIL spare list']) + '\n')
    print(f'spare_used_bad: {len(cases)} planted lists in {target}: {", ".join(cases)}')


if __name__ == '__main__':
    main()
