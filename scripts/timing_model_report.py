#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

from liberty import Table, read_liberty, templates
from model_points import Failure as PointFailure, choose as choose_points

# The model writer derates setup and hold as the constraints ask, but not clock-to-output
# and clock latency, so each kind is held to the routed figure that is timed the same way.
ROUTED_DERATE = {'setup': 'ocv', 'hold': 'ocv', 'output_max': 'nominal', 'output_min': 'nominal',
                 'insertion_max': 'nominal', 'insertion_min': 'nominal'}
MODEL_TYPES = {'setup': ('setup_rising',), 'hold': ('hold_rising',), 'output_max': ('rising_edge',),
               'output_min': ('rising_edge',), 'insertion_max': ('max_clock_tree_path',),
               'insertion_min': ('min_clock_tree_path',)}
TABLES = {'setup': ('rise_constraint', 'fall_constraint'), 'hold': ('rise_constraint', 'fall_constraint'),
          'output_max': ('cell_rise', 'cell_fall'), 'output_min': ('cell_rise', 'cell_fall'),
          'insertion_max': ('cell_rise',), 'insertion_min': ('cell_rise',)}


ARC_TYPES = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling', 'rising_edge', 'falling_edge')
TREE_TYPES = ('max_clock_tree_path', 'min_clock_tree_path')
SIGNOFF_COLUMNS = ['type', 'side', 'port', 'clock', 'clock_slew', 'input_slew', 'load', 'value', 'span', 'excepted', 'through']


class Failure(Exception):
    pass


def read_routed(path):
    routed = {}
    with open(path) as text:
        reader = csv.DictReader(text, delimiter='\t')
        if reader.fieldnames != ['kind', 'derate', 'name', 'value', 'clock', 'through']:
            raise Failure(f'{path}: columns {reader.fieldnames}')
        for row in reader:
            routed.setdefault((row['kind'], row['derate']), {}).setdefault(row['name'], []).append(
                (float(row['value']), row['clock'], row['through']))
    return routed


def model_value(cell, library_templates, kind, port, clock, load):
    """The worst of the rise and fall tables of the port's arcs, at zero transition and the given external load."""
    pins = {pin.arguments[0]: pin for pin in cell.walk('pin')}
    pin = pins.get(port)
    if pin is None:
        raise Failure(f'the model has no pin {port}')
    late = kind in ('setup', 'hold', 'output_max', 'insertion_max')
    point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0, 'input_net_transition': 0.0,
             'total_output_net_capacitance': float(pin.attributes.get('capacitance', 0.0)) + load}
    values = []
    for timing in pin.find('timing'):
        if timing.attributes.get('timing_type') not in MODEL_TYPES[kind]:
            continue
        if kind.startswith('insertion') or timing.attributes.get('related_pin') == clock:
            for table in TABLES[kind]:
                for group in timing.find(table):
                    values.append(Table(group, library_templates).at(point))
    if not values:
        raise Failure(f'the model has no {"/".join(MODEL_TYPES[kind])} arc on {port}')
    # early and late arcs stand in separate groups, so the extreme one is the model's figure
    return max(values) if late else min(values)


def interface(port):
    return port.split('_')[0]


def choose(routed, cell, library_templates, load):
    compared = []
    for kind in ('setup', 'hold', 'output_max', 'output_min'):
        for port, entries in sorted(routed.get((kind, ROUTED_DERATE[kind]), {}).items()):
            value, clock, through = entries[0]
            model = model_value(cell, library_templates, kind, port, clock, load)
            compared.append((kind, port, model, value, through))
    for kind in ('insertion_max', 'insertion_min'):
        for clock, entries in sorted(routed.get((kind, 'nominal'), {}).items()):
            value, _, through = entries[0]
            compared.append((kind, clock, model_value(cell, library_templates, kind, clock, clock, load), value, through))
    if not any(kind == 'setup' for kind, *_ in compared) or not any(kind == 'output_max' for kind, *_ in compared):
        raise Failure('no input or output arc was timed')
    shown = {}
    for entry in compared:
        kind, port, model = entry[:3]
        key = (kind, port if kind.startswith('insertion') else interface(port))
        if key not in shown:
            shown[key] = entry
        elif kind.endswith('_min') and model < shown[key][2] or not kind.endswith('_min') and model > shown[key][2]:
            shown[key] = entry
    return compared, sorted(shown.values(), key=lambda entry: (list(ROUTED_DERATE).index(entry[0]), entry[1]))


def read_signoff(path):
    """Sign-off's figure of each arc at each point, by type, side, port, clock and point, and the files that gave them."""
    sources = {}
    signoff = {}
    with open(path) as text:
        lines = [line for line in text]
    while lines and lines[0].startswith('# '):
        key, _, value = lines.pop(0)[2:].strip().partition(' ')
        sources[key] = value
    reader = csv.DictReader(lines, delimiter='\t')
    if reader.fieldnames != SIGNOFF_COLUMNS:
        raise Failure(f'{path}: columns {reader.fieldnames}')
    for row in reader:
        point = tuple(round(float(row[column]), 4) for column in ('clock_slew', 'input_slew', 'load'))
        key = (row['type'], row['side'], row['port'], row['clock'], point)
        signoff[key] = (float(row['value']), float(row['span']), row['excepted'] == '1', row['through'])
    for key in ('layout', 'parasitics'):
        if key not in sources:
            raise Failure(f'{path}: no {key} line')
    return sources, signoff


def model_tables(cell, library_templates, clocks):
    """The tables of every setup, hold and clock-to-output arc of the model, and of the insertion delay of the given clocks."""
    arcs = {}
    for pin in cell.walk('pin'):
        port = pin.arguments[0]
        own = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            if kind in ARC_TYPES:
                clock = timing.attributes.get('related_pin')
                tables = ('cell_rise', 'cell_fall') if kind.endswith('_edge') else ('rise_constraint', 'fall_constraint')
                sides = ('max', 'min') if kind.endswith('_edge') else ('max',) if kind.startswith('setup') else ('min',)
            elif kind in TREE_TYPES and port in clocks and timing.attributes.get('timing_sense') != 'negative_unate':
                clock = port
                tables = ('cell_rise',)
                sides = (kind[:3],)
            else:
                continue
            found = [Table(group, library_templates) for table in tables for group in timing.find(table)]
            if not found:
                raise Failure(f'the {kind} arc of {port} has no table')
            for side in sides:
                arcs.setdefault((kind, side, port, clock), (own, []))[1].extend(found)
    return arcs


def model_at(key, own, tables, point):
    """The model's figure of one arc at a point of clock slew, input slew and load outside the pin.

    Early and late arcs stand in separate groups. Setup and hold take the largest
    constraint, and clock-to-output and latency the extreme of their side."""
    clock_slew, input_slew, load = point
    at = {'related_pin_transition': clock_slew, 'constrained_pin_transition': input_slew,
          'input_net_transition': clock_slew, 'total_output_net_capacitance': own + load}
    values = [table.at(at) for table in tables]
    return min(values) if key[1] == 'min' and not key[0].startswith('hold') else max(values)


def expected_points(key, points, loads):
    """The points at which sign-off times an arc: the load of its port on clock-to-output, none elsewhere."""
    kind, _, port, _ = key
    found = []
    for clock_slew, input_slew, step in points:
        load = loads[port][step] if kind.endswith('_edge') and port in loads else 0.0
        found.append((round(clock_slew, 4), round(input_slew, 4), round(load, 4)))
    return found


def point_names(points):
    """A short name of each point, by its clock and input slews."""
    return {(round(clock, 4), round(data, 4)): f'P{number}' for number, (clock, data, _) in enumerate(points, 1)}


def point_legend(points):
    steps = ('no load', 'middle load', 'largest load')
    return [f'P{number}: clock slew {clock:.4f} ns, input slew {data:.4f} ns, {steps[step]}'
            for number, (clock, data, step) in enumerate(points, 1)]


def optimism(kind, side, model, signoff):
    """By how much the chip's check on the model passes where it would fail on the block, in ns.

    The early clock-to-output serves the chip's hold check, so it is optimistic where it is later
    than sign-off's. Every other arc is optimistic where it is smaller."""
    if kind.endswith('_edge') and side == 'min':
        return model - signoff
    return signoff - model


def optimistic(kind, side, model, signoff):
    return optimism(kind, side, model, signoff) > 0


def groups(compared):
    """Compared arcs by type and side, in the order of ARC_TYPES."""
    grouped = {}
    for entry in compared:
        grouped.setdefault(entry[:2], []).append(entry)
    return sorted(grouped.items(), key=lambda item: (ARC_TYPES.index(item[0][0]), item[0][1]))


def by_point(compared, names):
    """Compared arcs by point name, in the order of the points."""
    grouped = {}
    for entry in compared:
        grouped.setdefault(names[entry[9][:2]], []).append(entry)
    return sorted(grouped.items(), key=lambda item: int(item[0][1:]))


def compare_signoff(model_path, signoff_path, clocks, tolerance, derate):
    """Every arc of the model at every point beside sign-off's figure, with the difference that each is allowed.

    The points come from the model's own tables. Compared entries are type, side, port, clock,
    model, sign-off, allowance, excepted, path and point; missing and extra name an arc and a point."""
    root = read_liberty(model_path)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise Failure(f'{model_path}: {len(libraries)} library groups')
    cells = libraries[0].find('cell')
    if len(cells) != 1:
        raise Failure(f'{model_path}: {len(cells)} cells')
    try:
        points, loads = choose_points(libraries[0])
    except PointFailure as error:
        raise Failure(f'{model_path}: {error}')
    arcs = model_tables(cells[0], templates(libraries[0]), clocks)
    sources, signoff = read_signoff(signoff_path)
    compared = []
    latency = []
    missing = []
    for key, (own, tables) in sorted(arcs.items()):
        for point in expected_points(key, points, loads):
            if (*key, point) not in signoff:
                missing.append((*key, point))
                continue
            value, span, excepted, through = signoff[(*key, point)]
            entry = (*key, model_at(key, own, tables, point), value, tolerance + derate * span, excepted, through, point)
            (latency if key[0] in TREE_TYPES else compared).append(entry)
    wanted = {(*key, point) for key in arcs for point in expected_points(key, points, loads)}
    held = {key for key in signoff if key[0] in ARC_TYPES or key[2] in clocks}
    extra = sorted(held - wanted)
    return sources, compared, latency, missing, extra, points


def compare(model_path, routed_path, load, insertion_clocks):
    """Every arc of the model beside the routed figure, and the few that bind on each interface."""
    root = read_liberty(model_path)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise Failure(f'{model_path}: {len(libraries)} library groups')
    cells = libraries[0].find('cell')
    if len(cells) != 1:
        raise Failure(f'{model_path}: {len(cells)} cells')
    routed = read_routed(routed_path)
    for kind in ('insertion_max', 'insertion_min'):
        entries = routed.get((kind, 'nominal'), {})
        missing = [clock for clock in insertion_clocks if clock not in entries]
        if missing:
            raise Failure(f'{routed_path}: no {kind} of {", ".join(missing)}')
        routed[(kind, 'nominal')] = {clock: entries[clock] for clock in insertion_clocks}
    compared, shown = choose(routed, cells[0], templates(libraries[0]), load)
    return routed, compared, shown


def report_routed(args):
    failures = []
    arcs = 0
    for corner in args.corners:
        model_path = Path(args.models) / f'{args.design}_{corner}.lib'
        routed_path = Path(args.routed) / f'routed_{corner}.tsv'
        routed, compared, shown = compare(model_path, routed_path, args.load, args.insertion)

        print(f'corner {corner}: {model_path.name} against the routed design with the same parasitics')
        print(f'  {"arc":<14} {"port":<18} {"model":>8} {"routed":>8} {"diff":>7} {"with OCV":>9}  path through')
        for kind, port, model, value, through in shown:
            with_ocv = routed.get((kind, 'ocv'), {}).get(port)
            ocv = f'{with_ocv[0][0]:9.3f}' if with_ocv and ROUTED_DERATE[kind] != 'ocv' else f'{"":9}'
            print(f'  {kind:<14} {port:<18} {model:8.3f} {value:8.3f} {model - value:+7.3f} {ocv}  {through}')
        worst = max(compared, key=lambda entry: abs(entry[2] - entry[3]))
        print(f'  all {len(compared)} arcs: largest difference {worst[2] - worst[3]:+.4f} ns ({worst[0]} {worst[1]})')
        for kind, port, model, value, through in compared:
            if abs(model - value) > args.tolerance:
                failures.append(f'{corner} {kind} {port}: model {model:.4f} ns, routed {value:.4f} ns')
        flops = routed.get(('flop_mean', 'nominal'), {})
        leads = [entry[0] for entry in routed.get(('sram_lead', 'nominal'), {}).get('clk', [])]
        for clock, entries in sorted(flops.items()):
            line = f'  {clock}: mean register clock latency {entries[0][0]:.3f} ns without derates ({entries[0][2]})'
            if clock == 'clk' and leads:
                line += f', SRAM clock pins {min(leads):.3f} to {max(leads):.3f} ns ahead of it'
            print(line)
        arcs += len(compared)

    print('setup and hold are held to the routed figures with the 5% derates, clock-to-output and clock latency to those '
          f'without; zero transition at the inputs, {args.load} pF outside each output')
    if failures:
        for failure in failures[:20]:
            print('  ' + failure)
        print(f'FAIL timing models: {len(failures)} of {arcs} arcs differ from the routed design by more than {args.tolerance} ns')
        return 1
    print(f'PASS timing models: all {arcs} arcs at {len(args.corners)} corners within {args.tolerance} ns of the routed design')
    return 0




def ports(names):
    """Port names with the bits of a bus joined, as in scan_out[7:0]."""
    buses = {}
    for name in names:
        found = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            buses[name] = []
    joined = []
    for name, bits in sorted(buses.items()):
        bits.sort()
        if not bits:
            joined.append(name)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            joined.append(f'{name}[{bits[-1]}:{bits[0]}]' if len(bits) > 1 else f'{name}[{bits[0]}]')
        else:
            joined += [f'{name}[{bit}]' for bit in bits]
    return ', '.join(joined)


def report_signoff(args):
    failures = []
    arcs = 0
    for corner in args.corners:
        model_path = Path(args.models) / f'{args.design}_{corner}.lib'
        signoff_path = Path(args.signoff) / f'signoff_{corner}.tsv'
        sources, compared, latency, missing, extra, points = compare_signoff(model_path, signoff_path, args.insertion,
                                                                              args.tolerance, args.derate)
        if not compared:
            raise Failure(f'{signoff_path}: no arc of the model was timed')
        names = point_names(points)
        print(f'corner {corner}: {model_path.name} against sign-off\'s timer on {sources["layout"]} and {sources["parasitics"]}')
        comment = read_liberty(model_path).find('library')[0].attributes.get('comment')
        print(f'  {comment or "the model states no margins"}')
        for line in point_legend(points):
            print(f'  {line}')
        print(f'  {"arc":<20} {"side":<4} {"arcs":>5} {"smallest":>9} {"median":>8} {"largest":>8} {"optimistic":>11} '
              f'{"worst optimism":>15}  on')
        for (kind, side), entries in groups(compared):
            differences = sorted(entry[4] - entry[5] for entry in entries)
            ahead = [entry for entry in entries if optimistic(*entry[:2], *entry[4:6])]
            worst = max(entries, key=lambda entry: optimism(*entry[:2], *entry[4:6]))
            print(f'  {kind:<20} {side:<4} {len(entries):5d} {differences[0]:+9.4f} {statistics.median(differences):+8.4f} '
                  f'{differences[-1]:+8.4f} {len(ahead):11d} {optimism(*worst[:2], *worst[4:6]):+15.4f}  {worst[2]} '
                  f'at {names[worst[9][:2]]}')
        kinds = [key for key, _ in groups(compared)]
        print(f'  worst optimism by point, ps: {"point":<5} ' + ' '.join(f'{kind + " " + side:>17}' for kind, side in kinds))
        for name, entries in by_point(compared, names):
            worst = {}
            for entry in entries:
                worst[entry[:2]] = max(worst.get(entry[:2], -1e9), optimism(*entry[:2], *entry[4:6]))
            print(f'  {"":<29}{name:<5} ' + ' '.join(f'{worst[key] * 1000:+17.1f}' if key in worst else f'{"none":>17}'
                                                    for key in kinds))
        checked = [entry for entry in compared if not entry[7]]
        ahead = [entry for entry in checked if optimistic(*entry[:2], *entry[4:6])]
        shown = [('largest difference', max(compared, key=lambda entry: abs(entry[4] - entry[5]))),
                 ('largest on ports without exceptions', max(checked, key=lambda entry: abs(entry[4] - entry[5]))),
                 ('nearest its allowance', max(compared, key=lambda entry: abs(entry[4] - entry[5]) / entry[6]))]
        if ahead:
            shown.append(('most optimistic on ports without exceptions', max(ahead, key=lambda entry: abs(entry[4] - entry[5]))))
        for label, entry in shown:
            kind, side, port, clock, model, value, allowed, _, through, point = entry
            print(f'  {label}: {model - value:+.4f} ns, {kind} {side} {port} on {clock} at {names[point[:2]]}, '
                  f'model {model:.4f}, sign-off {value:.4f}, allowed {allowed:.4f} ns ({through})')
        sizes = sorted(abs(entry[4] - entry[5]) for entry in compared)
        steps = ', '.join(f'{sum(size <= limit for size in sizes)} within {limit * 1000:g} ps' for limit in (0.01, 0.02, 0.05, 0.1))
        shares = ', '.join(f'{sizes[min(len(sizes) - 1, int(share * len(sizes)))] * 1000:.1f}' for share in (0.5, 0.9, 0.99))
        print(f'  all {len(compared)} arcs at {len(points)} points: {steps}; 50th, 90th and 99th percentile {shares} ps')
        for kind, side, port, clock, model, value, allowed, _, through, point in latency:
            if point[:2] in names and names[point[:2]] in ('P1', 'P4', 'P7'):
                print(f'  {port} latency at {names[point[:2]]}, {"latest" if side == "max" else "earliest"} of {through}: '
                      f'model {model:.4f}, sign-off {value:.4f}, difference {model - value:+.4f} ns'
                      + (f' ({abs(model - value) / value:.1%})' if value else ''))
        if latency:
            print('  the latency is shown and not held: it guides the chip\'s clock tree, and the chip\'s checks take it '
                  'from the arcs above')
        excepted = sorted({entry[2] for entry in compared if entry[7]})
        if excepted:
            print(f'  {sum(entry[7] for entry in compared)} arcs on {ports(excepted)} are timed without the constraints\' '
                  'exceptions on these ports, which bound or cut them in sign-off')
        for kind, side, port, clock, model, value, allowed, _, _, point in compared:
            if abs(model - value) > allowed:
                failures.append(f'{corner} {kind} {side} {port} at {names[point[:2]]}: model {model:.4f} ns, '
                                f'sign-off {value:.4f} ns, allowed {allowed:.4f} ns')
            if optimism(kind, side, model, value) > args.optimism:
                failures.append(f'{corner} {kind} {side} {port} at {names[point[:2]]}: model {model:.4f} ns, '
                                f'sign-off {value:.4f} ns, {optimism(kind, side, model, value) * 1000:.1f} ps optimistic')
        failures += [f'{corner} {kind} {side} {port} on {clock} at {point}: no figure in sign-off\'s timing'
                     for kind, side, port, clock, point in missing]
        failures += [f'{corner} {kind} {side} {port} on {clock} at {point}: timed by sign-off, not in the model'
                     for kind, side, port, clock, point in extra]
        arcs += len(compared) + len(missing)

    print(f'setup and hold with the derates, clock-to-output and latency without; each arc is allowed {args.tolerance} ns '
          f'for the tables and {args.derate:.0%} of its data and clock delays, by which sign-off\'s own derates move it, '
          f'and at most {args.optimism * 1000:g} ps of optimism, at every point')
    if failures:
        for failure in failures[:20]:
            print('  ' + failure)
        print(f'FAIL timing models against sign-off: {len(failures)} faults in {arcs} arcs and points, outside their '
              'allowance or optimistic')
        return 1
    print(f'PASS timing models against sign-off: all {arcs} arcs and points at {len(args.corners)} corners within their '
          f'allowance and at most {args.optimism * 1000:g} ps optimistic')
    return 0


def main():
    parser = argparse.ArgumentParser(description='boundary arcs of the timing models against the routed design and sign-off')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--models', required=True, help='folder of DESIGN_CORNER.lib')
    parser.add_argument('--routed', required=True, help='folder of routed_CORNER.tsv')
    parser.add_argument('--signoff', required=True, help='folder of signoff_CORNER.tsv')
    parser.add_argument('--design', required=True)
    parser.add_argument('--load', type=float, required=True, help='external load on each output, pF')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference from the routed design, ns')
    parser.add_argument('--derate', type=float, required=True, help='on-chip variation of sign-off, as a share of each delay')
    parser.add_argument('--optimism', type=float, required=True, help='largest optimism of an arc against sign-off, ns')
    parser.add_argument('--insertion', nargs='+', required=True, help='clocks whose insertion delay is compared')
    args = parser.parse_args()

    status = 0
    for title, part in (('timing models', report_routed), ('timing models against sign-off', report_signoff)):
        try:
            status |= part(args)
        except Exception as error:
            print(f'FAIL {title}: {type(error).__name__}: {error}')
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
