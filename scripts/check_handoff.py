#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.0005
CONSTRAINING = ('create_clock', 'set_input_delay', 'set_output_delay', 'set_case_analysis', 'set_max_delay',
                'set_false_path')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def read_def(path):
    units = None
    die = None
    pins = {}
    statement = ''
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('PINS '):
                break
        else:
            raise ValueError('no PINS section')
        for line in file:
            if line.startswith('END PINS'):
                break
            statement += line
            if statement.rstrip().endswith(';'):
                name, pin = def_pin(statement, units)
                pins[name] = pin
                statement = ''
        else:
            raise ValueError('no END PINS')
    if units is None or die is None or len(die) != 4:
        raise ValueError('no UNITS or DIEAREA line')
    return tuple(value / units for value in die), pins


def def_pin(statement, units):
    name = re.match(r'\s*-\s+(\S+)', statement)
    direction = re.search(r'\+ DIRECTION (\w+)', statement)
    use = re.search(r'\+ USE (\w+)', statement)
    if not name or not direction:
        raise ValueError(f'unparsed pin: {statement.strip()[:80]}')
    rectangles = []
    for port in re.split(r'\+ PORT\b', statement)[1:] or [statement]:
        shapes = re.findall(r'\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
        if not shapes or not place:
            raise ValueError(f'unparsed port of pin {name.group(1)}')
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != 'N':
            raise ValueError(f'pin {name.group(1)} turned {orientation}, which this check does not read')
        for layer, x1, y1, x2, y2 in shapes:
            rectangles.append((layer, (x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units))
    return name.group(1), {'direction': direction.group(1), 'use': use.group(1) if use else 'SIGNAL', 'rectangles': rectangles}


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    target = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split('#')[0].replace(';', ' ').split()
        if not words:
            continue
        key = words[0]
        if key == 'MACRO':
            macro = {'size': None, 'pins': {}, 'obstructions': []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == 'SIZE':
            macro['size'] = (float(words[1]), float(words[3]))
        elif key == 'PIN':
            pin = {'direction': None, 'use': 'SIGNAL', 'rectangles': []}
            macro['pins'][words[1]] = pin
        elif key == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif key == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif key == 'PORT':
            target = pin['rectangles']
        elif key == 'OBS':
            pin = None
            target = macro['obstructions']
        elif key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            values = words[3:7] if words[1] == 'MASK' else words[1:5]
            if target is None or layer is None:
                raise ValueError(f'line {number}: RECT outside a PORT or OBS')
            target.append((layer, *[float(value) for value in values]))
        elif key == 'END':
            target = None
            if pin is not None and len(words) > 1:
                pin = None
    return macros


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f'{name}[{index}]' for index in range(low, high + 1)]


def read_netlist(path, design):
    text = Path(path).read_text()
    start = re.search(rf'^module\s+{re.escape(design)}\s*\(', text, re.M)
    if not start:
        raise ValueError(f'no module {design}')
    end = text.find('endmodule', start.end())
    if end < 0:
        raise ValueError(f'module {design} has no endmodule')
    body = text[start.end():end]
    header = body[:body.index(');')]
    ports = {}
    for direction, msb, lsb, names in re.findall(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction.upper()
    listed = {name.strip() for name in header.split(',')}
    instances = len(re.findall(r'^\s*(?!input|output|inout|wire|assign)[A-Za-z_]\w*\s+\S+\s*\(', body[len(header):], re.M))
    return ports, listed, instances


def read_spef(path):
    design = None
    names = {}
    ports = set()
    section = None
    nets = 0
    ends = 0
    capacitance = 0.0
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            word = words[0]
            if word == '*DESIGN':
                design = line.split('"')[1]
            elif word == '*NAME_MAP':
                section = 'map'
            elif word == '*PORTS':
                section = 'ports'
            elif word == '*D_NET':
                section = None
                nets += 1
                capacitance += float(words[2])
            elif word == '*END':
                ends += 1
            elif word[0] == '*' and word[1:2].isalpha():
                section = None
            elif section == 'map':
                names[word] = words[1].replace('\\', '')
            elif section == 'ports':
                ports.add(names.get(word, word.replace('\\', '')))
    return design, ports, nets, ends, capacitance


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not token.startswith('/*') and not token.startswith('\\')]
    root = Group('file', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                raise ValueError('unbalanced braces')
            index += 1
        elif token == ';':
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ':':
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == '(':
            close = tokens.index(')', index + 2)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = close + 1
        else:
            raise ValueError(f'unparsed token {token!r} near token {index}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def corner_conditions(name):
    match = re.search(r'(\d+)p(\d+)V_(m?)(\d+)C$', name)
    if not match:
        raise ValueError(f'corner name {name} gives no voltage and temperature')
    voltage = float(f'{match.group(1)}.{match.group(2)}')
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


def first_value(group, table):
    for child in group.find(table):
        values = child.attributes.get('values')
        if values:
            return float(values[0].split(',')[0])
    return None


def check_gds(path, design, die):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [design]:
        faults.append(f'top cells {tops}, expected {design} alone')
        return [f'{len(tops)} top cells'], faults
    box = layout.top_cells()[0].dbbox()
    figures = [f'top cell {design}, {layout.cells()} cells, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um']
    if box.left < die[0] - TOLERANCE or box.bottom < die[1] - TOLERANCE or box.right > die[2] + TOLERANCE or box.top > die[3] + TOLERANCE:
        faults.append('the layout reaches outside the die')
    return figures, faults


def check_lef(path, design, die, pins, taps, tap_layer, keepout):
    macros = read_lef(path)
    if design not in macros:
        return [], [f'no MACRO {design}, only {sorted(macros)}']
    macro = macros[design]
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if macro['size'] is None or abs(macro['size'][0] - width) > TOLERANCE or abs(macro['size'][1] - height) > TOLERANCE:
        faults.append(f'SIZE {macro["size"]}, die {width:.3f} x {height:.3f} um')
    signals = {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    found = 0
    for name in sorted(signals):
        pin = macro['pins'].get(name)
        if pin is None:
            faults.append(f'signal pin {name} missing')
        elif pin['direction'] != pins[name]['direction']:
            faults.append(f'pin {name} is {pin["direction"]}, {pins[name]["direction"]} in the layout')
        elif not pin['rectangles']:
            faults.append(f'pin {name} has no shape')
        else:
            found += 1
    for name in sorted(set(macro['pins']) - set(pins)):
        faults.append(f'pin {name} is not in the layout')
    tap_figures = []
    for name, pin in sorted(pins.items()):
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        wanted = [shape for shape in pin['rectangles'] if shape[0] == tap_layer]
        written = macro['pins'].get(name, {'rectangles': []})['rectangles']
        matched = sum(any(shape[0] == other[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], other[1:]))
                          for other in written) for shape in wanted)
        tap_figures.append(f'{name} {matched}')
        if len(wanted) != taps:
            faults.append(f'{name} has {len(wanted)} {tap_layer} taps in the layout, {taps} planned')
        if matched != len(wanted) or len(written) != len(wanted):
            faults.append(f'{name}: {len(written)} shapes in the LEF, {matched} of {len(wanted)} layout taps among them')
    if not tap_figures:
        faults.append('no supply pin in the layout')
    corner = (die[2] - keepout, die[1], die[2], die[1] + keepout)
    shapes = macro['obstructions'] + [shape for pin in macro['pins'].values() for shape in pin['rectangles']]
    inside = [shape for shape in shapes if shape[1] < corner[2] - TOLERANCE and shape[3] > corner[0] + TOLERANCE
              and shape[2] < corner[3] - TOLERANCE and shape[4] > corner[1] + TOLERANCE]
    for layer, *box in inside[:5]:
        faults.append(f'{layer} shape {box} inside the keep-out')
    size = macro['size'] or (0, 0)
    figures = [f'macro {design} {size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um',
               f'{found} of {len(signals)} signal pins, {len(macro["obstructions"])} obstruction shapes',
               f'{tap_layer} taps at the layout positions: {", ".join(tap_figures)}',
               f'{len(inside)} shapes inside the {keepout:g} um keep-out']
    return figures, faults


def check_netlist(path, design, pins):
    ports, listed, instances = read_netlist(path, design)
    faults = []
    signals = {name: pin['direction'] for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    for name in sorted(set(signals) - set(ports)):
        faults.append(f'port {name} missing')
    for name in sorted(set(ports) - set(signals)):
        faults.append(f'port {name} is not in the layout')
    for name in sorted(set(signals) & set(ports)):
        if ports[name] != signals[name]:
            faults.append(f'port {name} is {ports[name]}, {signals[name]} in the layout')
    declared = {re.sub(r'\[\d+\]$', '', name) for name in ports}
    for name in sorted(declared - listed):
        faults.append(f'{name} is declared but not in the module header')
    if instances == 0:
        faults.append('no instance')
    figures = [f'module {design}, {len(ports)} port bits against {len(signals)} signal pins, {instances} instances']
    return figures, faults


def check_spef(path, design, pins):
    name, ports, nets, ends, capacitance = read_spef(path)
    faults = []
    if name != design:
        faults.append(f'*DESIGN {name}')
    signals = {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(signals - ports)
    faults += [f'port {name} missing from *PORTS' for name in missing]
    if nets == 0 or capacitance <= 0:
        faults.append('no net with capacitance')
    if ends != nets:
        faults.append(f'{nets} *D_NET and {ends} *END, so the file is cut short')
    figures = [f'design {name}, {len(signals) - len(missing)} of {len(signals)} ports, {nets} nets, {capacitance:.3f} pF in all']
    return figures, faults


def check_sdc(path, clocks, pins):
    text = Path(path).read_text()
    faults = []
    defined = {}
    for clock, period, port in re.findall(r'create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[^}]*\})? \[get_ports \{([^}]+)\}\]', text):
        defined[port] = (clock, float(period))
    for clock in clocks:
        port, period = clock['port'], clock['period_ns']
        if port not in defined:
            faults.append(f'no clock on {port}')
        elif abs(defined[port][1] - period) > TOLERANCE:
            faults.append(f'clock on {port} has period {defined[port][1]}, {period} ns planned')
    if '-library' in text:
        faults.append('a library is named, which ties the file to one corner')
    named = set()
    for statement in text.replace('\\\n', ' ').splitlines():
        words = statement.split()
        if words and words[0] in CONSTRAINING:
            for group in re.findall(r'get_ports \{([^}]*)\}', statement):
                named.update(group.split())
    signals = {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    faults += [f'port {name} has no constraint' for name in sorted(signals - named)]
    figures = [f'clocks {", ".join(f"{clock} {period} ns on {port}" for port, (clock, period) in sorted(defined.items()))}',
               f'{len(signals & named)} of {len(signals)} ports constrained, {text.count(chr(10))} lines']
    return figures, faults


def check_liberty(path, design, corner, clocks, pins):
    root = read_liberty(path)
    libraries = root.find('library')
    if len(libraries) != 1:
        return [], [f'{len(libraries)} library groups'], {}
    library = libraries[0]
    cells = library.find('cell')
    if [cell.arguments for cell in cells] != [[design]]:
        return [], [f'cells {[cell.arguments for cell in cells]}, expected {design} alone'], {}
    cell = cells[0]
    faults = []
    voltage, temperature = corner_conditions(corner)
    nominal = (float(library.attributes.get('nom_voltage', 'nan')), float(library.attributes.get('nom_temperature', 'nan')))
    if abs(nominal[0] - voltage) > TOLERANCE or abs(nominal[1] - temperature) > TOLERANCE:
        faults.append(f'conditions {nominal[0]} V and {nominal[1]} C, corner {corner}')
    written = {}
    for pin in cell.walk('pin'):
        written[pin.arguments[0]] = pin
    signals = {name: pin['direction'] for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    for name in sorted(set(signals) - set(written)):
        faults.append(f'port {name} missing')
    for name in sorted(set(written) - set(signals)):
        faults.append(f'pin {name} is not in the layout')
    for name in sorted(set(signals) & set(written)):
        direction = written[name].attributes.get('direction', '').upper()
        if direction != signals[name]:
            faults.append(f'pin {name} is {direction or "without direction"}, {signals[name]} in the layout')
    arcs = {}
    for pin in written.values():
        for timing in pin.find('timing'):
            related = timing.attributes.get('related_pin')
            kind = timing.attributes.get('timing_type', 'combinational')
            arcs.setdefault(related, []).append(kind)
    figures = [f'{nominal[0]} V, {nominal[1]} C, area {cell.attributes.get("area", "none")} um2, '
               f'{len(set(signals) & set(written))} of {len(signals)} ports']
    insertion = {}
    for clock in clocks:
        port = clock['port']
        pin = written.get(port)
        if pin is None:
            continue
        kinds = arcs.get(port, [])
        setup = sum(kind.startswith('setup') for kind in kinds)
        hold = sum(kind.startswith('hold') for kind in kinds)
        launch = sum(kind in ('rising_edge', 'falling_edge') for kind in kinds)
        own = [timing.attributes.get('timing_type') for timing in pin.find('timing')]
        tree = [timing for timing in pin.find('timing') if timing.attributes.get('timing_type') == 'max_clock_tree_path']
        delay = first_value(tree[0], 'cell_rise') if tree else None
        if delay is not None:
            insertion[port] = delay
        if pin.attributes.get('clock') != 'true':
            faults.append(f'{port} is not a clock pin')
        if not setup or not hold or not launch:
            faults.append(f'{port} has {setup} setup, {hold} hold and {launch} clock-to-output arcs')
        if delay is None or 'min_pulse_width' not in own:
            faults.append(f'{port} has no insertion delay or pulse width')
        figures.append(f'{port}: {setup} setup, {hold} hold, {launch} clock-to-output arcs, insertion '
                       f'{"none" if delay is None else f"{delay:.3f} ns"}')
    return figures, faults, insertion


def check_corners(insertions, corners, clocks):
    faults = []
    figures = []
    ordered = sorted(corners, key=lambda corner: corner_conditions(corner)[0])
    for clock in clocks:
        port = clock['port']
        delays = [insertions.get(corner, {}).get(port) for corner in ordered]
        figures.append(f'{port} insertion: ' + ', '.join(f'{"none" if delay is None else f"{delay:.3f} ns"} at {corner}'
                                                         for corner, delay in zip(ordered, delays)))
        if None in delays:
            faults.append(f'{port} lacks an insertion delay at some corner')
        elif any(later >= earlier for earlier, later in zip(delays, delays[1:])):
            faults.append(f'{port} is not faster at the higher supply')
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--taps', type=int, required=True)
    parser.add_argument('--tap-layer', required=True)
    parser.add_argument('--keepout', type=float, required=True)
    arguments = parser.parse_args()

    description = json.loads(Path(arguments.design).read_text())
    design = description['top']
    clocks = description['clocks']
    views = Path(arguments.views)
    print(f'handoff check of {views} against {arguments.layout}')
    try:
        die, pins = read_def(arguments.layout)
    except (OSError, ValueError) as error:
        print(f'handoff check: the layout {arguments.layout} could not be read: {error}')
        return 1

    groups = [('gds', lambda path: check_gds(path, design, die), f'{design}.gds'),
              ('lef', lambda path: check_lef(path, design, die, pins, arguments.taps, arguments.tap_layer,
                                                arguments.keepout), f'{design}.lef'),
              ('netlist', lambda path: check_netlist(path, design, pins), f'{design}.v'),
              ('spef', lambda path: check_spef(path, design, pins), f'{design}.spef'),
              ('sdc', lambda path: check_sdc(path, clocks, pins), f'{design}.sdc')]
    insertions = {}
    for corner in arguments.corners:
        def liberty(path, corner=corner):
            figures, faults, insertions[corner] = check_liberty(path, design, corner, clocks, pins)
            return figures, faults
        groups.append((f'liberty_{corner}', liberty, f'{design}_{corner}.lib'))

    failed = 0
    for name, check, file_name in groups + [('corners', None, None)]:
        if check is None:
            figures, faults = check_corners(insertions, arguments.corners, clocks)
        else:
            path = views / file_name
            if not path.is_file() or path.stat().st_size == 0:
                figures, faults = [], [f'{path} is missing or empty']
            else:
                try:
                    figures, faults = check(path)
                except Exception as error:
                    figures, faults = [], [f'{path} could not be read: {error}']
        failed += bool(faults)
        print(f'{"FAIL" if faults else "PASS"} {name}')
        for line in figures:
            print(f'     {line}')
        for fault in faults[:20]:
            print(f'     {fault}')
        if len(faults) > 20:
            print(f'     and {len(faults) - 20} more')

    total = len(groups) + 1
    if failed:
        print(f'handoff check: {failed} of {total} groups failed')
        return 1
    print(f'handoff check: all {total} groups passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
