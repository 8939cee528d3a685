#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

SUPPLY = ('POWER', 'GROUND')
SHAPES = ('RECT', 'POLYGON', 'PATH', 'VIA')
# Antenna figures of the cells at a pin may not fall and those of the block's wiring may not
# rise by more than this share of the reference figure, or by less than the floor, in um2 or
# in the ratio's own unit. The chip's antenna check takes its margins from the reference.
ANTENNA_CELLS = ('ANTENNAGATEAREA', 'ANTENNADIFFAREA')
ANTENNA_WIRING = ('ANTENNAPARTIALMETALAREA', 'ANTENNAPARTIALMETALSIDEAREA', 'ANTENNAPARTIALCUTAREA',
                  'ANTENNAMAXAREACAR', 'ANTENNAMAXSIDEAREACAR', 'ANTENNAMAXCUTCAR')
ANTENNA_SHARE = 0.10
ANTENNA_FLOOR = 0.1


def coordinate(word):
    """A coordinate as a number, so that 1.5 and 1.500 compare equal."""
    try:
        return f'{float(word):.4f}'.rstrip('0').rstrip('.')
    except ValueError:
        return word


def read_abstract(path, design):
    """Size, pins and obstruction layers of one macro, with every port's shapes by layer."""
    macro = None
    pin = None
    port = None
    layer = None
    obstruction = False
    statement = []
    result = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split('#')[0].replace(';', ' ; ').split()
        if not words:
            continue
        statement += words
        if words[0] not in ('MACRO', 'PIN', 'PORT', 'OBS', 'END') and statement[-1] != ';':
            continue
        words = [word for word in statement if word != ';']
        statement = []
        key = words[0]
        if key == 'MACRO':
            macro = {'size': None, 'pins': {}, 'obstructions': set()} if words[1] == design else None
            result = result or macro
        elif macro is None:
            continue
        elif key == 'SIZE':
            macro['size'] = (words[1], words[3])
        elif key == 'PIN':
            pin = {'direction': None, 'use': 'SIGNAL', 'shape': None, 'ports': [], 'antenna': {}, 'model': None}
            macro['pins'][words[1]] = pin
        elif key == 'OBS':
            obstruction = True
        elif obstruction and key == 'LAYER':
            macro['obstructions'].add(words[1])
        elif obstruction and key in SHAPES:
            continue
        elif key == 'END':
            if port is not None:
                pin['ports'].append(tuple(sorted(port)))
                port = None
            elif obstruction:
                obstruction = False
            elif pin is not None and len(words) > 1:
                pin = None
            elif len(words) > 1 and words[1] == design:
                macro = None
        elif pin is None:
            if key not in ('FOREIGN', 'CLASS', 'ORIGIN', 'SYMMETRY', 'SITE', 'PROPERTY'):
                raise ValueError(f'{path} line {number}: {key} in macro {design}, which this comparison does not read')
        elif key == 'DIRECTION':
            pin['direction'] = words[1]
        elif key == 'USE':
            pin['use'] = words[1]
        elif key == 'ANTENNAMODEL':
            pin['model'] = words[1]
        elif key in ANTENNA_CELLS + ANTENNA_WIRING:
            layer = words[3] if len(words) > 3 and words[2] == 'LAYER' else ''
            if (key, layer) in pin['antenna']:
                raise ValueError(f'{path} line {number}: {key} given twice on {layer or "no layer"}')
            pin['antenna'][(key, layer)] = float(words[1])
        elif key == 'SHAPE':
            pin['shape'] = words[1]
        elif key == 'PORT':
            port = []
            layer = None
        elif key == 'LAYER' and port is not None:
            layer = words[1]
        elif key in SHAPES and port is not None:
            if layer is None and key != 'VIA':
                raise ValueError(f'{path} line {number}: {key} before any LAYER')
            port.append((layer if key != 'VIA' else '', key, ' '.join(coordinate(word) for word in words[1:])))
        else:
            raise ValueError(f'{path} line {number}: {key} in pin, which this comparison does not read')
    if statement:
        raise ValueError(f'{path}: the file ends inside a statement')
    if result is None:
        raise ValueError(f'{path}: no MACRO {design}')
    return result


def shapes(ports):
    return '; '.join(', '.join(f'{layer} {kind} {values}'.strip() for layer, kind, values in port) for port in ports)


def compare_pins(reference, other, names, label):
    faults = []
    same = 0
    for name in sorted(names):
        if name not in other:
            faults.append(f'{label} {name} missing')
            continue
        if name not in reference:
            faults.append(f'{label} {name} is not in the reference')
            continue
        before, after = reference[name], other[name]
        found = []
        for key in ('direction', 'use', 'shape'):
            if before[key] != after[key]:
                found.append(f'{key} {after[key]}, {before[key]} in the reference')
        added = Counter(after['ports']) - Counter(before['ports'])
        gone = Counter(before['ports']) - Counter(after['ports'])
        if added or gone:
            found.append(f'ports {shapes(added.elements()) or "none"} added, {shapes(gone.elements()) or "none"} gone')
        faults += [f'{label} {name}: {fault}' for fault in found]
        same += not found
    return same, faults


def compare_antenna(reference, other, equal=False):
    """Antenna figures of every pin that both abstracts hold, each on its own layer.

    A figure of the cells at the pin (gate and diffusion area) that falls, or a figure of the
    block's wiring that rises, makes the chip's antenna ratio worse, so only that side is held.
    A figure on a layer that the reference lacks counts against zero. An abstract held equal
    to its reference must give every figure as the reference does."""
    faults = []
    figures = 0
    held = 0
    for name in sorted(set(reference) & set(other)):
        before, after = reference[name], other[name]
        figures += len(before['antenna'])
        held += bool(before['antenna'] or after['antenna'])
        if before['model'] != after['model']:
            faults.append(f'antenna {name}: ANTENNAMODEL {after["model"]}, {before["model"]} in the reference')
        for key, layer in sorted(set(before['antenna']) | set(after['antenna'])):
            old, new = before['antenna'].get((key, layer)), after['antenna'].get((key, layer))
            where = f'{key} {layer}'.strip()
            slack = max(ANTENNA_FLOOR, ANTENNA_SHARE * (old or 0.0))
            if equal and key in ANTENNA_CELLS and new is None:
                faults.append(f'antenna {name}: no {where}, {old:g} in the reference')
            elif equal:
                if new != old:
                    faults.append(f'antenna {name}: {where} {"none" if new is None else f"{new:g}"}, '
                                  f'{"none" if old is None else f"{old:g}"} in the reference')
            elif key in ANTENNA_CELLS:
                if new is None:
                    faults.append(f'antenna {name}: no {where}, {old:g} in the reference')
                elif old is not None and new < old - slack:
                    faults.append(f'antenna {name}: {where} {new:g}, {old:g} in the reference')
            elif (new or 0.0) > (old or 0.0) + slack:
                faults.append(f'antenna {name}: {where} {new:g}, {"none" if old is None else f"{old:g}"} in the reference')
    return faults, figures, held


def main():
    parser = argparse.ArgumentParser(description='pins and supply taps of a LEF abstract against a reference')
    parser.add_argument('reference')
    parser.add_argument('abstract')
    parser.add_argument('--design', required=True)
    parser.add_argument('--equal', action='store_true', help='antenna figures equal to the reference, with no tolerance')
    arguments = parser.parse_args()

    print(f'abstract {arguments.abstract} against {arguments.reference}')
    try:
        reference = read_abstract(arguments.reference, arguments.design)
        abstract = read_abstract(arguments.abstract, arguments.design)
    except (OSError, ValueError, IndexError) as error:
        print(f'FAIL abstract comparison: {error}')
        return 1

    faults = []
    if reference['size'] != abstract['size']:
        faults.append(f'SIZE {" BY ".join(abstract["size"] or ())}, {" BY ".join(reference["size"] or ())} in the reference')
    if reference['obstructions'] != abstract['obstructions']:
        faults.append(f'obstructions on {sorted(abstract["obstructions"])}, {sorted(reference["obstructions"])} in the reference')

    def names(pins, supply):
        return {name for name, pin in pins.items() if (pin['use'] in SUPPLY) == supply}

    groups = []
    for label, supply in (('signal pin', False), ('tap pin', True)):
        wanted = names(reference['pins'], supply) | names(abstract['pins'], supply)
        same, found = compare_pins(reference['pins'], abstract['pins'], wanted, label)
        groups.append(f'{same} of {len(wanted)} {label}s equal in direction, use, layers and shapes')
        faults += found
    taps = {name: sum(len(port) for port in pin['ports']) for name, pin in abstract['pins'].items() if pin['use'] in SUPPLY}
    groups.append('tap shapes: ' + ', '.join(f'{name} {count}' for name, count in sorted(taps.items())))
    if not taps:
        faults.append('no supply pin')
    if not names(reference['pins'], False):
        faults.append('the reference has no signal pin')

    antenna, figures, held = compare_antenna(reference['pins'], abstract['pins'], arguments.equal)
    if arguments.equal:
        groups.append(f'antenna figures: {figures} on {held} pins, each equal to the reference')
    else:
        groups.append(f'antenna figures: {figures} on {held} pins, cell figures at most {ANTENNA_SHARE:.0%} lower and '
                      f'wiring figures at most {ANTENNA_SHARE:.0%} higher than the reference, or {ANTENNA_FLOOR:g}')
    if not figures:
        faults.append('the reference has no antenna figure')
    faults += antenna

    for line in groups:
        print(f'     {line}')
    for fault in faults[:40]:
        print(f'     {fault}')
    if len(faults) > 40:
        print(f'     and {len(faults) - 40} more')
    if faults:
        print(f'FAIL abstract comparison: {len(faults)} differences in size, obstruction layers, pins, taps and antenna figures')
        return 1
    print(f'PASS abstract comparison: size, obstruction layers, {len(abstract["pins"])} pins, their shapes and their antenna '
          'figures as in the reference')
    return 0


if __name__ == '__main__':
    sys.exit(main())
