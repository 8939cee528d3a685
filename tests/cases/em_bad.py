import shutil
import sys
from pathlib import Path

# Copies of sign-off's currents with one planted fault each:
#   strap   the most loaded VDD Metal5 resistor carries 5 mA, over the limit of even a 5 um strap
#   design  a VDD TopMetal1 resistor away from the taps carries 80 mA, 85% of an 18 um strap's
#           limit, so it passes at the measured peak and fails at the design point
#   tap     the VSS TopMetal1 resistors at the north edge carry nothing, so the north taps feed
#           nothing and the taps no longer add up to the net's current
fault, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
net, current = {'strap': ('VDD', '5.000e-03'), 'design': ('VDD', '8.000e-02'), 'tap': ('VSS', '0.000e+00')}[fault]
target.mkdir(parents=True, exist_ok=True)
for name in ('VDD.log', 'VSS.log', 'VDD.current.csv', 'VSS.current.csv', 'VDD.voltage.csv', 'VSS.voltage.csv'):
    if name != net + '.current.csv':
        shutil.copy(source / name, target / name)


def metal(line, layer, low=None, high=None):
    fields = line.split(',')
    if fields[0] != layer or fields[3] != layer:
        return False
    return low is None or all(low < float(fields[index]) < high for index in (2, 5))


lines = (source / (net + '.current.csv')).read_text().splitlines(keepends=True)
if fault == 'strap':
    chosen = [number for number, line in enumerate(lines[1:], 1) if metal(line, 'Metal5')]
elif fault == 'design':
    chosen = [number for number, line in enumerate(lines[1:], 1) if metal(line, 'TopMetal1', 400.0, 1200.0)]
else:
    # every resistor that reaches within 15 um of the top row of nodes, where the north taps are
    rows = [(number, [float(value) for value in line.split(',')[2:6:3]]) for number, line in enumerate(lines[1:], 1)
            if metal(line, 'TopMetal1')]
    top = max(max(y) for _, y in rows)
    chosen = [number for number, y in rows if max(y) > top - 15.0]
if fault != 'tap':
    chosen = [max(chosen, key=lambda number: abs(float(lines[number].rsplit(',', 1)[1])))]
for number in chosen:
    fields = lines[number].rstrip('\n').split(',')
    fields[-1] = current
    lines[number] = ','.join(fields) + '\n'
(target / (net + '.current.csv')).write_text(''.join(lines))
print('%s: %d %s %s resistors from (%s, %s) set to %.1f mA' % (fault, len(chosen), net, fields[0], fields[1], fields[2],
                                                               1000 * float(current)))
