#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from liberty import Table, read_liberty, templates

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


def main():
    parser = argparse.ArgumentParser(description='boundary arcs of the timing models against the routed design')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--models', required=True, help='folder of DESIGN_CORNER.lib')
    parser.add_argument('--routed', required=True, help='folder of routed_CORNER.tsv')
    parser.add_argument('--design', required=True)
    parser.add_argument('--load', type=float, required=True, help='external load on each output, pF')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference, ns')
    parser.add_argument('--insertion', nargs='+', required=True, help='clocks whose insertion delay is compared')
    args = parser.parse_args()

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


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f'FAIL timing models: {error}')
        sys.exit(1)
