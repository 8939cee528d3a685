#!/usr/bin/env python3
"""Power of a sign-off run by group of instances.

Reads the per-instance table of sign-off's power check (power/instances.tsv: internal, switching
and leakage power in watts, switching counted at the instance that drives the net) and sums it
for the clock network (tree buffers, the sram branch and the clock gates), the spare modules'
gates and flops, the other registers, the macros and the rest. Fails on a missing or unparsed
table.
"""
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ('clock buffers', 'clock gates', 'spare gates', 'spare flops', 'spare logic', 'registers',
          'macros', 'other cells')


def group_of(instance, cell):
    if re.match(r'spare_\d+_gate_', instance):
        return 'spare gates'
    if re.match(r'spare_\d+_flop_', instance):
        return 'spare flops'
    if instance.startswith('spare_'):
        return 'spare logic'
    if re.match(r'(clkbuf_|clkload|sram_clock|clock_delay)', instance):
        return 'clock buffers'
    if 'lgcp' in cell:
        return 'clock gates'
    if re.match(r'sg13g2_(s?dfr|dll|dlh|sdfbb)', cell):
        return 'registers'
    if cell.startswith('RM_IHPSG13'):
        return 'macros'
    return 'other cells'


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: power_groups.py RUN')
    table = Path(sys.argv[1], 'power', 'instances.tsv')
    if not table.is_file():
        sys.exit(f'{table}: missing')
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    with open(table) as file:
        for row in csv.DictReader(file, delimiter='\t'):
            try:
                values = [float(row[key]) for key in ('internal_w', 'switching_w', 'leakage_w')]
            except (KeyError, ValueError):
                sys.exit(f'{table}: unparsed row {row}')
            entry = sums[group_of(row['instance'], row['cell'])]
            for index, value in enumerate(values):
                entry[index] += value
            entry[3] += 1
    print(f'{"group":16s} {"cells":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total mW":>9s}')
    total = 0.0
    for group in GROUPS:
        internal, switching, leakage, count = sums.get(group, [0.0, 0.0, 0.0, 0])
        total += internal + switching + leakage
        print(f'{group:16s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.4f} '
              f'{(internal + switching + leakage) * 1e3:9.3f}')
    print(f'{"all":16s} {sum(entry[3] for entry in sums.values()):7d} {"":9s} {"":9s} {"":9s} {total * 1e3:9.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
