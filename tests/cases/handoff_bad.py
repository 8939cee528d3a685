#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

import klayout.db


def plant(text, pattern, replacement, count=1, flags=re.M | re.S):
    changed, found = re.subn(pattern, replacement, text, count=count, flags=flags)
    if found == 0:
        sys.exit(f'handoff_bad: nothing matches {pattern!r}, so the fault is not planted')
    return changed


def bad_abstract(text):
    # abstract narrower than the die, with a TopMetal2 obstruction, one signal pin gone, one moved,
    # and one north VDD tap gone
    expected = []
    size = re.search(r'^\s*SIZE (\S+) BY (\S+)', text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    text = plant(text, r'^(\s*SIZE )\S+', rf'\g<1>{width - 0.48:.2f}')
    text = plant(text, r'^(  OBS\n)', rf'\g<1>    LAYER TopMetal2 ;\n     RECT  0 800 2000 820 ;\n')
    text = plant(text, r'^  PIN act_ready\n.*?^  END act_ready\n', '')
    text = plant(text, r'(^  PIN cc_rx_valid\n.*?RECT  )(\S+) ', lambda found: f'{found.group(1)}{float(found.group(2)) + 5:.2f} ')
    text = plant(text, r'(^  PIN VDD\n.*?)^    PORT\n(?:(?!^    END\n).)*^    END\n(^    PORT)', r'\1\2')
    expected += ['FAIL lef', 'SIZE (', 'signal pin act_ready missing', 'pin cc_rx_valid at (', 'VDD: 4 shapes in the LEF',
                 'planned three north and two south', 'VDD source (435.08, ', 'TopMetal2 shape [0.0, 800.0, 2000.0, 820.0] in the abstract']

    # Metal3 open over the 100 um of the outline west of the keep-out, Metal4 closed over the whole
    # die, keep-out included, and TopMetal1 1 um into the keep-out from the north
    text = plant(text, r'^(    LAYER Metal3 ;\n     RECT  0 0 )(\S+)', lambda found: f'{found.group(1)}{float(found.group(2)) - 100:.2f}')
    text = plant(text, r'^(    LAYER Metal4 ;\n)(?:     RECT  [^\n]*\n)+', rf'\g<1>     RECT  0 0 {width} {height} ;\n')
    north = re.search(r'^    LAYER TopMetal1 ;\n     RECT  [^\n]*\n     RECT  ([^;]*?) ;', text, re.M)
    if not north:
        sys.exit('handoff_bad: no second TopMetal1 obstruction, so the fault is not planted')
    box = [float(value) for value in north.group(1).split()]
    box[1] -= 1
    text = text[:north.start(1)] + ' '.join(f'{value}' for value in box) + text[north.end(1):]
    expected += ['Metal3 obstructions leave part of the outline outside the keep-out open',
                 f'Metal4 obstruction {[0.0, 0.0, width, height]} reaches into the keep-out',
                 f'TopMetal1 obstruction {box} reaches into the keep-out']
    return text, expected


def main():
    source, target, design, slow, fast = sys.argv[1:6]
    source = Path(source)
    target = Path(target)
    (target / 'log').mkdir(parents=True, exist_ok=True)
    expected = []

    # layout reaching past the die, through the keep-out, and a TopMetal2 strap
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    top.shapes(layout.layer(126, 0)).insert(klayout.db.DBox(0, 0, 3000, 10))
    top.shapes(layout.layer(134, 0)).insert(klayout.db.DBox(100, 800, 2000, 820))
    layout.write(str(target / f'{design}.gds'))
    expected += ['FAIL gds', 'the GDS is not the one that the sign-off run', 'the layout reaches outside the die', '126/0 reaches into the keep-out',
                 'TopMetal2 134/0 holds shapes']

    text, lines = bad_abstract((source / f'{design}.lef').read_text())
    (target / f'{design}.lef').write_text(text)
    expected += lines

    # netlist without jtag_tdo
    text = (source / f'{design}.v').read_text()
    text = plant(text, r'^\s*jtag_tdo,\n', '')
    text = plant(text, r'^\s*output jtag_tdo;\n', '')
    (target / f'{design}.v').write_text(text)
    expected += ['FAIL netlist', 'port jtag_tdo missing']

    # slow parasitics cut off in the middle of a net, fast ones at the typical unit
    lines = []
    nets = 0
    with open(source / f'{design}_{slow}.spef') as file:
        for line in file:
            lines.append(line)
            nets += line.startswith('*D_NET')
            if nets == 100 and line.startswith('*CAP'):
                break
    (target / f'{design}_{slow}.spef').write_text(''.join(lines))
    shutil.copy(source / f'{design}_typ_1p20V_25C.spef', target / f'{design}_typ_1p20V_25C.spef')
    shutil.copy(source / f'{design}_typ_1p20V_25C.spef', target / f'{design}_{fast}.spef')
    expected += [f'FAIL spef_{slow}', 'so the file is cut short', f'FAIL spef_{fast}',
                 'capacitance unit 1.0 pF, 0.88 planned for this corner']

    # functional constraints without the test clock and without act_ready's budgets, shift at
    # the functional period with scan_en free, capture without derates
    text = (source / f'{design}_func.sdc').read_text()
    text = plant(text, r'^create_clock -name jtag_tck .*?\n', '')
    text = plant(text, r'^set_input_delay .*\[get_ports \{act_ready\}\]\n', '', count=0, flags=re.M)
    (target / f'{design}_func.sdc').write_text(text)
    text = (source / f'{design}_shift.sdc').read_text()
    text = plant(text, r'^(create_clock -name clk -period )40\.0000', r'\g<1>8.6950')
    text = plant(text, r'^set_case_analysis 1 \[get_ports \{scan_en\}\]\n', '')
    (target / f'{design}_shift.sdc').write_text(text)
    text = (source / f'{design}_capture.sdc').read_text()
    text = plant(text, r'^set_timing_derate .*\n', '', count=0, flags=re.M)
    (target / f'{design}_capture.sdc').write_text(text)
    shutil.copy(source / f'{design}_mbist.sdc', target / f'{design}_mbist.sdc')
    expected += ['FAIL sdc_func', 'no clock on jtag_tck', 'port act_ready has no constraint',
                 'FAIL sdc_shift', 'clock on clk has period 8.695, 40.0 ns planned', 'scan_en is held at nothing, 1 in',
                 'FAIL sdc_capture', 'derates [], 0.95 early and 1.05 late planned']

    # slow model without act_ready, and clk no longer a clock
    original = (source / f'{design}_{slow}.lib').read_text()
    text = plant(original, r'^    pin\("act_ready"\) \{\n.*?^    \}\n', '')
    text = plant(text, r'(pin\("clk"\) \{\n\s*direction : input;\n)\s*clock : true;\n', r'\1')
    expected += [f'FAIL liberty_{slow}', 'port act_ready missing', 'clk is not a clock pin']

    # Slow model and its routed figures both 0.25 ns late on cc_rx_ready, as if written on
    # parasitics that sign-off does not share. Only sign-off's figures show it.
    def late(found):
        return plant(found.group(0), r'(cell_(?:rise|fall)\(\w+\) \{\n values\()([^)]*)',
                     lambda table: table.group(1) + re.sub(r'-?\d+\.\d+', lambda number: f'{float(number.group(0)) + 0.25:.5f}',
                                                           table.group(2)), count=0)
    text = plant(text, r'^    pin\("cc_rx_ready"\) \{\n.*?^    \}\n', late)
    routed = (source / 'log' / f'routed_{slow}.tsv').read_text()
    routed = plant(routed, r'^(output_m(?:ax|in)\t\w+\tcc_rx_ready\t)([\d.]+)',
                   lambda found: f'{found.group(1)}{float(found.group(2)) + 0.25:.5f}', count=0)
    expected += [f'{slow} rising_edge max cc_rx_ready: outside its allowance at P1 P2 P3 P4 P5 P6 P7 P8 P9',
                 f'{slow} rising_edge min cc_rx_ready: 2']

    # Slow hold constraint of cfg_in_data[5] and its routed figures 30 ps short, well within the
    # allowance against sign-off but optimistic by more than the bound.
    def early(found):
        return plant(found.group(0), r'((?:rise|fall)_constraint\(\w+\) \{\n values\()([^)]*)',
                     lambda table: table.group(1) + re.sub(r'-?\d+(?:\.\d+)?', lambda number: f'{float(number.group(0)) - 0.03:.5f}',
                                                           table.group(2)), count=0)
    pin = re.search(r'^    pin\("cfg_in_data\[5\]"\) \{\n.*?^    \}\n', text, re.M | re.S)
    if not pin:
        sys.exit('handoff_bad: no pin cfg_in_data[5] in the slow model')
    hold = plant(pin.group(0), r'^      timing\(\) \{\n        related_pin : "clk";\n        timing_type : hold_rising;\n.*?^      \}\n', early)
    text = text[:pin.start()] + hold + text[pin.end():]
    routed = plant(routed, r'^(hold\t\w+\tcfg_in_data\[5\]\t)([\d.]+)',
                   lambda found: f'{found.group(1)}{float(found.group(2)) - 0.03:.5f}', count=0)
    expected += [f'{slow} hold_rising min cfg_in_data[5]: ', 'ps optimistic, 5 ps allowed, at P1 P2 P3 P4 P5 P6 P7 P8 P9']

    # Slow hold constraint of prot_ready 50 ps short at the slowest clock and data edges alone, the
    # last value of its tables. The comparison at zero slew and 20 fF would pass it, and only the
    # point at the largest slews finds it.
    def slowest(found):
        def last(table):
            numbers = list(re.finditer(r'-?\d+\.\d+', table.group(2)))
            end = numbers[-1]
            value = f'{float(end.group(0)) - 0.05:.5f}'
            return table.group(1) + table.group(2)[:end.start()] + value + table.group(2)[end.end():]
        return plant(found.group(0), r'((?:rise|fall)_constraint\(\w+\) \{\n values\()([^)]*)', last, count=0)
    pin = re.search(r'^    pin\("prot_ready"\) \{\n.*?^    \}\n', text, re.M | re.S)
    if not pin:
        sys.exit('handoff_bad: no pin prot_ready in the slow model')
    hold = plant(pin.group(0), r'^      timing\(\) \{\n        related_pin : "clk";\n        timing_type : hold_rising;\n.*?^      \}\n', slowest)
    text = text[:pin.start()] + hold + text[pin.end():]
    expected += [f'{slow} hold_rising min prot_ready: ', 'ps optimistic, 5 ps allowed, at P9 (worst at P9']
    # Slow clock-to-output of cfg_out_valid 30 ps later at every load index but the first, as
    # if the load were counted twice. Only the points with load find its early arcs optimistic.
    def loaded(found):
        def rows(table):
            return table.group(1) + re.sub(r'"(-?\d+\.\d+),([^"]*)"', lambda row: '"' + row.group(1) + ',' + re.sub(
                r'-?\d+\.\d+', lambda number: f'{float(number.group(0)) + 0.03:.5f}', row.group(2)) + '"', table.group(2))
        return plant(found.group(0), r'(cell_(?:rise|fall)\(\w+\) \{\n values\()([^)]*)', rows, count=0)
    text = plant(text, r'^    pin\("cfg_out_valid"\) \{\n.*?^    \}\n', loaded)
    expected += [f'{slow} rising_edge min cfg_out_valid: ', 'ps optimistic, 5 ps allowed, at P2 P3 P5 P6 P8 P9']

    (target / f'{design}_{slow}.lib').write_text(text)
    (target / 'log' / f'routed_{slow}.tsv').write_text(routed)

    # fast model with the slow delays, against the routed figures and sign-off's figures of the fast corner
    (target / f'{design}_{fast}.lib').write_text(original)
    shutil.copy(source / 'log' / f'routed_{fast}.tsv', target / 'log' / f'routed_{fast}.tsv')
    for corner in (slow, fast):
        shutil.copy(source / 'log' / f'signoff_{corner}.tsv', target / 'log' / f'signoff_{corner}.tsv')
    shutil.copy(source / f'{design}_timing.rpt', target / f'{design}_timing.rpt')
    expected += [f'FAIL liberty_{fast}', f'corner {fast}', 'FAIL corners', 'clk is not faster at the higher supply',
                 'FAIL timing', f'{slow}: the model has no pin act_ready', f'{fast} setup acf_ready: model',
                 f'{slow} setup_rising max act_ready on clk: timed by sign-off, not in the model at 9 points',
                 f'{fast} hold_rising min jtag_tms: ', 'ps optimistic, 5 ps allowed, at P1 (worst at P1',
                 f'more setup_rising max arcs outside their allowance at {fast} against sign-off']

    # IR report without its workload and with VSS over the limit
    text = (source / f'{design}_ir.rpt').read_text()
    text = plant(text, r'^workload .*\n', '', flags=re.M)
    text = plant(text, r'^(VSS\s+)[\d.]+ mV\s+[\d.]+%\s+[\d.]+ mV\s+[\d.]+%',
                 lambda found: f'{found.group(1)}24.00 mV  2.00%   30.00 mV  2.50%')
    text = plant(text, r'^(VDD\s+)[\d.]+ mV\s+[\d.]+%\s+[\d.]+ mV\s+[\d.]+%',
                 lambda found: f'{found.group(1)}5.00 mV  0.42%    7.00 mV  0.58%')
    (target / f'{design}_ir.rpt').write_text(text)
    expected += ['FAIL ir', 'no workload, peak window and power corner', 'VSS drops 2.50% at 1.25 x peak power, over 2%',
                 'VDD 7.00 mV at 1.25 x peak is not 1.25 x 5.00 mV']

    # EM report without the Metal5 limit, the first VDD tap and the verdict
    text = (source / f'{design}_em.rpt').read_text()
    text = re.sub(r'^  Metal5 .*\n', '', text, count=1, flags=re.M)
    text = re.sub(r'^  VDD \(.*\n', '', text, count=1, flags=re.M)
    text = re.sub(r'^(PASS|FAIL) supply EM.*\n', '', text, flags=re.M)
    (target / f'{design}_em.rpt').write_text(text)
    expected += ['FAIL em', 'no power at the limit for Metal5', 'VDD tap currents, 5 taps planned', 'no PASS line']

    (target / 'expected.txt').write_text('\n'.join(expected) + '\n')
    print(f'handoff_bad: {len(expected)} lines expected from the check of {target}')


if __name__ == '__main__':
    main()
