#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy

from liberty import Table, read_liberty, templates

SPARE_KINDS = ['sg13g2_inv_2', 'sg13g2_nand2_2', 'sg13g2_nor2_2', 'sg13g2_a21oi_1', 'sg13g2_o21ai_1',
               'sg13g2_mux2_1', 'sg13g2_xor2_1', 'sg13g2_buf_4']
LAYERS = ['Metal2', 'Metal3']
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')

# A ramp through an RC wire reaches its 10% to 90% points ln(9) Elmore delays apart.
SLEW_FACTOR = math.log(9)


class Failure(Exception):
    pass


# rc settings of the flow

def read_rc(path, platform):
    text = Path(path).read_text()
    sourced = re.findall(r'^\s*source\s+(\S+)', text, re.M)
    for name in sourced:
        text += Path(name.replace('$platform_dir', platform)).read_text()
    layers = {}
    wires = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ('set_layer_rc', 'set_wire_rc'):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == 'set_layer_rc' and '-layer' in options:
            layers[options['-layer']] = (float(options['-resistance']) * 1e3, float(options['-capacitance']) * 1e3)
        elif words[0] == 'set_wire_rc':
            kind = next(word for word in words if word in ('-signal', '-clock'))
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind[1:]] = (float(options['-resistance']) * 1e3, float(options['-capacitance']) * 1e3)
    for layer in LAYERS:
        if layer not in layers:
            raise Failure(f'{path}: no set_layer_rc for {layer}')
    if 'signal' not in wires:
        raise Failure(f'{path}: no set_wire_rc -signal')
    return layers, wires


# routed lengths and extracted parasitics

def routed_lengths(path):
    lengths = {}
    vias = {}
    name = None
    inside = False
    for line in open(path):
        text = line.strip()
        if text.startswith('NETS '):
            inside = True
            continue
        if text.startswith('END NETS'):
            break
        if not inside:
            continue
        if text.startswith('- '):
            name = text.split()[1].replace('\\', '')
            lengths[name] = {}
            vias[name] = 0
            continue
        match = re.match(r'(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)', text)
        if not match:
            continue
        layer, rest = match.groups()
        rest = re.sub(r'RECT \([^)]*\)', '', rest)
        x = y = None
        length = 0
        for text_x, text_y in POINT.findall(rest):
            next_x = x if text_x == '*' else int(text_x)
            next_y = y if text_y == '*' else int(text_y)
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
        lengths[name][layer] = lengths[name].get(layer, 0.0) + length
        tail = POINT.sub('', rest).replace(';', '').split()
        if tail and re.match(r'(Via|TopVia)\d', tail[0]):
            vias[name] += 1
    if not lengths:
        raise Failure(f'{path}: no routed nets')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', open(path).read(20000))
    if not units:
        raise Failure(f'{path}: no distance units')
    scale = float(units.group(1))
    return {name: {layer: value / scale for layer, value in layers.items()} for name, layers in lengths.items()}, vias


def extracted_nets(path):
    names = {}
    capacitance = {}
    resistance = {}
    unit = None
    net = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == '*C_UNIT':
            unit = float(words[1]) * {'PF': 1e3, 'FF': 1.0}[words[2]]
        elif words[0] == '*R_UNIT' and (words[1], words[2]) != ('1', 'OHM'):
            raise Failure(f'{path}: resistance unit {words[1]} {words[2]}')
        elif words[0] == '*D_NET':
            if unit is None:
                raise Failure(f'{path}: no capacitance unit before the nets')
            net = names.get(words[1], words[1])
            capacitance[net] = float(words[2]) * unit
            resistance[net] = 0.0
            section = None
        elif words[0] in ('*CONN', '*CAP', '*END'):
            section = None
        elif words[0] == '*RES':
            section = 'resistance'
        elif section == 'resistance':
            resistance[net] += float(words[3])
        elif net is None and len(words) == 2 and re.fullmatch(r'\*\d+', words[0]):
            names[words[0]] = words[1].replace('\\', '')
    if not capacitance:
        raise Failure(f'{path}: no nets')
    return capacitance, resistance, unit


def fit_extraction(def_path, spef_path, least_length):
    """Per-um figures of Metal2 and Metal3 and per via, fitted over the nets routed on those layers alone."""
    lengths, vias = routed_lengths(def_path)
    capacitance, resistance, unit = extracted_nets(spef_path)
    rows = []
    for name, layers in lengths.items():
        if name not in capacitance:
            continue
        routed = sum(layers.get(layer, 0.0) for layer in LAYERS)
        others = sum(value for layer, value in layers.items() if layer not in LAYERS + ['Metal1'])
        if others > 0 or routed < least_length or layers.get('Metal1', 0.0) > 0.02 * routed:
            continue
        rows.append([layers.get('Metal2', 0.0), layers.get('Metal3', 0.0), vias[name],
                     capacitance[name], resistance[name]])
    if len(rows) < 50:
        raise Failure(f'only {len(rows)} nets of {least_length} um or more on {" and ".join(LAYERS)} alone')
    table = numpy.array(rows)
    columns = table[:, :3]
    capacitances = numpy.linalg.lstsq(columns, table[:, 3], rcond=None)[0]
    resistances = numpy.linalg.lstsq(columns, table[:, 4], rcond=None)[0]
    figures = {layer: (resistances[index], capacitances[index]) for index, layer in enumerate(LAYERS)}
    return figures, (resistances[2], capacitances[2]), len(rows), unit


# cells from the liberty

class Cell:
    def __init__(self, library, name):
        cells = {group.arguments[0]: group for group in library.find('cell')}
        if name not in cells:
            raise Failure(f'no cell {name} in the liberty')
        self.name = name
        self.library_templates = templates(library)
        pins = {pin.arguments[0]: pin for pin in cells[name].find('pin')}
        self.inputs = {pin_name: float(pin.attributes['capacitance']) * 1e3
                       for pin_name, pin in pins.items() if pin.attributes.get('direction') == 'input'}
        outputs = [pin for pin in pins.values() if pin.attributes.get('direction') == 'output']
        if len(outputs) != 1:
            raise Failure(f'{name} has {len(outputs)} outputs')
        self.arcs = {}
        for timing in outputs[0].find('timing'):
            if timing.attributes.get('timing_type', 'combinational') != 'combinational':
                continue
            tables = {kind: Table(timing.find(kind)[0], self.library_templates)
                      for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition')
                      if timing.find(kind)}
            if len(tables) != 4:
                raise Failure(f'{name}: arc from {timing.attributes.get("related_pin")} lacks tables')
            self.arcs[timing.attributes['related_pin']] = tables
        if not self.arcs:
            raise Failure(f'{name} has no combinational arc')

    def input_capacitance(self):
        return max(self.inputs.values())

    def timing(self, slew, load):
        """Worst delay and output slew over every arc, rising and falling, in ns, at a slew in ns and a load in fF."""
        point = {'input_net_transition': slew, 'total_output_net_capacitance': load / 1e3}
        delay = max(max(arc['cell_rise'].at(point), arc['cell_fall'].at(point)) for arc in self.arcs.values())
        transition = max(max(arc['rise_transition'].at(point), arc['fall_transition'].at(point))
                         for arc in self.arcs.values())
        return delay, transition


# added delay of one spare

def wire(resistance, capacitance, via_resistance, vias, length, load):
    """Elmore delay in ns of a wire with its vias at the driving end, and its capacitance in fF."""
    wire_capacitance = capacitance * length
    distributed = resistance * length * (wire_capacitance / 2 + load)
    lumped = via_resistance * vias * (wire_capacitance + load)
    return (distributed + lumped) * 1e-6, wire_capacitance


def ramp(slew, elmore):
    return math.hypot(slew, SLEW_FACTOR * elmore)


def added_delay(spare, driver, receiver, rc, via_resistance, vias, length, slew, load):
    resistance, capacitance = rc
    spare_input = spare.input_capacitance()
    receiver_input = receiver.input_capacitance()

    before_delay, before_slew = driver.timing(slew, load)
    out_elmore, out_capacitance = wire(resistance, capacitance, via_resistance, vias, length, spare_input)
    after_delay, after_slew = driver.timing(slew, load + out_capacitance + spare_input)
    spare_slew = ramp(after_slew, out_elmore)

    back_elmore, back_capacitance = wire(resistance, capacitance, via_resistance, vias, length, receiver_input)
    spare_delay, spare_transition = spare.timing(spare_slew, back_capacitance + receiver_input)
    receiver_slew = ramp(spare_transition, back_elmore)

    receiver_before = receiver.timing(before_slew, load)[0]
    receiver_after = receiver.timing(receiver_slew, load)[0]
    return {'driver': after_delay - before_delay, 'wire out': out_elmore, 'spare': spare_delay,
            'wire back': back_elmore, 'receiver': receiver_after - receiver_before}


# setup endpoints by unit

def endpoint_group(pin, port):
    if port:
        return 'output ports'
    instance = pin.rsplit('/', 1)[0]
    unit = instance.split('.', 1)[0]
    if instance.endswith('.u_macro'):
        return f'{unit} macro pins'
    return unit


def endpoint_groups(path, limit):
    groups = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack' or fields[1] != 'max' or fields[2] not in ('setup', 'output setup'):
            continue
        if len(fields) < 6:
            raise Failure(f'{path}: short slack line {line.strip()}')
        slack = float(fields[4])
        group = groups.setdefault(endpoint_group(fields[5], fields[3] == '1'), [0, math.inf, 0])
        group[0] += 1
        group[1] = min(group[1], slack)
        group[2] += slack < limit
    if not groups:
        raise Failure(f'{path}: no setup slack')
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--rc', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--slack', required=True)
    parser.add_argument('--distance', type=float, default=250.0)
    parser.add_argument('--steps', type=int, default=5)
    parser.add_argument('--driver', default='sg13g2_nand2_1')
    parser.add_argument('--receiver', default='sg13g2_nand2_1')
    parser.add_argument('--slew', type=float, default=0.1)
    parser.add_argument('--load', type=float, default=10.0)
    parser.add_argument('--vias', type=int, default=4)
    parser.add_argument('--derate', type=float, default=1.05)
    parser.add_argument('--least-length', type=float, default=100.0)
    arguments = parser.parse_args()

    layers, wires = read_rc(arguments.rc, arguments.platform)
    extracted, via, nets, unit = fit_extraction(arguments.def_path, arguments.spef, arguments.least_length)
    print(f'wire figures, slow corner (extraction on {nets} nets of Metal2 and Metal3, capacitance unit {unit / 1e3:g} pF)')
    print(f'{"layer":10} {"flow ohm/um":>12} {"flow fF/um":>11} {"extracted ohm/um":>17} {"extracted fF/um":>16}')
    for layer in LAYERS:
        print(f'{layer:10} {layers[layer][0]:12.3f} {layers[layer][1]:11.3f} '
              f'{extracted[layer][0]:17.3f} {extracted[layer][1]:16.3f}')
    print(f'{"signal":10} {wires["signal"][0]:12.3f} {wires["signal"][1]:11.3f} {"":>17} {"":>16}')
    print(f'{"per via":10} {"":>12} {"":>11} {via[0]:17.1f} {via[1]:16.3f}')


    # the worse of the two layers, each way
    rc_extracted = (max(extracted[layer][0] for layer in LAYERS), max(extracted[layer][1] for layer in LAYERS))
    rc_flow = (max(layers[layer][0] for layer in LAYERS), max(layers[layer][1] for layer in LAYERS))
    via_resistance = via[0]

    libraries = read_liberty(arguments.liberty).find('library')
    if len(libraries) != 1:
        raise Failure(f'{arguments.liberty}: {len(libraries)} library groups')
    library = libraries[0]
    driver = Cell(library, arguments.driver)
    receiver = Cell(library, arguments.receiver)
    spares = [Cell(library, name) for name in SPARE_KINDS]

    print()
    print(f'added delay at {arguments.distance:g} um each way, ns, slow corner, driver and receiver '
          f'{arguments.driver}, {arguments.slew:g} ns slew, {arguments.load:g} fF load, {arguments.vias} vias a wire, '
          f'derate {arguments.derate:g}')
    terms = ['driver', 'wire out', 'spare', 'wire back', 'receiver']
    print(f'{"spare":16} {"pin fF":>7} ' + ' '.join(f'{term:>9}' for term in terms) + f' {"total":>7} {"flow rc":>8}')
    totals = {}
    for spare in spares:
        parts = added_delay(spare, driver, receiver, rc_extracted, via_resistance, arguments.vias,
                            arguments.distance, arguments.slew, arguments.load)
        flow = added_delay(spare, driver, receiver, rc_flow, via_resistance, arguments.vias,
                           arguments.distance, arguments.slew, arguments.load)
        total = arguments.derate * sum(parts.values())
        totals[spare.name] = total
        print(f'{spare.name:16} {spare.input_capacitance():7.2f} ' + ' '.join(f'{parts[term]:9.3f}' for term in terms)
              + f' {total:7.3f} {arguments.derate * sum(flow.values()):8.3f}')

    print()
    distances = [arguments.distance * step / arguments.steps for step in range(1, arguments.steps + 1)]
    print('added delay by distance, ns')
    print(f'{"spare":16} ' + ' '.join(f'{distance:>7g}' for distance in distances))
    for spare in spares:
        values = [arguments.derate * sum(added_delay(spare, driver, receiver, rc_extracted, via_resistance,
                                                     arguments.vias, distance, arguments.slew,
                                                     arguments.load).values()) for distance in distances]
        print(f'{spare.name:16} ' + ' '.join(f'{value:7.3f}' for value in values))

    limit = max(totals.values())
    worst = max(totals, key=totals.get)
    print()
    print(f'setup endpoints by group against {limit:.3f} ns ({worst} at {arguments.distance:g} um)')
    groups = endpoint_groups(arguments.slack, limit)
    print(f'{"group":28} {"endpoints":>9} {"worst ns":>9} {"under":>6}')
    for name, (count, slack, under) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f'{name:28} {count:9d} {slack:9.3f} {under:6d}')
    print(f'groups under the delay: {sum(1 for group in groups.values() if group[2])}, '
          f'endpoints under the delay: {sum(group[2] for group in groups.values())}')

    # the share of each group that a spare buffer, and the slowest kind, would still leave with slack
    buffer = 'sg13g2_buf_4'
    buffered = endpoint_groups(arguments.slack, totals[buffer])
    print()
    print(f'share of endpoints whose slack exceeds the delay of {buffer} ({totals[buffer]:.3f} ns) and of {worst} '
          f'({limit:.3f} ns)')
    print(f'{"group":28} {"endpoints":>9} {"worst ns":>9} {"over buf":>9} {"over worst":>10}')
    for name, (count, slack, under) in sorted(groups.items(), key=lambda item: item[1][1]):
        over_buffer = 100.0 * (count - buffered[name][2]) / count
        over_worst = 100.0 * (count - under) / count
        print(f'{name:28} {count:9d} {slack:9.3f} {over_buffer:8.1f}% {over_worst:9.1f}%')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f'spare delay: FAIL, {error}', file=sys.stderr)
        sys.exit(1)
