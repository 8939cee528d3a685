#!/usr/bin/env python3
import csv
import sys
from pathlib import Path


def main():
    """Copies of a good spare list, each with one planted fault, and the line that the comparison must report."""
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    lines = source.read_text().splitlines(keepends=True)
    comment = [line for line in lines if line.startswith('#')]
    rows = list(csv.reader(line for line in lines if not line.startswith('#')))
    header, rows = rows[0], rows[1:]
    column = {name: index for index, name in enumerate(header)}

    def find(instance):
        for number, row in enumerate(rows):
            if row[column['instance']] == instance:
                return number
        sys.exit(f'spare_list_bad: {instance} is not in {source}, so the fault is not planted')

    cases = {}

    # the second flop of module 02 one site further east
    planted = [list(row) for row in rows]
    row = planted[find('spare_02_flop_1')]
    row[column['x_um']] = f'{float(row[column["x_um"]]) + 0.48:.3f}'
    cases['moved'] = (planted, [f'spare_02_flop_1 at ({row[column["x_um"]]}, '])

    # the last tie-low cell of module 03 left out
    planted = [list(row) for row in rows]
    del planted[find('spare_03_tielo_3')]
    cases['missing'] = (planted, ['spare_03_tielo_3 is in the layout but not in the list'])

    # the mux of module 01 listed with a larger master
    planted = [list(row) for row in rows]
    planted[find('spare_01_mux2_0')][column['master']] = 'sg13g2_mux2_2'
    cases['master'] = (planted, ['spare_01_mux2_0 is sg13g2_mux2_2 in the list, sg13g2_mux2_1 in the layout'])

    # a buffer of module 04 listed under module 01, and a module that the layout lacks
    planted = [list(row) for row in rows]
    planted[find('spare_04_buf_0')][column['module']] = 'spare_01'
    extra = list(planted[find('spare_04_inv_0')])
    extra[column['module']] = 'spare_99'
    extra[column['instance']] = 'spare_99_inv_0'
    planted.append(extra)
    cases['module'] = (planted, ['spare_04_buf_0 is listed in module spare_01 as buf',
                                 'spare_99_inv_0 of spare_99 is listed but not in the layout'])

    for name, (planted, expected) in cases.items():
        with open(target / f'{name}.csv', 'w', newline='') as file:
            file.writelines(comment)
            writer = csv.writer(file, lineterminator='\n')
            writer.writerow(header)
            writer.writerows(planted)
        (target / f'{name}.txt').write_text('\n'.join(expected + ['FAIL spare list']) + '\n')
    print(f'spare_list_bad: {len(cases)} planted lists in {target}: {", ".join(cases)}')


if __name__ == '__main__':
    main()
