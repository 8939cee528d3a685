#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def plant(text, pattern, replacement):
    changed, found = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if found == 0:
        sys.exit(f'lef_bad: nothing matches {pattern!r}, so the fault is not planted')
    return changed


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    expected = []

    # cc_rx_valid one track further north
    def north(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f'{found.group(1)}{x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g} ;'
    text = plant(text, r'(^  PIN cc_rx_valid\n.*?RECT  )([^;]*?) ;', north)
    expected += ['signal pin cc_rx_valid: ports Metal3 RECT']

    # prot_valid on Metal3 instead of Metal2
    text = plant(text, r'(^  PIN prot_valid\n.*?PORT\n\s*LAYER )Metal2', r'\1Metal3')
    expected += ['signal pin prot_valid: ports Metal3 RECT 2059.58 1696.5 2059.78 1697.22 added, Metal2 RECT']

    # act_ready renamed, and its direction turned
    text = plant(text, r'^  PIN act_ready\n    DIRECTION INPUT', '  PIN act_ready_n\n    DIRECTION OUTPUT')
    text = plant(text, r'^  END act_ready\n', '  END act_ready_n\n')
    expected += ['signal pin act_ready missing', 'signal pin act_ready_n is not in the reference']

    # the last VSS tap gone, and the first VDD tap 2 um wider
    text = plant(text, r'(^  PIN VSS\n.*?)^    PORT\n(?:(?!^    END\n).)*^    END\n(^  END VSS)', r'\1\2')
    text = plant(text, r'(^  PIN VDD\n.*?RECT  )(\S+)', lambda found: f'{found.group(1)}{float(found.group(2)) - 2:g}')
    expected += ['tap pin VSS: ports none added, TopMetal1 RECT', 'tap pin VDD: ports TopMetal1 RECT', 'tap shapes: VDD 5, VSS 4']

    (target / Path(sys.argv[1]).name).write_text(text)
    expected += ['FAIL abstract comparison: 6 differences']
    (target / 'expected.txt').write_text('\n'.join(expected) + '\n')
    print(f'lef_bad: {len(expected)} lines expected from the comparison of {target / source.name}')


if __name__ == '__main__':
    main()
