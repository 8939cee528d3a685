#!/usr/bin/env python3
# python3 tests/cases/metal_bad.py GOOD.def CHANGES.tsv BAD.def
# Plants four faults in the metal-only ECO's DEF that its comparison must refuse: the first cell
# moved one site, a Metal3 wire of an unchanged net moved one track, a Metal5 wire of another
# unchanged net moved one track, and the segment that joins a branch to its kept wire left out of
# a changed net, which then touches that wire through a patch alone.
import re
import sys
from pathlib import Path

good, changes, bad = sys.argv[1:4]
changed = {line.split('\t')[0] for line in Path(changes).read_text().splitlines()}
onto_wire = {line.split('\t')[0] for line in Path(changes).with_name('taps.tsv').read_text().splitlines()
             if line.split('\t')[1] == 'wire'}
lines = Path(good).read_text().splitlines()

section = None
net = None
planted = {}
for number, line in enumerate(lines):
    words = line.split()
    if words and words[0] in ('COMPONENTS', 'NETS'):
        section = words[0]
    elif words and words[0] == 'END':
        section = None
    elif section == 'COMPONENTS' and 'cell' not in planted:
        match = re.match(r'(\s+- \S+ \S+ .*\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \).*)', line)
        if match:
            lines[number] = f'{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}'
            planted['cell'] = words[1]
    elif section == 'NETS':
        if words and words[0] == '-':
            net = words[1]
        if net in changed:
            # the join is the last statement of a branch onto kept wire
            if 'open' not in planted and net in onto_wire and line.rstrip().endswith(';'):
                match = re.match(r'(\s+)NEW (Metal\d) \( \d+ \d+ \) \( [\d*]+ [\d*]+ \) ;$', line.rstrip())
                previous = lines[number - 1].rstrip()
                if match and previous.lstrip().startswith('NEW '):
                    lines[number - 1] = previous + ' ;'
                    lines[number] = None
                    planted['open'] = net
            continue
        for kind, layer, step in (('wire', 'Metal3', 420), ('held', 'Metal5', 420)):
            if kind in planted or net in planted.values():
                continue
            match = re.match(rf'(\s+NEW {layer} \( \d+ )(\d+)( \) \( \d+ \* \).*)', line)
            if match:
                lines[number] = f'{match.group(1)}{int(match.group(2)) + step}{match.group(3)}'
                planted[kind] = net
if len(planted) != 4:
    sys.exit(f'metal_bad: planted only {sorted(planted)}')
Path(bad).write_text('\n'.join(line for line in lines if line is not None) + '\n')
print('metal_bad: moved cell {cell}, a Metal3 wire of {wire}, a Metal5 wire of {held} and the join of {open}'
      .format(**planted))
