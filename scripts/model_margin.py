#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling')
LAUNCHES = ('rising_edge', 'falling_edge')
DELAYS = ('cell_rise', 'cell_fall')
CONSTRAINTS = ('rise_constraint', 'fall_constraint')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


class Failure(Exception):
    pass


def timing_groups(lines):
    """Each timing group of the file as its pin, first and last line, related pin and type."""
    groups = []
    pin = None
    depth = 0
    start = None
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found and start is None:
            pin = found.group(1)
        if start is None and re.match(r'\s*timing\(\)\s*\{', line):
            start = number
            depth = 0
        if start is not None:
            depth += line.count('{') - line.count('}')
            if depth == 0:
                text = ''.join(lines[start:number + 1])
                related = re.search(r'related_pin : "([^"]+)"', text)
                kind = re.search(r'timing_type : (\w+);', text)
                groups.append({'pin': pin, 'start': start, 'end': number, 'related': related and related.group(1),
                               'type': kind and kind.group(1)})
                start = None
    if start is not None:
        raise Failure(f'the timing group at line {start + 1} has no end')
    return groups


def tables(lines, group, names):
    """The value lines of each named table of a group: table name, first and last line."""
    found = []
    number = group['start']
    while number <= group['end']:
        table = re.match(r'\s*(\w+)\(\w*\)\s*\{', lines[number])
        if table and table.group(1) in names:
            first = number + 1
            while not lines[first].lstrip().startswith('values('):
                first += 1
            last = first
            while not lines[last].rstrip().endswith(');'):
                last += 1
            found.append((table.group(1), first, last))
            number = last
        number += 1
    if not found:
        raise Failure(f'{group["type"]} of {group["pin"]} has none of the tables {", ".join(names)}')
    return found


def values(lines, first, last):
    text = ''.join(lines[first:last + 1])
    return [float(value) for value in NUMBER.findall(text[text.index('('):])]


def shift(lines, first, last, margin):
    for number in range(first, last + 1):
        head, _, body = lines[number].partition('values(') if number == first else ('', '', lines[number])
        body = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
            lambda value: f'{float(value.group(0)) + margin:.5f}', quoted.group(1)) + '"', body)
        lines[number] = f'{head}values({body}' if number == first else body


def add_margins(lines, check_margin, output_margin):
    """Constraints larger by the check margin, late clock-to-output later and early earlier by the output margin."""
    groups = timing_groups(lines)
    counts = {'constraint tables': 0, 'late tables': 0, 'early tables': 0, 'early groups copied': 0}
    copies = {}
    for group in groups:
        if group['type'] in CHECKS:
            for _, first, last in tables(lines, group, CONSTRAINTS):
                shift(lines, first, last, check_margin)
                counts['constraint tables'] += 1

    launches = {}
    for group in groups:
        if group['type'] in LAUNCHES:
            launches.setdefault((group['pin'], group['related'], group['type']), []).append(group)
    for (pin, related, kind), found in sorted(launches.items()):
        if len(found) > 2:
            raise Failure(f'{kind} of {pin} on {related} has {len(found)} groups, not an early and a late one')
        if len(found) == 1:
            # one group serves both sides, so it is copied and the copy becomes the early one
            group = found[0]
            copies[group['end']] = lines[group['start']:group['end'] + 1]
            counts['early groups copied'] += 1
            for _, first, last in tables(lines, group, DELAYS):
                shift(lines, first, last, output_margin)
                counts['late tables'] += 1
            continue
        first_tables, second_tables = (tables(lines, group, DELAYS) for group in found)
        if [name for name, *_ in first_tables] != [name for name, *_ in second_tables]:
            raise Failure(f'the two {kind} groups of {pin} hold different tables')
        pairs = [(values(lines, *one[1:]), values(lines, *other[1:])) for one, other in zip(first_tables, second_tables)]
        if any(len(one) != len(other) for one, other in pairs):
            raise Failure(f'the two {kind} groups of {pin} have tables of different sizes')
        if all(a <= b for one, other in pairs for a, b in zip(one, other)):
            early, late = first_tables, second_tables
        elif all(a >= b for one, other in pairs for a, b in zip(one, other)):
            early, late = second_tables, first_tables
        else:
            raise Failure(f'neither {kind} group of {pin} is the early one at every point of its tables')
        for _, first, last in early:
            shift(lines, first, last, -output_margin)
            counts['early tables'] += 1
        for _, first, last in late:
            shift(lines, first, last, output_margin)
            counts['late tables'] += 1

    for end in sorted(copies, reverse=True):
        copy = list(copies[end])
        start = 0
        group = {'pin': None, 'start': start, 'end': len(copy) - 1, 'type': 'copy'}
        for _, first, last in tables(copy, group, DELAYS):
            shift(copy, first, last, -output_margin)
            counts['early tables'] += 1
        lines[end + 1:end + 1] = copy
    return counts


def main():
    parser = argparse.ArgumentParser(description='margins on the setup, hold and clock-to-output tables of a timing model')
    parser.add_argument('model')
    parser.add_argument('output')
    parser.add_argument('--check', type=float, required=True, help='added to every setup and hold constraint, ns')
    parser.add_argument('--output-delay', type=float, required=True,
                        help='added to every late clock-to-output delay and taken from every early one, ns')
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    try:
        counts = add_margins(lines, arguments.check, arguments.output_delay)
    except (Failure, ValueError, IndexError) as error:
        print(f'model margin: {arguments.model}: {error}')
        return 1
    if not counts['constraint tables'] or not counts['late tables'] or not counts['early tables']:
        print(f'model margin: {arguments.model} has no setup, hold or clock-to-output table ({counts})')
        return 1
    note = (f'margins: setup and hold constraints {arguments.check:g} ns larger, late clock-to-output '
            f'{arguments.output_delay:g} ns later and early clock-to-output {arguments.output_delay:g} ns earlier than timed')
    library = next((number for number, line in enumerate(lines) if re.match(r'\s*library\s*\(', line)), None)
    if library is None:
        print(f'model margin: {arguments.model} has no library group')
        return 1
    if re.match(r'\s*comment\s*:', lines[library + 1]):
        del lines[library + 1]
    lines.insert(library + 1, f'  comment : "{note}";\n')
    Path(arguments.output).write_text(''.join(lines))
    print(f'model margin: {arguments.check * 1000:g} ps on the constraints, {arguments.output_delay * 1000:g} ps on '
          'clock-to-output; ' + ', '.join(f'{count} {name}' for name, count in counts.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
