#!/usr/bin/env python3
"""Timed endpoints of a sign-off run by mode and kind.

Reads the 'timed' rows that sign-off's timing audit writes for each mode at the slow corner
(timing/MODE/slow_*/audit.tsv) and sorts each pin into a kind: a port, a macro pin, a clock
gate's enable or test enable, a pin of a spare flop or gate, or a pin of a functional register.
The total over the modes is sign-off's figure timed_endpoints. Fails when a mode's audit is
missing or holds no timed row.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MODES = ('func', 'capture', 'mbist', 'shift')
KINDS = ('functional registers', 'clock gates', 'spare flops', 'spare gates', 'macro pins', 'ports')


def kind_of(pin):
    if '/' not in pin:
        return 'ports'
    instance, name = pin.rsplit('/', 1)
    if re.match(r'spare_\d+_gate_', instance):
        return 'spare gates'
    if re.match(r'spare_\d+_flop_', instance):
        return 'spare flops'
    if instance.endswith('.u_macro'):
        return 'macro pins'
    if instance.endswith('.u_cell') and name in ('GATE', 'SCE'):
        return 'clock gates'
    return 'functional registers'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='a sign-off run folder')
    parser.add_argument('--by-pin', action='store_true', help='split each kind by pin name')
    args = parser.parse_args()
    counts = {}
    for mode in MODES:
        audits = sorted(Path(args.run, 'timing', mode).glob('slow_*/audit.tsv'))
        if len(audits) != 1:
            sys.exit(f'{args.run}: {len(audits)} slow-corner audits of mode {mode}, one expected')
        counter = Counter()
        for line in audits[0].read_text().splitlines():
            fields = line.split('\t')
            if fields[0] == 'timed':
                kind = kind_of(fields[1])
                if args.by_pin:
                    kind = f'{kind} {fields[1].rsplit("/", 1)[-1] if "/" in fields[1] else "port"}'
                    kind = re.sub(r'\[\d+\]$', '[]', kind)
                counter[kind] += 1
        if not counter:
            sys.exit(f'{audits[0]}: no timed row')
        counts[mode] = counter
    def order(kind):
        base = next((index for index, name in enumerate(KINDS) if kind.startswith(name)), len(KINDS))
        return base, kind
    kinds = sorted(set().union(*counts.values()), key=order)
    print(f'{"kind":32s}' + ''.join(f'{mode:>9s}' for mode in MODES) + f'{"total":>9s}')
    for kind in kinds:
        row = [counts[mode][kind] for mode in MODES]
        print(f'{kind:32s}' + ''.join(f'{value:9d}' for value in row) + f'{sum(row):9d}')
    totals = [sum(counts[mode].values()) for mode in MODES]
    print(f'{"all":32s}' + ''.join(f'{value:9d}' for value in totals) + f'{sum(totals):9d}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
