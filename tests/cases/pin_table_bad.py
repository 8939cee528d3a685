"""Write a copy of a pin table with one pin moved by a track and one port cell given another
master, for the pin table comparison, which must fail on both."""
import sys

source, target = sys.argv[1:3]
moved = resized = None
with open(source) as table, open(target, 'w') as out:
    for line in table:
        fields = line.rstrip('\n').split('\t')
        if moved is None and fields[0] == 'pin' and fields[1].startswith('acf_data'):
            moved = fields[1]
            fields[5] = str(int(fields[5]) + 480)
            fields[7] = str(int(fields[7]) + 480)
            line = '\t'.join(fields) + '\n'
        elif resized is None and fields[0] == 'cell' and fields[3] == "sg13g2_buf_1":
            resized = fields[1]
            fields[3] = "sg13g2_buf_2"
            line = '\t'.join(fields) + '\n'
        out.write(line)
if moved is None or resized is None:
    sys.exit('no pin or cell to plant a fault on')
print(f'planted: pin {moved} moved 0.48 um, cell of {resized} on sg13g2_buf_2')
