#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import klayout.db


def plant(text, pattern, replacement, count=1, flags=re.M | re.S):
    changed, found = re.subn(pattern, replacement, text, count=count, flags=flags)
    if found == 0:
        sys.exit(f'handoff_bad: nothing matches {pattern!r}, so the fault is not planted')
    return changed


def main():
    source, target, design, slow, fast = sys.argv[1:6]
    source = Path(source)
    target = Path(target)
    expected = []

    # layout reaching past the die
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    top.shapes(layout.layer(126, 0)).insert(klayout.db.DBox(0, 0, 3000, 10))
    layout.write(str(target / f'{design}.gds'))
    expected += ['FAIL gds', 'the layout reaches outside the die']

    # abstract narrower than the die, with metal in the keep-out, one signal pin and one VDD tap gone
    text = (source / f'{design}.lef').read_text()
    size = re.search(r'^\s*SIZE (\S+) BY', text, re.M).group(1)
    text = plant(text, r'^(\s*SIZE )\S+', rf'\g<1>{float(size) - 0.48:.2f}')
    text = plant(text, r'^(  OBS\n)', rf'\g<1>    LAYER TopMetal2 ;\n     RECT  {float(size) - 100:.2f} 0 {float(size):.2f} 100 ;\n')
    text = plant(text, r'^  PIN act_ready\n.*?^  END act_ready\n', '')
    text = plant(text, r'(^  PIN VDD\n.*?)^    PORT\n(?:(?!^    END\n).)*^    END\n(^  END VDD)', r'\1\2')
    (target / f'{design}.lef').write_text(text)
    expected += ['FAIL lef', 'SIZE (', 'signal pin act_ready missing', 'VDD: 4 shapes in the LEF', 'inside the keep-out']

    # netlist without jtag_tdo
    text = (source / f'{design}.v').read_text()
    text = plant(text, r'^\s*jtag_tdo,\n', '')
    text = plant(text, r'^\s*output jtag_tdo;\n', '')
    (target / f'{design}.v').write_text(text)
    expected += ['FAIL netlist', 'port jtag_tdo missing']

    # parasitics cut off in the middle of a net
    lines = []
    nets = 0
    with open(source / f'{design}.spef') as file:
        for line in file:
            lines.append(line)
            nets += line.startswith('*D_NET')
            if nets == 100 and line.startswith('*CAP'):
                break
    (target / f'{design}.spef').write_text(''.join(lines))
    expected += ['FAIL spef', 'so the file is cut short']

    # constraints without the test clock and without act_ready's budgets
    text = (source / f'{design}.sdc').read_text()
    text = plant(text, r'^create_clock -name jtag_tck .*?\n', '')
    text = plant(text, r'^set_input_delay .*\[get_ports \{act_ready\}\]\n', '', count=0, flags=re.M)
    (target / f'{design}.sdc').write_text(text)
    expected += ['FAIL sdc', 'no clock on jtag_tck', 'port act_ready has no constraint']

    # slow model without act_ready, and clk no longer a clock
    original = (source / f'{design}_{slow}.lib').read_text()
    text = plant(original, r'^    pin\("act_ready"\) \{\n.*?^    \}\n', '')
    text = plant(text, r'(pin\("clk"\) \{\n\s*direction : input;\n)\s*clock : true;\n', r'\1')
    (target / f'{design}_{slow}.lib').write_text(text)
    expected += [f'FAIL liberty_{slow}', 'port act_ready missing', 'clk is not a clock pin']

    # fast model with the slow delays
    (target / f'{design}_{fast}.lib').write_text(original)
    expected += [f'FAIL liberty_{fast}', f'corner {fast}', 'FAIL corners', 'clk is not faster at the higher supply']

    (target / 'expected.txt').write_text('\n'.join(expected) + '\n')
    print(f'handoff_bad: {len(expected)} lines expected from the check of {target}')


if __name__ == '__main__':
    main()
