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

    # Metal4 area of cfg_in_valid 20% larger, and Metal5 area 5% larger, which stays inside the tolerance
    def scaled(factor):
        return lambda found: f'{found.group(1)}{float(found.group(2)) * factor:.6f}'
    text = plant(text, r'(^  PIN cfg_in_valid\n.*?ANTENNAPARTIALMETALAREA )(\S+)(?= LAYER Metal4)', scaled(1.2))
    text = plant(text, r'(^  PIN cfg_in_valid\n.*?ANTENNAPARTIALMETALAREA )(\S+)(?= LAYER Metal5)', scaled(1.05))
    expected += ['antenna cfg_in_valid: ANTENNAPARTIALMETALAREA Metal4 72.8039, 60.6699 in the reference']

    # acf_data[11] driven through half the diffusion, and routed on Metal3 as well
    text = plant(text, r'(^  PIN acf_data\[11\]\n.*?ANTENNADIFFAREA )(\S+)', scaled(0.5))
    text = plant(text, r'(^  PIN acf_data\[11\]\n.*?)(^    ANTENNAPARTIALMETALSIDEAREA)',
                 r'\1    ANTENNAPARTIALMETALAREA 1.500000 LAYER Metal3 ;\n\2')
    expected += ['antenna acf_data[11]: ANTENNADIFFAREA Metal2 0.3543, 0.7086 in the reference',
                 'antenna acf_data[11]: ANTENNAPARTIALMETALAREA Metal3 1.5, none in the reference']

    # prot_ready without its gate area
    text = plant(text, r'(^  PIN prot_ready\n.*?)^    ANTENNAGATEAREA [^\n]*\n', r'\1')
    expected += ['antenna prot_ready: no ANTENNAGATEAREA Metal2, 0.7254 in the reference']

    (target / Path(sys.argv[1]).name).write_text(text)
    expected += ['FAIL abstract comparison: 10 differences']
    (target / 'expected.txt').write_text('\n'.join(expected) + '\n')
    print(f'lef_bad: {len(expected)} lines expected from the comparison of {target / source.name}')


if __name__ == '__main__':
    main()
