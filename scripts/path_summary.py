#!/usr/bin/env python3
"""Worst setup path of each endpoint group in two layouts, side by side.

Reads the .paths files that scripts/endpoint_groups.tcl writes and gives for each group and
layout the slack, the clock arrival at the launching and the capturing pin, the data path delay,
the library setup time,
the delay of the cells that hold repair uses (dlygate), the stages and the largest load on the
data path. A path under a delay limit alone has no capture clock (nan). Fails on a group whose
path it cannot read.
"""
import re
import sys

ROW = re.compile(r'^\s+(?:(\d+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+) ([\^v]) (\S+) \((\S+)\)')


def read(path):
    groups = {}
    group = None
    lines = []
    for line in open(path):
        if line.startswith('group: '):
            if group:
                groups[group] = summary(group, lines)
            group, lines = line[7:].strip(), []
        else:
            lines.append(line.rstrip('\n'))
    if group:
        groups[group] = summary(group, lines)
    return groups


def summary(group, lines):
    slack = None
    setup = float('nan')
    arrival_seen = False
    capture_edge = None
    clock_pins = []
    data = []
    for line in lines:
        # the capturing edge, which is the period of the layout's clock on a one-cycle path
        edge = re.match(r'^\s+([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)', line)
        if edge and arrival_seen:
            capture_edge = float(edge.group(2))
        if 'slack' in line and re.search(r'[-\d.]+\s+slack', line):
            slack = float(line.split()[0])
        if 'data arrival time' in line:
            arrival_seen = True
        if 'library setup time' in line:
            setup = -float(line.split()[0])
        match = re.match(r'^\s+(?:(\d+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+) ([\^v]) (\S+) \((\S+)\)', line)
        if not match:
            continue
        fanout, cap, delay, time, edge, pin, cell = match.groups()
        entry = (float(delay), float(time), pin, cell, float(cap) if cap else 0.0)
        if not arrival_seen:
            data.append(entry)
        elif re.search(r'/([AB]_)?CLK$', pin):
            clock_pins.append(entry)
    clock_pin = re.compile(r'/([AB]_)?CLK$')
    launch = next((index for index in reversed(range(len(data))) if clock_pin.search(data[index][2])), None)
    if slack is None or launch is None:
        sys.exit(f'{group}: no path read')
    path = data[launch + 1:]
    return {
        'slack': slack,
        'launch': data[launch][1],
        'capture': clock_pins[-1][1] - capture_edge if clock_pins and capture_edge is not None else float('nan'),
        'data': path[-1][1] - data[launch][1] if path else 0.0,
        'setup': setup,
        'delay cells': sum(entry[0] for entry in path if 'dlygate' in entry[3]),
        'stages': len(path),
        'largest load': max((entry[4] for entry in path), default=0.0),
    }


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: path_summary.py NAME_A A.paths NAME_B B.paths')
    name_a, a, name_b, b = sys.argv[1], read(sys.argv[2]), sys.argv[3], read(sys.argv[4])
    print(f'{"group":44s} {"layout":8s} {"slack":>7s} {"launch":>7s} {"capture":>7s} {"data":>6s} '
          f'{"setup":>6s} {"dlygate":>7s} {"stages":>6s} {"load pF":>7s}')
    for group in sorted(set(a) & set(b), key=lambda g: a[g]['slack']):
        for name, table in ((name_a, a), (name_b, b)):
            row = table[group]
            print(f'{group:44s} {name:8s} {row["slack"]:7.3f} {row["launch"]:7.3f} {row["capture"]:7.3f} '
                  f'{row["data"]:6.3f} {row["setup"]:6.3f} {row["delay cells"]:7.3f} {row["stages"]:6d} {row["largest load"]:7.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
