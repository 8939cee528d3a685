import shutil
import sys
from pathlib import Path

# sign-off's VDD currents with the most loaded Metal5 strap resistor carrying 5 mA,
# more than the limit of even a 4 um strap
source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ('VDD.log', 'VSS.log', 'VSS.current.csv'):
    shutil.copy(source / name, target / name)

lines = (source / 'VDD.current.csv').read_text().splitlines(keepends=True)
hottest = max((number for number, line in enumerate(lines[1:], 1)
               if line.startswith('Metal5,') and ',Metal5,' in line),
              key=lambda number: abs(float(lines[number].rsplit(',', 1)[1])))
fields = lines[hottest].rstrip('\n').split(',')
fields[-1] = '5.000e-03'
lines[hottest] = ','.join(fields) + '\n'
(target / 'VDD.current.csv').write_text(''.join(lines))
print('raised VDD Metal5 resistor at (%s, %s) to 5 mA' % (fields[1], fields[2]))
