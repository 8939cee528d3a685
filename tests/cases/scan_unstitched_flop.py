#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='copy a netlist with one more scan flop, in no chain')
    parser.add_argument('netlist')
    parser.add_argument('output')
    options = parser.parse_args()

    text = open(options.netlist).read()
    instance = re.search(r'^(\s*)(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);\n', text, re.M | re.S)
    if instance is None:
        print(f'no scan flop in {options.netlist}')
        return 1

    # its outputs left open, so that no net gains a second driver
    indent, cell, name, connections = instance.groups()
    connections = re.sub(r'\.(Q|Q_N)\s*\([^()]*\)\s*,?\s*', '', connections).rstrip().rstrip(',')
    copy = f'{indent}{cell} planted_unstitched_flop ({connections});\n'
    with open(options.output, 'w') as output:
        output.write(text[:instance.end()] + copy + text[instance.end():])
    print(f'planted: planted_unstitched_flop, a copy of {name} ({cell}) in no chain')
    return 0


if __name__ == '__main__':
    sys.exit(main())
