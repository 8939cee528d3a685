#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

from liberty import numbers, read_liberty, templates

SLEWS = ('related_pin_transition', 'constrained_pin_transition', 'input_net_transition')
LOAD = 'total_output_net_capacitance'
ARC_TYPES = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling', 'rising_edge', 'falling_edge')


class Failure(Exception):
    pass


def axes(group, library_templates):
    """Variable and index of each axis of a table."""
    template = library_templates.get(group.arguments[0]) if group.arguments else None
    found = []
    for axis in (1, 2, 3):
        variable = template.attributes.get(f'variable_{axis}') if template else None
        index = group.attributes.get(f'index_{axis}') or (template.attributes.get(f'index_{axis}') if template else None)
        if variable and index:
            found.append((variable, numbers(index)))
    return found


def ranges(library):
    """The slew range that every table holds, and the range of load outside each output that its tables hold."""
    cells = library.find('cell')
    if len(cells) != 1:
        raise Failure(f'{len(cells)} cells in the library')
    library_templates = templates(library)
    slew_low, slew_high = [], []
    loads = {}
    for pin in cells[0].walk('pin'):
        own = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            if timing.attributes.get('timing_type') not in ARC_TYPES:
                continue
            for table in timing.children:
                for variable, index in axes(table, library_templates):
                    if variable in SLEWS:
                        slew_low.append(index[0])
                        slew_high.append(index[-1])
                    elif variable == LOAD:
                        low, high = loads.get(pin.arguments[0], (0.0, math.inf))
                        loads[pin.arguments[0]] = (max(low, index[0] - own), min(high, index[-1] - own))
    if not slew_high or not loads:
        raise Failure('no slew or load axis in the setup, hold and clock-to-output tables')
    return (max(slew_low), min(slew_high)), loads


def floor(value, places=4):
    return math.floor(value * 10 ** places + 1e-9) / 10 ** places


def ceil(value, places=4):
    return math.ceil(value * 10 ** places - 1e-9) / 10 ** places


def spread(first, last):
    """The first and last value that the tables hold, and the middle of the two."""
    values = [ceil(first), floor((first + last) / 2), floor(last)]
    if not values[0] < values[1] < values[2]:
        raise Failure(f'the tables span too little: {values}')
    return values


def choose(library):
    """Three slews, and three loads of each output.

    Point (i, j) puts slew i on the clock pins, slew j on the other inputs and load j outside
    every output, so that nine points give every pair of clock and data slew to the setup and
    hold tables, and every pair of clock slew and load to the clock-to-output tables."""
    (slew_first, slew_last), ranges_by_port = ranges(library)
    slews = spread(slew_first, slew_last)
    loads = {}
    for port, (first, last) in sorted(ranges_by_port.items()):
        try:
            loads[port] = spread(first, last)
        except Failure as error:
            raise Failure(f'{port}: {error}')
    points = [(clock, slews[step], step) for clock in slews for step in range(3)]
    return points, loads


def points_of(path):
    libraries = read_liberty(path).find('library')
    if len(libraries) != 1:
        raise Failure(f'{path}: {len(libraries)} library groups')
    return choose(libraries[0])


def main():
    parser = argparse.ArgumentParser(description='slews and loads at which a timing model is compared with sign-off')
    parser.add_argument('model')
    parser.add_argument('points', help='slews of each point and its step of load')
    parser.add_argument('loads', help='the three loads of each output')
    arguments = parser.parse_args()
    try:
        points, loads = points_of(arguments.model)
    except (Failure, OSError, ValueError) as error:
        print(f'model points: {arguments.model}: {error}')
        return 1
    Path(arguments.points).write_text('clock_slew\tinput_slew\tload_step\n' + ''.join(
        f'{clock:.4f}\t{data:.4f}\t{step}\n' for clock, data, step in points))
    Path(arguments.loads).write_text('port\tfirst\tmiddle\tlast\n' + ''.join(
        f'{port}\t' + '\t'.join(f'{value:.4f}' for value in values) + '\n' for port, values in loads.items()))
    largest = [values[2] for values in loads.values()]
    print(f'model points: slews {", ".join(sorted({f"{point[0]:.4f}" for point in points}))} ns, {len(points)} points, '
          f'loads up to {min(largest):.4f} to {max(largest):.4f} pF on {len(loads)} outputs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
