import argparse
import hashlib
import json
import sys
from pathlib import Path

# A small supply network for each net, with its currents worked out by hand. It has the shape of
# a sign-off run of the ir check: the current file leaves out the connections of the cells, so
# Kirchhoff's current law holds at every node but those of the rail, and the voltage file lists
# the cells' terminals alone. Node voltages are chosen first and every resistor carries current
# from its higher node to its lower, so the resistances (voltage over current) are positive,
# though they are not the kit's.
#
#   tap A (pin 10 x 20 um)                    tap B
#       S                                       SB
#     /   \                                     |
#    U <-- T     T inside the pin, U below it   |
#     \   /                                     |
#       A  TopMetal1 strap A                    B  TopMetal1 strap B
#       |  TopVia1, 4 cuts                      |
#       A5 ------------ C5 ------------------- B5   Metal5 strap
#                       |  Via4 to Via1, 4 cuts each
#       X1 ------------ C1 ------- X3              Metal1 rail, cells X1, X2 (at C1), X3
#
# Current reaches tap A through the loop A, T, U, S. Between U and T the strap carries A to T
# upwards, T to U downwards and U to S upwards, 0.025 - 0.010 + 0.045 = 0.060 mA, where the
# magnitudes would give 0.080 mA. Tap A's edge is crossed by A to T and U to S inwards and by
# T to U outwards, 0.060 mA, or 0.080 mA in magnitudes, so that its taps would add up to
# 0.120 mA against the net's 0.100 mA.

VOLTS = 1.2

# per net: rail height, x of taps A and B, ends of the Metal5 strap, start of the TopMetal1 straps
PLACES = {'VDD': (13.78, 70.0, 130.0, 60.0, 140.0, 10.0), 'VSS': (10.0, 40.0, 160.0, 30.0, 170.0, 5.0)}

# cells: name, node, current (mA)
CELLS = (('X1', 'X1', 0.020), ('X2', 'C1', 0.030), ('X3', 'X3', 0.050))

# drop of each node from the supply (mV), VSS reading it as its voltage and VDD as 1200 mV less it
DROPS = {'S': 0.0, 'U': 0.1, 'T': 0.2, 'A': 1.0, 'A5': 1.2, 'SB': 0.0, 'B': 0.8, 'B5': 1.0,
         'C5': 1.5, 'C4': 1.6, 'C3': 1.7, 'C2': 1.8, 'C1': 1.9, 'X1': 2.0, 'X3': 2.1}

# hand-worked currents (mA), from the cells towards the taps on VSS and the other way on VDD
FLOWS = (('X1', 'C1', 0.020), ('X3', 'C1', 0.050),
         ('C1', 'C2', 0.100), ('C2', 'C3', 0.100), ('C3', 'C4', 0.100), ('C4', 'C5', 0.100),
         ('C5', 'A5', 0.060), ('C5', 'B5', 0.040), ('A5', 'A', 0.060), ('B5', 'B', 0.040),
         ('A', 'U', 0.035), ('A', 'T', 0.025), ('T', 'U', 0.010), ('U', 'S', 0.045), ('T', 'S', 0.015),
         ('B', 'SB', 0.040))

# Hand-worked figures: layer, kind, a point of the element (x at tap A, tap B, the stack or the
# rail's middle, y on the rail, the straps or the pins) and its current (mA). The rail's worst
# cross-section carries X3's 0.050 mA, the stack all 0.100 mA and Metal5 0.060 mA towards A.
# Strap A carries 0.035 + 0.025 below U, 0.060 between U and T and 0.045 + 0.015 above T.
EXPECTED = (('Metal1', 'rail', 'rail', 'rail', 0.050), ('Via1', 'array', 'stack', 'rail', 0.100),
            ('Via2', 'array', 'stack', 'rail', 0.100), ('Via3', 'array', 'stack', 'rail', 0.100),
            ('Via4', 'array', 'stack', 'rail', 0.100), ('Metal5', 'strap', 'rail', 'rail', 0.060),
            ('TopVia1', 'array', 'A', 'rail', 0.060), ('TopVia1', 'array', 'B', 'rail', 0.040),
            ('TopMetal1', 'strap', 'A', 'strap', 0.060), ('TopMetal1', 'strap', 'B', 'strap', 0.040),
            ('TopMetal1', 'tap', 'A', 'pin', 0.060), ('TopMetal1', 'tap', 'B', 'pin', 0.040),
            ('-', 'draw', 'stack', 'strap', 0.100))

# planted fault: the current of B to SB raised to 0.050 mA on VSS, so that tap B carries 0.050 mA,
# the taps 0.110 mA against the 0.100 mA drawn, and the currents at B no longer add up
FAULTS = {'tap': ('VSS', 'B', 'SB', 0.050)}

LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1')


def nodes(net):
    rail, tap_a, tap_b, _, _, _ = PLACES[net]
    return {'S': ('TopMetal1', tap_a, 90.0), 'T': ('TopMetal1', tap_a + 3.0, 84.0), 'U': ('TopMetal1', tap_a, 70.0),
            'A': ('TopMetal1', tap_a, rail), 'A5': ('Metal5', tap_a, rail), 'SB': ('TopMetal1', tap_b, 90.0),
            'B': ('TopMetal1', tap_b, rail), 'B5': ('Metal5', tap_b, rail), 'C5': ('Metal5', 100.0, rail),
            'C4': ('Metal4', 100.0, rail), 'C3': ('Metal3', 100.0, rail), 'C2': ('Metal2', 100.0, rail),
            'C1': ('Metal1', 100.0, rail), 'X1': ('Metal1', 70.0, rail), 'X3': ('Metal1', 130.0, rail)}


def point(net, across, along):
    rail, tap_a, tap_b, _, _, _ = PLACES[net]
    return ({'A': tap_a, 'B': tap_b, 'stack': 100.0, 'rail': 85.0}[across],
            {'rail': rail, 'strap': 50.0, 'pin': 90.0}[along])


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
    lines += ['END VIAS', 'COMPONENTS 3 ;']
    for name, node, _ in CELLS:
        x = nodes('VSS')[node][1]
        lines.append('    - %s sg13g2_buf_1 + PLACED ( %d %d ) N ;' % (name, dbu(x - 0.96), dbu(PLACES['VSS'][0])))
    lines += ['END COMPONENTS', 'PINS 2 ;']
    for net in ('VDD', 'VSS'):
        lines.append('    - %s + NET %s + DIRECTION INOUT + USE %s' % (net, net, 'POWER' if net == 'VDD' else 'GROUND'))
        for x in PLACES[net][1:3]:
            lines += ['      + PORT', '        + LAYER TopMetal1 ( -5000 -10000 ) ( 5000 10000 )',
                      '        + FIXED ( %d %d ) N' % (dbu(x), dbu(90))]
        lines[-1] += ' ;'
    lines += ['END PINS', 'SPECIALNETS 2 ;']
    for net in ('VDD', 'VSS'):
        rail, tap_a, tap_b, west, east, bottom = PLACES[net]
        lines += ['    - %s ( PIN %s ) + USE %s' % (net, net, 'POWER' if net == 'VDD' else 'GROUND'),
                  '      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( %d %d ) ( %d %d )' % (dbu(60), dbu(rail), dbu(140), dbu(rail)),
                  '      NEW Metal5 2600 + SHAPE STRIPE ( %d %d ) ( %d %d )' % (dbu(west), dbu(rail), dbu(east), dbu(rail))]
        for x in (tap_a, tap_b):
            lines += ['      NEW TopMetal1 10000 + SHAPE STRIPE ( %d %d ) ( %d %d )' % (dbu(x), dbu(bottom), dbu(x), dbu(100)),
                      '      NEW Metal5 0 + SHAPE STRIPE ( %d %d ) via5_network' % (dbu(x), dbu(rail))]
        for number in range(1, 5):
            lines.append('      NEW %s 0 + SHAPE STRIPE ( %d %d ) via%d_network' % (LAYERS[number - 1], dbu(100), dbu(rail), number))
        lines[-1] += ' ;'
    lines += ['END SPECIALNETS', 'END DESIGN']
    path.write_text('\n'.join(lines) + '\n')


def write(folder, def_path, fault):
    (folder / 'ir').mkdir(parents=True, exist_ok=True)
    (folder / 'power').mkdir(exist_ok=True)
    write_def(Path(def_path))
    total = sum(current for _, _, current in CELLS)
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
            if fault and FAULTS[fault][:3] == (net, first, second):
                current = FAULTS[fault][3]
            low, high = sorted((first, second), key=lambda name: (LAYERS.index(places[name][0]), places[name][1:]))
            rows.append('%s,%s,%.3e' % (text(low), text(high), current / 1000))
        (folder / 'ir' / ('%s.current.csv' % net)).write_text('\n'.join(rows) + '\n')

        rows = ['Instance,Terminal,Layer,X location,Y location,Voltage']
        rows += ['%s,%s,%s,%.6f' % (name, net, text(node), volts(node)) for name, node, _ in CELLS]
        (folder / 'ir' / ('%s.voltage.csv' % net)).write_text('\n'.join(rows) + '\n')

        (folder / 'ir' / ('%s.log' % net)).write_text(
            'Net              : %s\nTotal power      : %.2e W\nSupply voltage   : %.2e V\n' % (
                net, total * VOLTS / 1000, VOLTS if net == 'VDD' else 0.0))

        # the voltages must fall along every flow
        for first, second, current in FLOWS:
            if (volts(first) - volts(second)) * (1 if net == 'VSS' else -1) <= 0.0:
                raise SystemExit('%s: %s to %s carries no current from its higher node' % (net, first, second))

    rows = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    rows += ['%s\tsg13g2_buf_1\t%.6e\t0.0\t0.0\t%.6e' % (name, current * VOLTS / 1000, current * VOLTS / 1000)
             for name, _, current in CELLS]
    (folder / 'power' / 'instances.tsv').write_text('\n'.join(rows) + '\n')
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    (folder / 'report.json').write_text(json.dumps({'inputs': {def_path: digest}}, indent=1) + '\n')


def compare(path):
    rows = [line.split('\t') for line in Path(path).read_text().splitlines()[1:]]
    misses = []
    matched = 0
    found = set()
    for net in ('VDD', 'VSS'):
        for layer, kind, across, along, current in EXPECTED:
            x, y = point(net, across, along)
            match = [row for row in rows if row[0] == net and row[1] == layer and row[2] == kind
                     and float(row[3]) - 0.01 <= x <= float(row[5]) + 0.01 and float(row[4]) - 0.01 <= y <= float(row[6]) + 0.01]
            if len(match) != 1:
                misses.append('%s %s %s at (%.2f, %.2f): %d elements in %s' % (net, layer, kind, x, y, len(match), path))
                continue
            found.add(id(match[0]))
            reported = float(match[0][7])
            # four significant digits in the current file
            if abs(reported - current) > 6e-4 * current:
                misses.append('%s %s %s at (%.2f, %.2f): %.6f mA, worked out by hand %.6f mA' % (
                    net, layer, kind, x, y, reported, current))
            else:
                matched += 1
                print('%s %-9s %-5s at (%6.2f, %6.2f): %.6f mA as worked out by hand' % (net, layer, kind, x, y, reported))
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


def main():
    parser = argparse.ArgumentParser(description='supply network with hand-worked currents for the supply EM check')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('write', help='write the network as a sign-off run folder')
    command.add_argument('folder')
    command.add_argument('--def', dest='def_path', required=True, help='DEF to write, under the name the check is given')
    command.add_argument('--fault', choices=sorted(FAULTS))
    command = commands.add_parser('compare', help='compare the check\'s element table with the hand-worked figures')
    command.add_argument('elements')
    args = parser.parse_args()
    if args.command == 'write':
        write(Path(args.folder), args.def_path, args.fault)
        return 0
    return compare(args.elements)


if __name__ == '__main__':
    sys.exit(main())
