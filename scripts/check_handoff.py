#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from liberty import read_liberty

TOLERANCE = 0.0005
BLOCK_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1')
CHIP_LAYERS = ('TopVia2', 'TopMetal2')
# layers on which the supply grid carries current
GRID_LAYERS = ('Metal1', 'Metal5', 'TopVia1', 'TopMetal1')
GDS_CHIP_LAYERS = {133: 'TopVia2', 134: 'TopMetal2'}
# prBoundary marks the outline and covers the whole die
GDS_OUTLINE = (189, 4)
ARC_ORDER = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling', 'rising_edge', 'falling_edge')
CONSTRAINING = ('create_clock', 'set_input_delay', 'set_output_delay', 'set_case_analysis', 'set_max_delay',
                'set_false_path')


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
            layer = None
            target = macro['obstructions']
        elif key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            values = words[3:7] if words[1] == 'MASK' else words[1:5]
            if target is None or layer is None:
                raise ValueError(f'line {number}: RECT outside a PORT or OBS')
            target.append((layer, *[float(value) for value in values]))
        elif key in ('POLYGON', 'PATH', 'VIA') and target is macro['obstructions']:
            raise ValueError(f'line {number}: {key} among the obstructions, which this check does not read')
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


def check_gds(path, design, die, keepout, run):
    import klayout.db
    faults = []
    judged = json.loads((run / 'report.json').read_text()).get('inputs', {})
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    if digest not in [value for key, value in judged.items() if key.endswith('.gds')]:
        faults.append(f'the GDS is not the one that the sign-off run in {run} judged')
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        faults.append(f'top cells {tops}, expected {design} alone')
        return [f'{len(tops)} top cells'], faults
    top = layout.top_cells()[0]
    box = top.dbbox()
    figures = [f'top cell {design}, {layout.cells()} cells, extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um']
    if box.left < die[0] - TOLERANCE or box.bottom < die[1] - TOLERANCE or box.right > die[2] + TOLERANCE or box.top > die[3] + TOLERANCE:
        faults.append('the layout reaches outside the die')
    corner = klayout.db.DBox(die[2] - keepout, die[1], die[2], die[1] + keepout).to_itype(layout.dbu)
    inside = []
    chip_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in GDS_CHIP_LAYERS and not top.bbox_per_layer(index).empty():
            chip_layers.append(f'{GDS_CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}')
        if (info.layer, info.datatype) == GDS_OUTLINE:
            continue
        shapes = klayout.db.RecursiveShapeIterator(layout, top, index, corner, True)
        shapes.shape_flags = klayout.db.Shapes.SAll
        region = klayout.db.Region()
        labels = 0
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                labels += corner.contains(shape.text.trans.disp.to_p().transformed(shapes.trans()))
            elif not shape.is_edge() and not shape.is_user_object():
                region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
        if labels or not (region & klayout.db.Region(corner)).is_empty():
            inside.append(f'{info.layer}/{info.datatype}')
    faults += [f'{layer} reaches into the keep-out' for layer in inside[:10]]
    faults += [f'{layer} holds shapes' for layer in chip_layers]
    figures.append(f'{len(layout.layer_indexes())} layers, {len(inside)} of them in the {keepout:g} um keep-out, '
                   f'{len(chip_layers)} on {" or ".join(GDS_CHIP_LAYERS.values())}')
    return figures, faults


def tcl_settings(config):
    """Pin edges and layers of the flow settings, as the flow reads them."""
    script = (f'source {config}\n'
              'foreach group $pin_groups { puts "edge [lindex $group 0] [lindex $group 2]" }\n'
              'puts "edge bottom $centre_pins"\n'
              'puts "layers $pin_layer_horizontal $pin_layer_vertical"\n')
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f'{config} could not be read: {result.stderr.strip()[:200]}')
    edges = []
    layers = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == 'edge':
            edges += [(pattern, words[1]) for pattern in words[2:]]
        elif words[0] == 'layers':
            layers = {'left': words[1], 'right': words[1], 'top': words[2], 'bottom': words[2]}
    if not edges or layers is None:
        raise ValueError(f'{config} gives no pin edges')
    return edges, layers


def covered(rectangles, box):
    """True when the rectangles together cover the box."""
    xs = sorted({box[0], box[2]} | {value for rectangle in rectangles for value in (rectangle[0], rectangle[2])
                                    if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rectangle in rectangles for value in (rectangle[1], rectangle[3])
                                    if box[1] < value < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


def check_lef(path, design, die, pins, taps, tap_layer, keepout, settings, sources):
    macros = read_lef(path)
    if design not in macros:
        return [], [f'no MACRO {design}, only {sorted(macros)}']
    macro = macros[design]
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if macro['size'] is None or abs(macro['size'][0] - width) > TOLERANCE or abs(macro['size'][1] - height) > TOLERANCE:
        faults.append(f'SIZE {macro["size"]}, die {width:.3f} x {height:.3f} um')
    corner = (die[2] - keepout, die[1], die[2], die[1] + keepout)

    def overlaps(shape, box):
        return shape[1] < box[2] - TOLERANCE and shape[3] > box[0] + TOLERANCE and \
            shape[2] < box[3] - TOLERANCE and shape[4] > box[1] + TOLERANCE

    def side(shape):
        return 'left' if shape[1] <= die[0] + TOLERANCE else 'right' if shape[3] >= die[2] - TOLERANCE else \
            'bottom' if shape[2] <= die[1] + TOLERANCE else 'top' if shape[4] >= die[3] - TOLERANCE else 'inside'

    # signal pins, each as placed in the layout and on its planned edge and layer
    edges, edge_layers = settings
    signals = {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    found = 0
    for name in sorted(signals):
        pin = macro['pins'].get(name)
        planned = next((edge for pattern, edge in edges if fnmatch.fnmatchcase(name, pattern)), None)
        if pin is None:
            faults.append(f'signal pin {name} missing')
        elif pin['direction'] != pins[name]['direction']:
            faults.append(f'pin {name} is {pin["direction"]}, {pins[name]["direction"]} in the layout')
        elif len(pin['rectangles']) != 1:
            faults.append(f'pin {name} has {len(pin["rectangles"])} shapes')
        elif planned is None:
            faults.append(f'pin {name} has no planned edge')
        else:
            shape = pin['rectangles'][0]
            wanted = pins[name]['rectangles']
            if not any(shape[0] == other[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], other[1:]))
                       for other in wanted):
                faults.append(f'pin {name} at {shape}, not as in the layout')
            elif side(shape) != planned or shape[0] != edge_layers[planned]:
                faults.append(f'pin {name} on the {side(shape)} edge on {shape[0]}, planned {planned} on {edge_layers[planned]}')
            elif overlaps(shape, corner):
                faults.append(f'pin {name} inside the keep-out')
            else:
                found += 1
    for name in sorted(set(macro['pins']) - set(pins)):
        faults.append(f'pin {name} is not in the layout')

    # supply taps at the layout's pins, three north and two south, west of the keep-out, and at the sign-off sources
    tap_figures = []
    for name, pin in sorted(pins.items()):
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        wanted = [shape for shape in pin['rectangles'] if shape[0] == tap_layer]
        written = macro['pins'].get(name, {'rectangles': []})['rectangles']
        matched = sum(any(shape[0] == other[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], other[1:]))
                          for other in written) for shape in wanted)
        sides = [side(shape) for shape in written]
        tap_figures.append(f'{name} {sides.count("top")} north and {sides.count("bottom")} south')
        if len(wanted) != taps:
            faults.append(f'{name} has {len(wanted)} {tap_layer} taps in the layout, {taps} planned')
        if matched != len(wanted) or len(written) != len(wanted):
            faults.append(f'{name}: {len(written)} shapes in the LEF, {matched} of {len(wanted)} layout taps among them')
        if sides.count('top') != 3 or sides.count('bottom') != 2:
            faults.append(f'{name} taps on the edges {sorted(sides)}, planned three north and two south')
        for shape in written:
            if shape[3] > corner[0] + TOLERANCE:
                faults.append(f'{name} tap at {shape[1:]} is not west of the keep-out')
        for layer, x, y in sources.get(name, []):
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in written):
                faults.append(f'{name} source ({x}, {y}) of the sign-off configuration lies on no tap pin')
    if not tap_figures:
        faults.append('no supply pin in the layout')

    # obstructions: every block layer closed outside the keep-out, no layer inside it, nothing on the chip's layers
    obstructions = {}
    for layer, *box in macro['obstructions']:
        obstructions.setdefault(layer, []).append(box)
    outside = [(die[0], die[1], corner[0], die[3]), (corner[0], corner[3], die[2], die[3])]
    closed = [layer for layer in BLOCK_LAYERS if all(covered(obstructions.get(layer, []), box) for box in outside)]
    for layer in BLOCK_LAYERS:
        if layer not in closed:
            faults.append(f'{layer} obstructions leave part of the outline outside the keep-out open')
    into = {}
    for layer, *box in macro['obstructions']:
        if overlaps((layer, *box), corner):
            into.setdefault(layer, box)
    faults += [f'{layer} obstruction {box} reaches into the keep-out' for layer, box in into.items()]
    for layer, *box in macro['obstructions'] + [shape for pin in macro['pins'].values() for shape in pin['rectangles']]:
        if layer in CHIP_LAYERS:
            faults.append(f'{layer} shape {box} in the abstract')
            break
    size = macro['size'] or (0, 0)
    figures = [f'macro {design} {size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um',
               f'{found} of {len(signals)} signal pins on their planned edge and layer, as in the layout',
               f'{tap_layer} taps at the layout positions: {", ".join(tap_figures)}',
               f'obstructions on {", ".join(sorted(obstructions, key=lambda layer: (layer not in BLOCK_LAYERS, layer)))}; '
               f'the outline outside the {keepout:g} um keep-out closed on {len(closed)} of {len(BLOCK_LAYERS)} block layers, '
               f'the keep-out obstructed on {len(into)} layers']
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


def digest(path):
    hashed = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            hashed.update(block)
    return hashed.hexdigest()


def spef_unit(path):
    with open(path) as file:
        for number, line in enumerate(file):
            found = re.match(r'\*C_UNIT ([\d.]+) PF', line)
            if found:
                return float(found.group(1))
            if number > 50:
                break
    return None


def check_spef(path, design, pins, scale, signoff):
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
    unit = spef_unit(path)
    if unit is None or abs(unit - scale) > TOLERANCE:
        faults.append(f'capacitance unit {unit} pF, {scale} planned for this corner')
    theirs = spef_unit(signoff) if signoff.is_file() else None
    if theirs is None:
        faults.append(f'{signoff} gives no capacitance unit to compare with')
    elif unit is not None and abs(unit - theirs) > TOLERANCE:
        faults.append(f'capacitance unit {unit} pF, {theirs} pF in the sign-off parasitics of this corner')
    elif digest(path) != digest(signoff):
        faults.append(f'not the parasitics of {signoff}, which sign-off timed')
    figures = [f'design {name}, {len(signals) - len(missing)} of {len(signals)} ports, {nets} nets, '
               f'{capacitance:.3f} pF in all at a unit of {unit} pF ({capacitance * (unit or 0):.1f} pF)']
    return figures, faults


def check_sdc(path, clocks, pins, source):
    text = Path(path).read_text()
    planned = Path(source).read_text()
    faults = []
    defined = {}
    for clock, period, port in re.findall(r'create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{[^}]*\})? \[get_ports \{([^}]+)\}\]', text):
        defined[port] = (clock, float(period))
    own_period = re.search(r'^set clk_period ([\d.]+)', planned, re.M)
    for clock in clocks:
        port, period = clock['port'], clock['period_ns']
        if port == 'clk' and own_period:
            period = float(own_period.group(1))
        if port not in defined:
            faults.append(f'no clock on {port}')
        elif abs(defined[port][1] - period) > TOLERANCE:
            faults.append(f'clock on {port} has period {defined[port][1]}, {period} ns planned')
    if '-library' in text:
        faults.append('a library is named, which ties the file to one corner')
    held = r'^set_case_analysis ([01]) \[get_ports \{?(\w+)\}?\]'
    written = {port: value for value, port in re.findall(held, text, re.M)}
    for value, port in re.findall(held, planned, re.M):
        if written.get(port) != value:
            faults.append(f'{port} is held at {written.get(port, "nothing")}, {value} in {source}')
    derates = re.findall(r'^set_timing_derate (-early|-late) ([\d.]+)', text, re.M)
    if sorted((kind, float(value)) for kind, value in derates) != [('-early', 0.95), ('-late', 1.05)]:
        faults.append(f'derates {derates}, 0.95 early and 1.05 late planned')
    named = set()
    for statement in text.replace('\\\n', ' ').splitlines():
        words = statement.split()
        if words and words[0] in CONSTRAINING:
            for group in re.findall(r'get_ports \{([^}]*)\}', statement):
                named.update(group.split())
    signals = {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    faults += [f'port {name} has no constraint' for name in sorted(signals - named)]
    figures = [f'clocks {", ".join(f"{clock} {period} ns on {port}" for port, (clock, period) in sorted(defined.items()))}',
               f'held: {", ".join(f"{port} {value}" for port, value in sorted(written.items())) or "nothing"}; '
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
               f'{len(set(signals) & set(written))} of {len(signals)} ports',
               library.attributes.get('comment') or 'no comment on margins']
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


def check_timing(views, design, corners, load, tolerance, clocks, run, derate, bound):
    from timing_model_report import Failure, compare, compare_signoff, groups, optimism, point_legend, point_names
    faults = []
    figures = []
    for corner in corners:
        try:
            _, compared, _ = compare(views / f'{design}_{corner}.lib', views / 'log' / f'routed_{corner}.tsv', load, clocks)
        except (Failure, OSError, ValueError) as error:
            faults.append(f'{corner}: {error}')
            continue
        worst = max(compared, key=lambda entry: abs(entry[2] - entry[3]))
        kinds = sorted({kind for kind, *_ in compared})
        figures.append(f'{corner}: {len(compared)} arcs ({", ".join(kinds)}), largest difference '
                       f'{worst[2] - worst[3]:+.4f} ns ({worst[0]} {worst[1]})')
        found = [f'{corner} {kind} {port}: model {model:.4f} ns, routed {value:.4f} ns'
                 for kind, port, model, value, _ in compared if abs(model - value) > tolerance]
        found += [f'{corner}: no {kind} arc compared' for kind in
                  ('setup', 'hold', 'output_max', 'output_min', 'insertion_max', 'insertion_min') if kind not in kinds]
        faults += shortened(found, f'{corner} against the routed design')

    # the same models against sign-off's timer on sign-off's own parasitics, at every point
    for corner in corners:
        try:
            sources, compared, _, missing, extra, points = compare_signoff(
                views / f'{design}_{corner}.lib', views / 'log' / f'signoff_{corner}.tsv', clocks, tolerance, derate)
            judged = json.loads((run / 'report.json').read_text()).get('inputs', {})
            layout = hashlib.sha256(Path(sources['layout']).read_bytes()).hexdigest()
        except (Failure, OSError, ValueError) as error:
            faults.append(f'{corner} against sign-off: {error}')
            continue
        if Path(sources['parasitics']).resolve() != (run / 'parasitics' / f'{corner}.spef').resolve():
            faults.append(f'{corner}: sign-off\'s figures rest on {sources["parasitics"]}, not on the run in {run}')
        if layout not in [value for key, value in judged.items() if key.endswith('.def')]:
            faults.append(f'{corner}: sign-off\'s figures rest on {sources["layout"]}, which the run in {run} did not judge')
        if not compared:
            faults.append(f'{corner}: no arc compared with sign-off')
            continue
        names = point_names(points)
        worst = max(compared, key=lambda entry: abs(entry[4] - entry[5]))
        ahead = [entry for entry in compared if optimism(*entry[:2], *entry[4:6]) > 0]
        slews = sorted({point[0] for point in points})
        figures.append(f'{corner} against sign-off: {len(compared)} arcs at {len(points)} points (slews '
                       f'{", ".join(f"{slew:g}" for slew in slews)} ns, no, middle and largest load), largest difference '
                       f'{worst[4] - worst[5]:+.4f} ns ({worst[0]} {worst[1]} {worst[2]} at {names[worst[9][:2]]}, '
                       f'allowed {worst[6]:.4f} ns), {len(ahead)} optimistic')
        for (kind, side), entries in groups(compared):
            worst = max(entries, key=lambda entry: optimism(*entry[:2], *entry[4:6]))
            by_name = {}
            for entry in entries:
                name = names[entry[9][:2]]
                by_name[name] = max(by_name.get(name, -1e9), optimism(*entry[:2], *entry[4:6]))
            figures.append(f'{corner} {kind} {side}: {len(entries)} arcs, worst optimism '
                           f'{optimism(*worst[:2], *worst[4:6]) * 1000:+.1f} ps on {worst[2]} at {names[worst[9][:2]]}; by point '
                           + ' '.join(f'{name} {value * 1000:+.1f}' for name, value in
                                      sorted(by_name.items(), key=lambda item: int(item[0][1:]))))
        found = arc_faults(compared, names, bound, corner)
        for label, listed in (('no figure in sign-off\'s timing', missing), ('timed by sign-off, not in the model', extra)):
            arcs = {}
            for kind, side, port, clock, point in listed:
                arcs.setdefault((kind, side, port, clock), []).append(point)
            found += [f'{corner} {kind} {side} {port} on {clock}: {label} at {len(at)} points, the first '
                      f'{at[0][0]:g} ns clock slew, {at[0][1]:g} ns input slew and {at[0][2]:g} pF'
                      for (kind, side, port, clock), at in sorted(arcs.items())]
        timed = {(kind, side) for kind, side, *_ in compared}
        found += [f'{corner}: no {kind} {side} arc compared with sign-off' for kind, side in
                  (('setup_rising', 'max'), ('hold_rising', 'min'), ('rising_edge', 'max'), ('rising_edge', 'min'))
                  if (kind, side) not in timed]
        faults += found if len(found) <= 40 else found[:39] + [f'and {len(found) - 39} more at {corner} against sign-off']
        figures += [f'{corner} {line}' for line in point_legend(points)]
    return figures, faults


def arc_faults(compared, names, bound, corner):
    """One line for each arc that is optimistic or outside its allowance at some point.

    Within each type and side, the arcs that fail at the most points come first, and at most
    four are shown, so that a fault of one type is not hidden behind the faults of another."""
    from timing_model_report import optimism
    failing = {}
    for entry in compared:
        kind, side, port, _, model, value, allowed, _, _, point = entry
        ahead = optimism(kind, side, model, value)
        if ahead > bound:
            failing.setdefault((kind, side, port, 'optimistic'), []).append((ahead, names[point[:2]], model, value, allowed))
        if abs(model - value) > allowed:
            failing.setdefault((kind, side, port, 'allowance'), []).append(
                (abs(model - value) - allowed, names[point[:2]], model, value, allowed))
    grouped = {}
    for (kind, side, port, rule), entries in failing.items():
        worst = max(entries)
        at = ' '.join(sorted((entry[1] for entry in entries), key=lambda name: int(name[1:])))
        if rule == 'optimistic':
            line = (f'{corner} {kind} {side} {port}: {worst[0] * 1000:.1f} ps optimistic, {bound * 1000:g} ps allowed, '
                    f'at {at} (worst at {worst[1]}: model {worst[2]:.4f} ns, sign-off {worst[3]:.4f} ns)')
        else:
            line = (f'{corner} {kind} {side} {port}: outside its allowance at {at} (worst at {worst[1]}: model '
                    f'{worst[2]:.4f} ns, sign-off {worst[3]:.4f} ns, allowed {worst[4]:.4f} ns)')
        grouped.setdefault((kind, side, rule), []).append((-len(entries), port, line))
    found = []
    for (kind, side, rule), lines in sorted(grouped.items(), key=lambda item: (ARC_ORDER.index(item[0][0]), item[0][1:])):
        lines.sort()
        found += [line for _, _, line in lines[:4]]
        if len(lines) > 4:
            found.append(f'and {len(lines) - 4} more {kind} {side} arcs {"optimistic" if rule == "optimistic" else "outside their allowance"} '
                         f'at {corner} against sign-off')
    return found


def shortened(faults, label):
    """The first few faults of one comparison, and how many more, so that every comparison shows."""
    if len(faults) <= 6:
        return faults
    return faults[:5] + [f'and {len(faults) - 5} more at {label}']


WORKLOAD = re.compile(r'^workload (\S+), peak window ([\d.]+) to ([\d.]+) ns, mode (\S+), power ([\d.]+) mW at the (\S+) corner$', re.M)


def check_ir(path, limit, factor):
    text = Path(path).read_text()
    faults = []
    load = WORKLOAD.search(text)
    if not load:
        faults.append('no workload, peak window and power corner')
    figures = [f'workload {load.group(1)}, {load.group(2)} to {load.group(3)} ns, {load.group(5)} mW at {load.group(6)}'] if load else []
    for net in ('VDD', 'VSS'):
        row = re.search(rf'^{net}\s+([\d.]+) mV\s+([\d.]+)%\s+([\d.]+) mV\s+([\d.]+)%\s+(-?[\d.]+) mV\s+(-?[\d.]+)%', text, re.M)
        if not row:
            faults.append(f'no {net} drop')
            continue
        peak, raised = float(row.group(2)), float(row.group(4))
        peak_mv, raised_mv = float(row.group(1)), float(row.group(3))
        figures.append(f'{net} {peak:.2f}% at peak, {raised:.2f}% at {factor:g} x peak, {row.group(6)}% left for the chip')
        # the millivolt figures are compared, each rounded to 0.01 mV, since the rounded percentages
        # need not scale (0.436% reads 0.44% and 1.25 x 0.436% reads 0.54%)
        if abs(raised_mv - peak_mv * factor) > 0.005 * (1 + factor) + 1e-9:
            faults.append(f'{net} {raised_mv:.2f} mV at {factor:g} x peak is not {factor:g} x {peak_mv:.2f} mV')
        if abs(float(row.group(6)) - (limit - raised)) > 0.01:
            faults.append(f'{net} leaves {row.group(6)}% for the chip, not {limit:g}% less {raised:.2f}%')
        if raised > limit:
            faults.append(f'{net} drops {raised:.2f}% at {factor:g} x peak power, over {limit:g}%')
    if not re.search(r'^PASS static IR drop', text, re.M):
        faults.append('no PASS line')
    return figures, faults


def check_em(path, taps, layers):
    text = Path(path).read_text()
    faults = []
    load = WORKLOAD.search(text)
    if not load:
        faults.append('no workload, peak window and power corner')
    figures = [f'workload {load.group(1)}, {load.group(2)} to {load.group(3)} ns, {load.group(5)} mW at {load.group(6)}'] if load else []
    reach = dict(re.findall(r'^  (\S+)\s+([\d.]+) mW  \(', text, re.M))
    for layer in layers:
        if layer not in reach:
            faults.append(f'no power at the limit for {layer}')
    currents = {net: [float(value) for value in re.findall(rf'^  {net} \(.*?\)\s.*?([\d.]+) mA$', text, re.M)] for net in ('VDD', 'VSS')}
    for net, values in currents.items():
        if len(values) != taps:
            faults.append(f'{len(values)} {net} tap currents, {taps} taps planned')
    if reach:
        lowest = min(reach, key=lambda layer: float(reach[layer]))
        figures.append(f'{len(reach)} layers, the first at its limit {lowest} at {reach[lowest]} mW')
    figures += [f'{net} taps {" ".join(f"{value:.1f}" for value in values)} mA' for net, values in currents.items() if values]
    if not re.search(r'^PASS supply EM', text, re.M):
        faults.append('no PASS line')
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--corners', nargs='+', required=True, help='corners of the timing models')
    parser.add_argument('--spef-corners', nargs='+', required=True, help='corner and capacitance scale of each SPEF')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--run', required=True, help='the sign-off run that the reports rest on')
    parser.add_argument('--settings', required=True, help='flow settings, for the pin edges')
    parser.add_argument('--signoff-config', required=True, help='sign-off configuration, for the supply sources')
    parser.add_argument('--taps', type=int, required=True)
    parser.add_argument('--tap-layer', required=True)
    parser.add_argument('--keepout', type=float, required=True)
    parser.add_argument('--load', type=float, required=True, help='external load of the timing comparison, pF')
    parser.add_argument('--tolerance', type=float, required=True, help='largest model difference, ns')
    parser.add_argument('--derate', type=float, required=True, help='share of its delays that an arc may differ from sign-off by')
    parser.add_argument('--optimism', type=float, required=True, help='largest optimism of a model arc against sign-off, ns')
    parser.add_argument('--ir-limit', type=float, required=True)
    parser.add_argument('--ir-factor', type=float, required=True)
    arguments = parser.parse_args()

    description = json.loads(Path(arguments.design).read_text())
    design = description['top']
    clocks = description['clocks']
    views = Path(arguments.views)
    run = Path(arguments.run)
    print(f'handoff check of {views} against {arguments.layout}')
    try:
        die, pins = read_def(arguments.layout)
        settings = tcl_settings(arguments.settings)
        sources = tomllib.loads(Path(arguments.signoff_config).read_text()).get('power', {}).get('sources', {})
        spef_corners = dict(zip(arguments.spef_corners[::2], map(float, arguments.spef_corners[1::2])))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f'handoff check: the layout or the settings could not be read: {error}')
        return 1

    groups = [('gds', lambda path: check_gds(path, design, die, arguments.keepout, run), f'{design}.gds'),
              ('lef', lambda path: check_lef(path, design, die, pins, arguments.taps, arguments.tap_layer,
                                                arguments.keepout, settings, sources), f'{design}.lef'),
              ('netlist', lambda path: check_netlist(path, design, pins), f'{design}.v')]
    for corner, scale in spef_corners.items():
        groups.append((f'spef_{corner}', lambda path, corner=corner, scale=scale:
                       check_spef(path, design, pins, scale, run / 'parasitics' / f'{corner}.spef'), f'{design}_{corner}.spef'))
    for mode in arguments.modes:
        groups.append((f'sdc_{mode}', lambda path, mode=mode:
                       check_sdc(path, clocks, pins, Path('constraints') / f'{mode}.sdc'), f'{design}_{mode}.sdc'))
    insertions = {}
    for corner in arguments.corners:
        def liberty(path, corner=corner):
            figures, faults, insertions[corner] = check_liberty(path, design, corner, clocks, pins)
            return figures, faults
        groups.append((f'liberty_{corner}', liberty, f'{design}_{corner}.lib'))
    groups.append(('corners', lambda path: check_corners(insertions, arguments.corners, clocks), None))
    groups.append(('timing', lambda path: check_timing(views, design, arguments.corners, arguments.load, arguments.tolerance,
                                                       [clocks[0]['port']], run, arguments.derate, arguments.optimism),
                   f'{design}_timing.rpt'))
    groups.append(('ir', lambda path: check_ir(path, arguments.ir_limit, arguments.ir_factor), f'{design}_ir.rpt'))
    groups.append(('em', lambda path: check_em(path, arguments.taps, GRID_LAYERS), f'{design}_em.rpt'))

    failed = 0
    for name, check, file_name in groups:
        path = views / file_name if file_name else None
        if path is not None and (not path.is_file() or path.stat().st_size == 0):
            figures, faults = [], [f'{path} is missing or empty']
        else:
            try:
                figures, faults = check(path)
            except Exception as error:
                figures, faults = [], [f'{path or name} could not be read: {error}']
        failed += bool(faults)
        print(f'{"FAIL" if faults else "PASS"} {name}')
        for line in figures:
            print(f'     {line}')
        for fault in faults[:60]:
            print(f'     {fault}')
        if len(faults) > 60:
            print(f'     and {len(faults) - 60} more')

    if failed:
        print(f'handoff check: {failed} of {len(groups)} groups failed')
        return 1
    print(f'handoff check: all {len(groups)} groups passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
