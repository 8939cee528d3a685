import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# A small supply network for each net, with its currents worked out by hand. It has the shape of
# a sign-off run of the ir check: the current file leaves out the connections of the cells, so
# Kirchhoff's current law holds at every node but those of the rails, and the voltage file lists
# the cells' terminals alone. Node voltages are chosen first and every resistor carries current
# from its higher node to its lower, so the resistances (voltage over current) are positive,
# though they are not the kit's.
#
#   tap A (pin 10 x 20 um)                           tap B
#       S                                              SB
#     /   \                                            |
#    U <-- T     T inside the pin, U below it          |
#     \   /                                            |
#       A2 ----------- W5 ------- E5 ----------------- B2   Metal5 strap 2 and TopVia1 at A2, B2
#       |              |  Via4 to Via1, 4 cuts each    |
#       |   Y1    Wa W Wb    Y2          Y3  E         |    rail 2, cells Y1 to Y3
#       A  TopMetal1 strap A                           B    TopMetal1 strap B, TopVia1 at A, B
#       A5 ------ M ---- C5 ------ N ----------------- B5   Metal5 strap 1
#                        |  Via4 to Via1, 4 cuts each
#       X1 ------------- C1 ------------ X3                 rail 1, cells X1, X2 (at C1), X3
#
# Current reaches tap A through the loop A2, T, U, S. Between U and T the strap carries A2 to T
# upwards, T to U downwards and U to S upwards, 0.030 - 0.010 + 0.055 = 0.075 mA, where the
# magnitudes would give 0.095 mA. Tap A's edge is crossed by A2 to T and U to S inwards and by
# T to U outwards, 0.075 mA, or 0.095 mA in magnitudes, so that its taps would add up to
# 0.170 mA against the net's 0.150 mA.

VOLTS = 1.2

# per net: heights of rails 1 and 2, x of taps A and B, ends of the Metal5 straps, start of the
# TopMetal1 straps
PLACES = {'VDD': (13.78, 44.02, 70.0, 130.0, 60.0, 140.0, 10.0), 'VSS': (10.0, 40.24, 40.0, 160.0, 30.0, 170.0, 5.0)}
RAIL_ENDS = ((60.0, 140.0), (20.0, 180.0))

# cells: name, node, current (mA), row
CELLS = (('X1', 'X1', 0.020, 0), ('X2', 'C1', 0.030, 0), ('X3', 'X3', 0.050, 0),
         ('Y1', 'Y1', 0.010, 1), ('Y2', 'Y2', 0.020, 1), ('Y3', 'Y3', 0.020, 1))

# drop of each node from the supply (mV), VSS reading it as its voltage and VDD as 1200 mV less it
DROPS = {'S': 0.0, 'U': 0.1, 'T': 0.2, 'A2': 0.9, 'A': 1.0, 'A5': 1.2, 'SB': 0.0, 'B2': 0.7, 'B': 0.8, 'B5': 1.0,
         'M': 1.4, 'N': 1.35, 'C5': 1.5, 'C4': 1.6, 'C3': 1.7, 'C2': 1.8, 'C1': 1.9, 'X1': 2.0, 'X3': 2.1,
         'A25': 1.5, 'B25': 1.0, 'W5': 1.94, 'W4': 2.0, 'W3': 2.02, 'W2': 2.046, 'Wa': 2.05, 'Wb': 2.042,
         'E5': 1.95, 'E4': 1.96, 'E3': 1.97, 'E2': 1.98, 'E1': 1.99, 'Y1': 2.054, 'Y2': 2.02, 'Y3': 2.0}

# hand-worked currents (mA), from the cells towards the taps on VSS and the other way on VDD
FLOWS = (('X1', 'C1', 0.020), ('X3', 'C1', 0.050),
         ('C1', 'C2', 0.100), ('C2', 'C3', 0.100), ('C3', 'C4', 0.100), ('C4', 'C5', 0.100),
         ('C5', 'M', 0.090), ('M', 'A5', 0.060), ('M', 'N', 0.030), ('C5', 'N', 0.010), ('N', 'B5', 0.040),
         ('A5', 'A', 0.060), ('B5', 'B', 0.040), ('A', 'A2', 0.060), ('B', 'B2', 0.040),
         ('Y1', 'Wa', 0.010), ('Wb', 'Y2', 0.005), ('Y2', 'Y3', 0.025), ('Y3', 'E1', 0.145),
         ('Wa', 'W2', 0.010), ('W2', 'Wb', 0.005), ('W2', 'W3', 0.005), ('W3', 'W4', 0.005), ('W4', 'W5', 0.005),
         ('E1', 'E2', 0.045), ('E2', 'E3', 0.045), ('E3', 'E4', 0.045), ('E4', 'E5', 0.045),
         ('E5', 'W5', 0.010), ('W5', 'A25', 0.015), ('E5', 'B25', 0.035), ('A25', 'A2', 0.015), ('B25', 'B2', 0.035),
         ('A2', 'U', 0.045), ('A2', 'T', 0.030), ('T', 'U', 0.010), ('U', 'S', 0.055), ('T', 'S', 0.020),
         ('B2', 'SB', 0.075))

# Hand-worked figures: layer, kind, a point of the element (x by name, y on rail 1, rail 2, the
# TopMetal1 straps or the pins), its current and its net flow (mA).
#
# Metal5 strap 1 carries C5 to M westwards, 0.090 mA, beside M to N eastwards, 0.030 mA, so the
# cross-section between M and C5 has a net flow of 0.060 mA and a largest resistor of 0.090 mA.
# Taken at M itself it would add M to A5 and read 0.120 mA.
#
# The Via1 array of stack W carries 0.010 mA up from Wa and 0.005 mA down to Wb, a net flow of
# 0.005 mA. Each resistor stands for 2 of its 4 cuts, so a cut carries 0.005 mA and the array
# reads 0.020 mA, against 0.00125 mA a cut from the net flow.
#
# The rail model feeds X1 and X3 from stack C alone, 0.020 mA westwards and 0.050 mA eastwards.
# On rail 2 it feeds Y1 from stack W alone and holds W and E at the terminal voltages of Y1 and
# Y3, 0.054 mV apart. Metal1 has 0.135 ohm a square, so 0.44 um of rail has 0.30682 ohm/um and
# the pieces W-Y2, Y2-Y3 and Y3-E (11, 22 and 11 um) have 3.375, 6.75 and 3.375 ohm. The current
# towards E in the first piece is (0.054 - 6.75 x 0.020 - 3.375 x 0.040) / 13.5 = -0.016 mA, and
# 0.004 and 0.024 mA in the next two on VSS, so W delivers 0.010 + 0.016 mA and E 0.024 mA. The
# solved network has W deliver 0.005 mA, E 0.045 mA, and its piece Y3 to E 0.145 mA, 0.100 mA
# more than the cells explain, as the cells' links bridge the rail, and that figure is not judged.
EXPECTED = (('Metal1', 'rail', 'C', 'rail', 0.050, 0.050), ('Metal1', 'rail', 'C', 'rail2', 0.145, 0.145),
            ('Metal1', 'segment', 'west', 'rail', 0.020, 0.020), ('Metal1', 'segment', 'east', 'rail', 0.050, 0.050),
            ('Metal1', 'segment', 'west', 'rail2', 0.010, 0.010), ('Metal1', 'segment', 'C', 'rail2', 0.024, 0.024),
            ('Metal1', 'segment', 'east', 'rail2', 0.0, 0.0),
            ('Metal1', 'rail draw', 'C', 'rail', 0.100, 0.100), ('Metal1', 'rail draw', 'C', 'rail2', 0.050, 0.050),
            ('Via1', 'stack', 'C', 'rail', 0.100, 0.100), ('Via1', 'stack', 'W', 'rail2', 0.026, 0.005),
            ('Via1', 'stack', 'E', 'rail2', 0.024, 0.045),
            ('Via1', 'array', 'C', 'rail', 0.100, 0.100), ('Via2', 'array', 'C', 'rail', 0.100, 0.100),
            ('Via3', 'array', 'C', 'rail', 0.100, 0.100), ('Via4', 'array', 'C', 'rail', 0.100, 0.100),
            ('Via1', 'array', 'W', 'rail2', 0.020, 0.005), ('Via2', 'array', 'W', 'rail2', 0.005, 0.005),
            ('Via3', 'array', 'W', 'rail2', 0.005, 0.005), ('Via4', 'array', 'W', 'rail2', 0.005, 0.005),
            ('Via1', 'array', 'E', 'rail2', 0.045, 0.045), ('Via2', 'array', 'E', 'rail2', 0.045, 0.045),
            ('Via3', 'array', 'E', 'rail2', 0.045, 0.045), ('Via4', 'array', 'E', 'rail2', 0.045, 0.045),
            ('Metal5', 'strap', 'C', 'rail', 0.090, 0.060), ('Metal5', 'strap', 'C', 'rail2', 0.035, 0.035),
            ('TopVia1', 'array', 'A', 'rail', 0.060, 0.060), ('TopVia1', 'array', 'B', 'rail', 0.040, 0.040),
            ('TopVia1', 'array', 'A', 'rail2', 0.015, 0.015), ('TopVia1', 'array', 'B', 'rail2', 0.035, 0.035),
            ('TopMetal1', 'strap', 'A', 'strap', 0.075, 0.075), ('TopMetal1', 'strap', 'B', 'strap', 0.075, 0.075),
            ('TopMetal1', 'tap', 'A', 'pin', 0.075, 0.075), ('TopMetal1', 'tap', 'B', 'pin', 0.075, 0.075),
            ('-', 'draw', 'C', 'strap', 0.150, 0.150))

# Planted faults, each on the VSS net but for the power table's, and the lines that the check
# must fail it with:
#   tap          B2 to SB carries 0.085 mA, so the taps carry 0.160 mA against 0.150 mA drawn
#   counterflow  1.900 mA circulates through C5, M and N, so that C5 to M carries 1.990 mA on
#                the 2.6 um strap beside 1.930 mA back from M to N, a net flow of 0.060 mA
#   twoway       0.300 mA circulates up and down the Via1 array of stack W, 0.310 mA in a
#                resistor of 2 cuts against a net flow of 0.005 mA
#   rail         the power table gives Y2 0.030 mA and X3 0.040 mA, so rail 2 draws 0.060 mA from
#                stacks that deliver 0.050 mA in the solved network, and rail 1 the other way
FAULTS = {'tap': ({('B2', 'SB'): 0.085}, {}),
          'counterflow': ({('C5', 'M'): 1.990, ('M', 'N'): 1.930, ('C5', 'N'): 1.890}, {}),
          'twoway': ({('Wa', 'W2'): 0.310, ('W2', 'Wb'): 0.305}, {}),
          'rail': ({}, {'Y2': 0.030, 'X3': 0.040})}
MESSAGES = {
    'tap': ('VSS taps carry 0.16 mA in all, but the net draws 0.15 mA',
            'VSS: at 1 grid nodes the listed currents do not add up'),
    'counterflow': ('VSS Metal5 strap at 109.3% of the limit: 1.99 mA on 2.60 um from x = 90.00 to 100.00 at '
                    'y = 10.00, net flow 0.06 mA',
                    'Metal5 reaches its limit at 0.2 mW, under the design point of 0.3 mW: VSS strap, 1.99 mA'),
    'twoway': ('VSS Via1 array at 110.7% of the limit: 0.155 mA a cut, 0.310 mA in the largest of 2 resistors '
               'over 4 cuts, net flow 0.005 mA, at (80.00, 40.24)',
               'Via1 reaches its limit at 0.2 mW, under the design point of 0.3 mW: VSS array, 0.155 mA a cut'),
    'rail': ('VSS rail at y = 40.24 um, x = 20.00 to 180.00: its stacks deliver 0.0500 mA in the solved network, '
             'its cells draw 0.0600 mA',
             'VDD rail at y = 44.02 um, x = 20.00 to 180.00: its stacks deliver 0.0500 mA in the solved network, '
             'its cells draw 0.0600 mA',
             'VSS rail at y = 10.00 um, x = 60.00 to 140.00: its stacks deliver 0.1000 mA in the solved network, '
             'its cells draw 0.0900 mA',
             'VDD rail at y = 13.78 um, x = 60.00 to 140.00: its stacks deliver 0.1000 mA in the solved network, '
             'its cells draw 0.0900 mA')}

LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1')
PIN_OFFSET = 0.96


def nodes(net):
    rail, rail2, tap_a, tap_b, _, _, _ = PLACES[net]
    places = {'S': ('TopMetal1', tap_a, 90.0), 'T': ('TopMetal1', tap_a + 3.0, 84.0), 'U': ('TopMetal1', tap_a, 70.0),
              'A2': ('TopMetal1', tap_a, rail2), 'A25': ('Metal5', tap_a, rail2),
              'A': ('TopMetal1', tap_a, rail), 'A5': ('Metal5', tap_a, rail), 'SB': ('TopMetal1', tap_b, 90.0),
              'B2': ('TopMetal1', tap_b, rail2), 'B25': ('Metal5', tap_b, rail2),
              'B': ('TopMetal1', tap_b, rail), 'B5': ('Metal5', tap_b, rail),
              'M': ('Metal5', 90.0, rail), 'N': ('Metal5', 120.0, rail),
              'X1': ('Metal1', 70.0, rail), 'X3': ('Metal1', 130.0, rail),
              'Y1': ('Metal1', 70.0, rail2), 'Y2': ('Metal1', 91.0, rail2), 'Y3': ('Metal1', 113.0, rail2),
              'Wa': ('Metal1', 79.5, rail2), 'Wb': ('Metal1', 80.5, rail2)}
    for number, layer in enumerate(LAYERS[:5], 1):
        places['C%d' % number] = (layer, 100.0, rail)
        places['E%d' % number] = (layer, 124.0, rail2)
        if number > 1:
            places['W%d' % number] = (layer, 80.0, rail2)
    return places


def point(net, across, along):
    rail, rail2, tap_a, tap_b, _, _, _ = PLACES[net]
    return ({'A': tap_a, 'B': tap_b, 'C': 100.0, 'W': 80.0, 'E': 124.0, 'west': 50.0 if along == 'rail2' else 85.0,
             'east': 150.0 if along == 'rail2' else 115.0}[across],
            {'rail': rail, 'rail2': rail2, 'strap': 50.0, 'pin': 90.0}[along])


def write_def(path):
    units = 1000

    def dbu(value):
        return round(value * units)

    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN em_network ;',
             'UNITS DISTANCE MICRONS %d ;' % units, 'DIEAREA ( 0 0 ) ( %d %d ) ;' % (dbu(200), dbu(100)), 'VIAS 5 ;']
    for number, (bottom, cut) in enumerate((('Metal1', 'Via1'), ('Metal2', 'Via2'), ('Metal3', 'Via3'),
                                            ('Metal4', 'Via4')), 1):
        lines.append('    - via%d_network + VIARULE via%dArray + CUTSIZE 190 190  + LAYERS %s %s %s  + CUTSPACING 220 220  '
                     '+ ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;' % (number, number, bottom, cut, LAYERS[number]))
    lines.append('    - via5_network + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  '
                 '+ CUTSPACING 420 420  + ENCLOSURE 100 100 590 420  + ROWCOL 2 2  ;')
    lines += ['END VIAS', 'COMPONENTS %d ;' % len(CELLS)]
    for name, node, _, row in CELLS:
        x = nodes('VSS')[node][1]
        lines.append('    - %s sg13g2_buf_1 + PLACED ( %d %d ) N ;' % (name, dbu(x - PIN_OFFSET), dbu(PLACES['VSS'][row])))
    lines += ['END COMPONENTS', 'PINS 2 ;']
    for net in ('VDD', 'VSS'):
        lines.append('    - %s + NET %s + DIRECTION INOUT + USE %s' % (net, net, 'POWER' if net == 'VDD' else 'GROUND'))
        for x in PLACES[net][2:4]:
            lines += ['      + PORT', '        + LAYER TopMetal1 ( -5000 -10000 ) ( 5000 10000 )',
                      '        + FIXED ( %d %d ) N' % (dbu(x), dbu(90))]
        lines[-1] += ' ;'
    lines += ['END PINS', 'SPECIALNETS 2 ;']
    for net in ('VDD', 'VSS'):
        rail, rail2, tap_a, tap_b, west, east, bottom = PLACES[net]
        lines.append('    - %s ( PIN %s ) + USE %s' % (net, net, 'POWER' if net == 'VDD' else 'GROUND'))
        for (start, end), y in zip(RAIL_ENDS, (rail, rail2)):
            lines.append('      %s Metal1 440 + SHAPE FOLLOWPIN ( %d %d ) ( %d %d )' % (
                'ROUTED' if y == rail else 'NEW', dbu(start), dbu(y), dbu(end), dbu(y)))
            lines.append('      NEW Metal5 2600 + SHAPE STRIPE ( %d %d ) ( %d %d )' % (dbu(west), dbu(y), dbu(east), dbu(y)))
        for x in (tap_a, tap_b):
            lines.append('      NEW TopMetal1 10000 + SHAPE STRIPE ( %d %d ) ( %d %d )' % (dbu(x), dbu(bottom), dbu(x), dbu(100)))
            for y in (rail, rail2):
                lines.append('      NEW Metal5 0 + SHAPE STRIPE ( %d %d ) via5_network' % (dbu(x), dbu(y)))
        for x, y in ((100.0, rail), (80.0, rail2), (124.0, rail2)):
            for number in range(1, 5):
                lines.append('      NEW %s 0 + SHAPE STRIPE ( %d %d ) via%d_network' % (LAYERS[number - 1], dbu(x), dbu(y), number))
        lines[-1] += ' ;'
    lines += ['END SPECIALNETS', 'END DESIGN']
    path.write_text('\n'.join(lines) + '\n')


def write(folder, def_path, fault):
    (folder / 'ir').mkdir(parents=True, exist_ok=True)
    (folder / 'power').mkdir(exist_ok=True)
    write_def(Path(def_path))
    currents, draws = FAULTS[fault] if fault else ({}, {})
    total = sum(current for _, _, current, _ in CELLS)
    for net in ('VDD', 'VSS'):
        places = nodes(net)

        def volts(name):
            return (DROPS[name] if net == 'VSS' else 1000 * VOLTS - DROPS[name]) / 1000

        def text(name):
            layer, x, y = places[name]
            return '%s,%.4f,%.4f' % (layer, x, y)

        # the solver writes each resistor from its lower node, by layer and place
        rows = ['Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current']
        for first, second, current in FLOWS:
            if net == 'VSS':
                current = currents.get((first, second), current)
            low, high = sorted((first, second), key=lambda name: (LAYERS.index(places[name][0]), places[name][1:]))
            rows.append('%s,%s,%.3e' % (text(low), text(high), current / 1000))
        (folder / 'ir' / ('%s.current.csv' % net)).write_text('\n'.join(rows) + '\n')

        rows = ['Instance,Terminal,Layer,X location,Y location,Voltage']
        rows += ['%s,%s,%s,%.6f' % (name, net, text(node), volts(node)) for name, node, _, _ in CELLS]
        (folder / 'ir' / ('%s.voltage.csv' % net)).write_text('\n'.join(rows) + '\n')

        (folder / 'ir' / ('%s.log' % net)).write_text(
            'Net              : %s\nTotal power      : %.2e W\nSupply voltage   : %.2e V\n' % (
                net, total * VOLTS / 1000, VOLTS if net == 'VDD' else 0.0))

        # the voltages must fall along every flow, and the currents add up at every grid node
        for first, second, current in FLOWS:
            if (volts(first) - volts(second)) * (1 if net == 'VSS' else -1) <= 0.0:
                raise SystemExit('%s: %s to %s carries no current from its higher node' % (net, first, second))
        for name, (layer, _, _) in places.items():
            if layer != 'Metal1' and name not in ('S', 'SB'):
                balance = sum(current * ((first == name) - (second == name)) for first, second, current in FLOWS)
                if abs(balance) > 1e-9:
                    raise SystemExit('%s: the currents at %s do not add up' % (net, name))

    rows = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    for name, _, current, _ in CELLS:
        watts = draws.get(name, current) * VOLTS / 1000
        rows.append('%s\tsg13g2_buf_1\t%.6e\t0.0\t0.0\t%.6e' % (name, watts, watts))
    (folder / 'power' / 'instances.tsv').write_text('\n'.join(rows) + '\n')
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    (folder / 'report.json').write_text(json.dumps({'inputs': {def_path: digest}}, indent=1) + '\n')


def compare(path):
    rows = [line.split('\t') for line in Path(path).read_text().splitlines()[1:]]
    misses = []
    matched = 0
    found = set()
    for net in ('VDD', 'VSS'):
        for layer, kind, across, along, current, flow in EXPECTED:
            x, y = point(net, across, along)
            match = [row for row in rows if row[0] == net and row[1] == layer and row[2] == kind
                     and float(row[3]) - 0.01 <= x <= float(row[5]) + 0.01 and float(row[4]) - 0.01 <= y <= float(row[6]) + 0.01]
            if len(match) != 1:
                misses.append('%s %s %s at (%.2f, %.2f): %d elements in %s' % (net, layer, kind, x, y, len(match), path))
                continue
            found.add(id(match[0]))
            reported, net_flow = float(match[0][7]), float(match[0][8])
            # four significant digits in the current file
            if abs(reported - current) > 6e-4 * current + 1e-9 or abs(net_flow - flow) > 6e-4 * flow + 1e-9:
                misses.append('%s %s %s at (%.2f, %.2f): %.6f mA, net flow %.6f mA, worked out by hand %.6f and %.6f mA' % (
                    net, layer, kind, x, y, reported, net_flow, current, flow))
            else:
                matched += 1
                print('%s %-9s %-9s at (%6.2f, %6.2f): %.6f mA, net flow %.6f mA, as worked out by hand' % (
                    net, layer, kind, x, y, reported, net_flow))
        taps = sum(float(row[7]) for row in rows if row[0] == net and row[2] == 'tap')
        draw = next(float(row[7]) for row in rows if row[0] == net and row[2] == 'draw')
        if abs(taps - draw) > 6e-4 * draw:
            misses.append('%s taps add up to %.6f mA, against %.6f mA drawn' % (net, taps, draw))
        else:
            matched += 1
            print('%s taps add up to %.6f mA, the %.6f mA drawn' % (net, taps, draw))
    misses += ['%s %s %s: not among the hand-worked elements' % tuple(row[:3]) for row in rows if id(row) not in found]
    for miss in misses:
        print('  ' + miss)
    print('%s network: %d figures as worked out by hand, %d not' % ('FAIL' if misses else 'PASS', matched, len(misses)))
    return 1 if misses else 0


def judge(fault, path):
    # the check must report exactly the planted fault's lines and nothing else
    text = Path(path).read_text()
    lines = [line[2:] for line in text.splitlines() if line.startswith('  ') and not line.startswith('   ')]
    misses = ['not reported: %s' % message for message in MESSAGES[fault]
              if not any(line.startswith(message) for line in lines)]
    match = re.search(r'^FAIL supply em: (\d+) ', text, re.MULTILINE)
    if not match:
        misses.append('no FAIL line in %s' % path)
    elif int(match.group(1)) != len(MESSAGES[fault]):
        misses.append('%s failures reported, %d planted' % (match.group(1), len(MESSAGES[fault])))
    for miss in misses:
        print('  ' + miss)
    print('%s %s fault: %s' % ('FAIL' if misses else 'PASS', fault,
                               'the check did not report it as planted' if misses else MESSAGES[fault][0]))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description='supply network with hand-worked currents for the supply EM check')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('write', help='write the network as a sign-off run folder')
    command.add_argument('folder')
    command.add_argument('--def', dest='def_path', required=True, help='DEF to write, under the name the check is given')
    command.add_argument('--fault', choices=sorted(FAULTS))
    command = commands.add_parser('compare', help='compare the check\'s element table with the hand-worked figures')
    command.add_argument('elements')
    command = commands.add_parser('judge', help='compare the check\'s report on a fault with the planted lines')
    command.add_argument('fault', choices=sorted(FAULTS))
    command.add_argument('report')
    args = parser.parse_args()
    if args.command == 'write':
        write(Path(args.folder), args.def_path, args.fault)
        return 0
    if args.command == 'judge':
        return judge(args.fault, args.report)
    return compare(args.elements)


if __name__ == '__main__':
    sys.exit(main())
