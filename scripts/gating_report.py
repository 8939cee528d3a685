#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict


# liberty: pin directions, flops, clock gates, buffers and inverters

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|(?:[A-Za-z0-9_.!*+\-\'&|^~]|\[[^\]]*\])+|[(){};:,]|\s+', re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f'unreadable text at offset {position}')
        position = match.end()
        token = match.group(0)
        if token.startswith('/*') or token == '\\\n' or token.isspace():
            continue
        yield token
    if position != len(text):
        raise ValueError(f'unreadable text at offset {position}')


def read_liberty(path, cells):
    tokens = list(liberty_tokens(open(path).read()))
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            if not stack:
                raise ValueError('unbalanced braces')
            stack.pop()
            index += 1
            continue

        # a simple attribute may end without a semicolon
        if index + 2 < len(tokens) and tokens[index + 1] == ':':
            if stack:
                stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ';':
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == '(':
            close = tokens.index(')', index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = (token, arguments[0] if arguments else '', {})
                stack.append(group)
                if token == 'cell':
                    cells[group[1]] = {'pins': {}, 'flop': False, 'attributes': group[2]}
                elif token in ('pin', 'bus') and len(stack) > 1 and stack[-2][0] == 'cell':
                    cells[stack[-2][1]]['pins'][re.sub(r'\[.*\]$', '', group[1])] = group[2]
                elif token in ('ff', 'ff_bank'):
                    cell = next((item for item in reversed(stack) if item[0] == 'cell'), None)
                    if cell is not None:
                        cells[cell[1]]['flop'] = True
                index = close + 2
            else:
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ';' else close + 1
            continue
        raise ValueError(f'{path}: unexpected token {token!r}')
    for cell in cells.values():
        cell['gate'] = 'clock_gating_integrated_cell' in cell['attributes']


def direction(pin):
    return pin.get('direction', '').strip('"')


def single_input_function(cell):
    inputs = [name for name, pin in cell['pins'].items() if direction(pin) == 'input']
    outputs = [name for name, pin in cell['pins'].items() if direction(pin) == 'output']
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r'[\s()"]', '', cell['pins'][outputs[0]].get('function', ''))
    source = inputs[0]
    if function == source:
        return 'buffer', source, outputs[0]
    if function in (f'!{source}', f"{source}'"):
        return 'inverter', source, outputs[0]
    return None


# netlist: one flat module of cell instances

NET_TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+')


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:]
    return re.sub(r'\s+', '', text)


def split_connections(body):
    connections = []
    depth = 0
    start = 0
    for position, character in enumerate(body):
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        elif character == ',' and depth == 0:
            connections.append(body[start:position])
            start = position + 1
    connections.append(body[start:])
    return [item.strip() for item in connections if item.strip()]


def expression_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{') and expression.endswith('}'):
        nets = []
        for part in split_connections(expression[1:-1]):
            nets.extend(expression_nets(part))
        return nets
    match = NET_TOKEN.fullmatch(expression)
    if not match:
        raise ValueError(f'connection {expression!r}')
    if re.fullmatch(r"\d+'.*", expression):
        return []
    return [net_name(expression)]


def statements(text):
    line = 1
    start_line = 1
    current = []
    escaped = False
    for character in text:
        if not current and character.isspace():
            if character == '\n':
                line += 1
            continue
        if not current:
            start_line = line
        current.append(character)
        if character == '\n':
            line += 1
        if character == '\\':
            escaped = True
        elif character.isspace():
            escaped = False
        elif character == ';' and not escaped:
            yield start_line, ''.join(current)
            current = []
    if ''.join(current).strip():
        yield start_line, ''.join(current)


INSTANCE = re.compile(r'([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*\((.*)\)\s*;\s*$', re.S)
DECLARATION = re.compile(r'(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*);\s*$', re.S)
PORT = re.compile(r'\.([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)


def read_netlist(path, faults):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    instances = []
    modules = 0
    for line, statement in statements(text):
        body = statement.strip()
        if body.startswith('module'):
            modules += 1
            continue
        if body.startswith('endmodule'):
            remainder = body[len('endmodule'):].strip()
            if remainder.startswith('module'):
                modules += 1
            elif remainder not in ('', ';'):
                faults.append(f'line {line}: cannot parse {remainder[:60]!r}')
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in split_connections(names):
                name = net_name(name)
                if kind == 'wire':
                    continue
                if msb is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f'{name}[{bit}]'] = kind
            continue
        instance = INSTANCE.match(body)
        if not instance:
            faults.append(f'line {line}: cannot parse {" ".join(body.split())[:60]!r}')
            continue
        cell, name, connection_text = instance.groups()
        pins = {}
        try:
            for connection in split_connections(connection_text):
                port = PORT.match(connection)
                if not port:
                    raise ValueError(f'connection {connection!r}')
                pins[port.group(1)] = expression_nets(port.group(2))
        except ValueError as error:
            faults.append(f'line {line}: cannot parse {error}')
            continue
        instances.append((cell, net_name(name), pins))
    if modules != 1:
        faults.append(f'{modules} modules in the netlist, not one flat module')
    return ports, instances


def unit_of(instance):
    if '.' not in instance:
        return 'top'
    return re.sub(r'\[(\d+)\]$', r'\1', instance.split('.', 1)[0])


def main():
    parser = argparse.ArgumentParser(description='flops behind clock gates, by unit, in a flat netlist')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of every cell and macro used')
    parser.add_argument('--clock', action='append', required=True, help='clock port at the root of a tree')
    parser.add_argument('--gated-units', default='', help='units planned with clock gates, comma separated')
    parser.add_argument('--min-share', type=float, required=True, help='least share of gated flops, percent')
    parser.add_argument('--spares', default='', help='pattern of the spare cells, counted apart from the units')
    options = parser.parse_args()

    faults = []
    cells = {}
    for path in options.liberty:
        try:
            read_liberty(path, cells)
        except (OSError, ValueError) as error:
            faults.append(f'liberty {path}: {error}')
    try:
        ports, instances = read_netlist(options.netlist, faults)
    except OSError as error:
        print(f'FAIL netlist {options.netlist}: {error}')
        print('clock gating: FAIL')
        return 1

    # net connections, with the driver of each net
    drivers = defaultdict(list)
    missing = Counter()
    for port, kind in ports.items():
        if kind == 'input':
            drivers[port].append(('port', port, None))
    for cell, name, pins in instances:
        if cell not in cells:
            missing[cell] += 1
            continue
        for pin, nets in pins.items():
            if pin not in cells[cell]['pins']:
                faults.append(f'{name}: pin {pin} is not in the Liberty of {cell}')
                continue
            if direction(cells[cell]['pins'][pin]) == 'output':
                for net in nets:
                    drivers[net].append((cell, name, pin))
    for cell, count in sorted(missing.items()):
        faults.append(f'no Liberty for {cell} ({count} instances)')
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    # each clock net back to its root, through buffers, inverters and gates
    traced = {}

    def trace(net):
        path = []
        gates = []
        while True:
            if net in traced:
                root, later = traced[net]
                result = (root, gates + later) if root is not None else (None, later)
                break
            if len(path) > 256 or net in path:
                result = (None, f'loop or chain of over 256 cells at net {net}')
                break
            path.append((net, len(gates)))
            sources = drivers.get(net, [])
            if len(sources) != 1:
                result = (None, f'net {net} has {len(sources)} drivers')
                break
            cell, name, pin = sources[0]
            if cell == 'port':
                if name in options.clock:
                    result = (name, gates)
                else:
                    result = (None, f'net {net} comes from the port {name}, which is no clock')
                break
            library = cells[cell]
            if library['gate']:
                gates.append(name)
                source_pins = [item for item, data in library['pins'].items() if data.get('clock_gate_clock_pin') == 'true']
            else:
                shape = single_input_function(library)
                if shape is None:
                    result = (None, f'net {net} is driven by {name}/{pin} ({cell}), no buffer, inverter or clock gate')
                    break
                source_pins = [shape[1]]
            nets = by_name[name][1].get(source_pins[0], []) if len(source_pins) == 1 else []
            if len(nets) != 1:
                result = (None, f'{name} ({cell}) has no single clock input net')
                break
            net = nets[0]
        for item, before in path:
            traced[item] = result if result[0] is None else (result[0], result[1][before:])
        return result

    # Spare flops and gates are counted apart, so that the units' figures and the gated share stay
    # those of the design's own flops.
    def is_spare(name):
        return bool(options.spares) and re.match(options.spares, name) is not None

    # flops by unit
    spare_flops = 0
    spare_gated = 0
    spare_roots = Counter()
    flops = Counter()
    gated = Counter()
    roots = defaultdict(Counter)
    gate_flops = Counter()
    untraced = []
    gate_names = [name for cell, name, pins in instances if cell in cells and cells[cell]['gate']]
    for cell, name, pins in instances:
        if cell not in cells or not cells[cell]['flop']:
            continue
        unit = unit_of(name)
        spare = is_spare(name)
        if spare:
            spare_flops += 1
        else:
            flops[unit] += 1
        clock_pins = [pin for pin, data in cells[cell]['pins'].items() if data.get('clock') == 'true' and pin in pins]
        nets = pins[clock_pins[0]] if len(clock_pins) == 1 else []
        if len(nets) != 1:
            untraced.append(f'{name} ({cell}) has no single clock net')
            continue
        root, gates = trace(nets[0])
        if root is None:
            untraced.append(f'{name}: {gates}')
            continue
        if gates:
            gate_flops[gates[0]] += 1
        if spare:
            spare_roots[root] += 1
            spare_gated += 1 if gates and is_spare(gates[0]) else 0
            continue
        roots[unit][root] += 1
        if gates:
            gated[unit] += 1

    gate_roots = {}
    for name in gate_names:
        cell, pins = by_name[name]
        clock_pins = [item for item, data in cells[cell]['pins'].items() if data.get('clock_gate_clock_pin') == 'true']
        nets = pins.get(clock_pins[0], []) if len(clock_pins) == 1 else []
        if len(nets) != 1:
            gate_roots[name] = None
            untraced.append(f'gate {name} has no single clock input net')
            continue
        root, gates = trace(nets[0])
        gate_roots[name] = root
        if root is None:
            untraced.append(f'gate {name}: {gates}')

    # report
    total = sum(flops.values())
    total_gated = sum(gated.values())
    print(f'clock gating of {options.netlist}')
    print()
    print(f'{"unit":<14} {"flops":>7} {"gated":>7} {"share":>7} {"gates":>6}  clock roots')
    design_gates = [name for name in gate_names if not is_spare(name)]
    spare_gates = [name for name in gate_names if is_spare(name)]
    gates_by_unit = Counter(unit_of(name) for name in design_gates)
    for unit in sorted(set(flops) | set(gates_by_unit)):
        share = 100.0 * gated[unit] / flops[unit] if flops[unit] else 0.0
        clock_text = ', '.join(f'{root} {count}' for root, count in sorted(roots[unit].items()))
        print(f'{unit:<14} {flops[unit]:>7} {gated[unit]:>7} {share:>6.1f}% {gates_by_unit[unit]:>6}  {clock_text}')
    total_share = 100.0 * total_gated / total if total else 0.0
    print(f'{"total":<14} {total:>7} {total_gated:>7} {total_share:>6.1f}% {len(design_gates):>6}')
    if spare_flops or spare_gates:
        share = 100.0 * spare_gated / spare_flops if spare_flops else 0.0
        clock_text = ', '.join(f'{root} {count}' for root, count in sorted(spare_roots.items()))
        print(f'{"spares":<14} {spare_flops:>7} {spare_gated:>7} {share:>6.1f}% {len(spare_gates):>6}  {clock_text}'
              f'  (behind spare gates, not in the total)')
    print()
    if gate_names:
        width = max(len(name) for name in gate_names)
        print(f'{"gate":<{width}} {"flops":>7}  clock')
        for name in sorted(design_gates) + sorted(spare_gates):
            print(f'{name:<{width}} {gate_flops[name]:>7}  {gate_roots[name] or "untraced"}')
        print()

    # verdicts
    failed = 0

    def verdict(name, problems):
        nonlocal failed
        if problems:
            failed += 1
            print(f'FAIL {name}')
            for problem in problems[:20]:
                print(f'     {problem}')
            if len(problems) > 20:
                print(f'     and {len(problems) - 20} more')
        else:
            print(f'PASS {name}')

    verdict('netlist read', faults)
    verdict('every flop and gate traced to a clock port', untraced + ([] if total else ['no flops of the design found']))
    planned = [unit for unit in options.gated_units.split(',') if unit]
    verdict('planned units gated', [f'{unit}: planned as gated, {flops[unit]} flops and none behind a gate'
                                    for unit in planned if gated[unit] == 0])
    verdict('every gate drives flops', [f'gate {name} drives no flop' for name in sorted(gate_names) if gate_flops[name] == 0])
    verdict('gated share', [] if total_share >= options.min_share else
            [f'{total_share:.1f}% of {total} flops behind gates, under the floor of {options.min_share:.1f}%'])
    print(f'clock gating: {"PASS" if failed == 0 else f"FAIL, {failed} of 5 checks failed"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
