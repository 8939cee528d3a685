#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

STATUSES = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
# half the side of the piece of kept wire that a branch is routed to, in database units
TAP_REACH = 1000


class Tech:
    """Routing and cut layers, default widths and via shapes of the technology LEF."""

    def __init__(self, path):
        self.layers = {}
        self.order = []
        self.vias = {}
        block = None
        name = None
        via_layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split('#')[0].replace(';', ' ; ').split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key == 'LAYER':
                    block, name = 'layer', words[1]
                    self.layers[name] = {'type': None, 'width': 0, 'extension': None}
                    self.order.append(name)
                elif key == 'VIA' and len(words) > 1:
                    block, name = 'via', words[1]
                    self.vias[name] = []
                elif key in ('PROPERTYDEFINITIONS', 'UNITS', 'SPACING'):
                    block, name = 'other', words[0]
                elif key in ('VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE'):
                    block, name = 'other', words[1]
                continue
            if key == 'END' and len(words) > 1 and words[1] == name:
                block = name = None
            elif block == 'layer':
                layer = self.layers[name]
                if key == 'TYPE':
                    layer['type'] = words[1]
                elif key == 'WIDTH' and len(words) == 3:
                    layer['width'] = round(float(words[1]) * 1000)
                elif key == 'WIREEXTENSION':
                    layer['extension'] = round(float(words[1]) * 1000)
            elif block == 'via':
                if key == 'LAYER':
                    via_layer = words[1]
                elif key == 'RECT':
                    self.vias[name].append((via_layer, [round(float(value) * 1000) for value in words[1:5]]))

    def is_routing(self, layer):
        return self.layers.get(layer, {}).get('type') == 'ROUTING'

    def via_metals(self, via):
        return [layer for layer in dict.fromkeys(layer for layer, _ in self.vias[via]) if self.is_routing(layer)]


class Element:
    """A segment, via, patch or virtual wire of a net. Its text is a statement of its own, and its
    key names it whatever layer the statement that holds it stands on."""

    def __init__(self, kind, status, text, shapes, key=None):
        self.kind = kind
        self.status = status
        self.text = text
        self.key = key or text
        self.shapes = shapes

    def layers(self):
        return {layer for layer, _ in self.shapes}

    def identity(self):
        return f'{self.status} {self.key}'


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap_area(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    return max(0, a[0] - b[2], b[0] - a[2]) + max(0, a[1] - b[3], b[1] - a[3])


class Net:
    """A net's entry of the NETS section: header lines, pins and wiring statements."""

    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.header = []
        self.statements = []
        status = None
        for index, line in enumerate(lines):
            text = line.strip()
            if index == len(lines) - 1:
                text = text[:-1].rstrip()
            words = text.split(None, 2)
            if len(words) > 1 and words[0] == '+' and words[1] in STATUSES:
                status = words[1]
                self.statements.append((status, words[2] if len(words) > 2 else ''))
            elif words and words[0] == 'NEW' and status:
                self.statements.append((status, text[3:].strip()))
            elif status:
                raise ValueError(f'net {name}: cannot read the wiring line {line!r}')
            else:
                self.header.append(line)
        tokens = ' '.join(self.header).replace(';', ' ').split()
        self.pins = []
        self.rule = None
        index = 2
        while index < len(tokens):
            if tokens[index] == '(':
                self.pins.append(f'{tokens[index + 1]}/{tokens[index + 2]}')
                index += 4
            elif tokens[index:index + 2] == ['+', 'NONDEFAULTRULE']:
                self.rule = tokens[index + 2]
                index += 3
            else:
                index += 1

    def header_lines(self):
        lines = list(self.header)
        if not self.statements:
            lines[-1] = re.sub(r'\s*;\s*$', '', lines[-1])
        return lines


class Design:
    """A DEF file as lines, with its nets and non-default rules."""

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines()
        self.nets = {}
        self.order = []
        self.rules = defaultdict(dict)
        self.sections = {}
        section = None
        start = None
        rule = None
        entry = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS'] and words[3] != '1000':
                raise ValueError(f'{path}: {words[3]} units a micron, where the LEF is read at 1000')
            if section is None:
                if words[0] in ('NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
                    section, start = words[0], number
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                self.sections[section] = (start, number)
                section = None
            elif section == 'NONDEFAULTRULES':
                if words[0] == '-':
                    rule = words[1]
                elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
                    self.rules[rule][words[2]] = int(words[words.index('WIDTH') + 1])
            elif section == 'NETS':
                if words[0] == '-' and entry is None:
                    entry = (words[1], number)
                if entry and line.rstrip().endswith(';'):
                    self.nets[entry[0]] = Net(entry[0], self.lines[entry[1]:number + 1])
                    self.order.append(entry[0])
                    entry = None

    def components(self):
        start, end = self.sections['COMPONENTS']
        cells = {}
        for line in self.lines[start + 1:end]:
            words = line.replace(';', ' ').split()
            if words and words[0] == '-':
                place = None
                if '(' in words:
                    at = words.index('(')
                    place = ' '.join([words[at - 1], words[at + 1], words[at + 2], words[at + 4]])
                cells[words[1]] = (words[2], place)
        return cells

    def outside_nets(self):
        start, end = self.sections['NETS']
        return self.lines[:start] + self.lines[end:]


def parse_statement(tech, design, net, status, text):
    """Elements of one wiring statement."""
    words = text.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = words[0]
    index = 1
    taper = ''
    style = ''
    while index < len(words) and words[index] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
        if words[index] == 'TAPER':
            taper = ' TAPER'
            index += 1
        else:
            style += f' {words[index]} {words[index + 1]}'
            index += 2
    elements = []
    point = None
    while index < len(words):
        word = words[index]
        if word in ('(', 'VIRTUAL'):
            virtual = word == 'VIRTUAL'
            start = index + 1 if virtual else index
            end = words.index(')', start)
            values = words[start + 1:end]
            if len(values) != 2:
                raise ValueError(f'net {net.name}: a point with an extension is not read: {text!r}')
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            if virtual:
                elements.append(Element('virtual', status, f'{layer} ( {point[0]} {point[1]} ) VIRTUAL ( {x} {y} )',
                                        []))
            elif point is not None and (x, y) != point:
                (x1, y1), (x2, y2) = sorted([point, (x, y)])
                box = segment_box(tech, design, net, layer, taper, x1, y1, x2, y2)
                elements.append(Element('segment', status, f'{layer}{taper}{style} ( {x1} {y1} ) ( {x2} {y2} )',
                                        [(layer, box)]))
            point = (x, y)
            index = end + 1
        elif word == 'RECT':
            values = [int(value) for value in words[index + 2:index + 6]]
            box = [point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]]
            rect = ' '.join(words[index + 2:index + 6])
            elements.append(Element('patch', status, f'{layer} ( {point[0]} {point[1]} ) RECT ( {rect} )',
                                    [(layer, box)]))
            index += 7
        else:
            if word not in tech.vias:
                raise ValueError(f'net {net.name}: unknown via {word} in {text!r}')
            shapes = [(via_layer, [point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]])
                      for via_layer, box in tech.vias[word]]
            elements.append(Element('via', status, f'{layer} ( {point[0]} {point[1]} ) {word}', shapes,
                                    key=f'{word} ( {point[0]} {point[1]} )'))
            metals = tech.via_metals(word)
            if layer in metals:
                layer = metals[1 - metals.index(layer)]
            index += 1
    if point is not None and not elements:
        box = segment_box(tech, design, net, layer, taper, *point, *point)
        elements.append(Element('segment', status, f'{layer}{taper}{style} ( {point[0]} {point[1]} )',
                                [(layer, box)]))
    return elements


def segment_box(tech, design, net, layer, taper, x1, y1, x2, y2):
    width = tech.layers[layer]['width']
    extension = tech.layers[layer]['extension']
    if net.rule and not taper and layer in design.rules[net.rule]:
        width = design.rules[net.rule][layer]
        extension = None
    half = width // 2
    reach = half if extension is None else extension
    if y1 == y2:
        return [x1 - reach, y1 - half, x2 + reach, y2 + half]
    return [x1 - half, y1 - reach, x2 + half, y2 + reach]


def net_elements(tech, design, net):
    return [element for status, text in net.statements for element in parse_statement(tech, design, net, status, text)]


def statements_of(tech, design, net, elements):
    """Statements for these elements of a net: a statement all of whose elements stay is kept as it
    is, and the rest stand as statements of their own."""
    wanted = Counter(element.identity() for element in elements)
    out = []
    for status, text in net.statements:
        members = parse_statement(tech, design, net, status, text)
        if all(wanted[element.identity()] > 0 for element in members):
            out.append((status, text))
            for element in members:
                wanted[element.identity()] -= 1
            continue
        for element in members:
            if wanted[element.identity()] > 0:
                out.append((status, element.text))
                wanted[element.identity()] -= 1
    return out


def entry_lines(net, statements):
    lines = net.header_lines()
    for index, (status, text) in enumerate(statements):
        if index == 0 or status != statements[index - 1][0]:
            lines.append(f'      + {status} {text}')
        else:
            lines.append(f'      NEW {text}')
    lines[-1] = lines[-1].rstrip() + ' ;'
    return lines


def write_design(base, entries, path):
    """The base DEF with the entries of the given nets replaced, and new nets added at the end."""
    start, end = base.sections['NETS']
    new = [name for name in entries if name not in base.nets]
    out = []
    skip = False
    for number, line in enumerate(base.lines):
        if number == start:
            out.append(f'NETS {len(base.order) + len(new)} ;')
            continue
        if start < number < end:
            words = line.split()
            if not skip and words and words[0] == '-' and words[1] in entries:
                out.extend(entries[words[1]])
                skip = not line.rstrip().endswith(';')
                continue
            if skip:
                skip = not line.rstrip().endswith(';')
                continue
        if number == end:
            for name in new:
                out.extend(entries[name])
        out.append(line)
    Path(path).write_text('\n'.join(out) + '\n')


def read_changes(path):
    changes = {}
    for line in Path(path).read_text().splitlines():
        name, kind, gained, lost = line.split('\t')
        changes[name] = {'kind': kind, 'gained': gained.split(), 'lost': lost.split()}
    return changes


def read_pins(path):
    pins = defaultdict(lambda: defaultdict(list))
    for line in Path(path).read_text().splitlines():
        net, state, pin, layer, *box = line.split('\t')
        pins[net][state].append((pin, layer, [int(value) for value in box]))
    return pins


def touches(element, pins):
    return any(layer == pin_layer and overlap(box, pin_box)
               for layer, box in element.shapes for _, pin_layer, pin_box in pins)


def links_of(tech, elements, strict=False):
    """Pairs of elements whose metal touches, or with strict, overlaps over some area."""
    by_layer = defaultdict(list)
    for index, element in enumerate(elements):
        for layer, box in element.shapes:
            if tech.is_routing(layer):
                by_layer[layer].append((box, index))
    links = defaultdict(set)
    for items in by_layer.values():
        items.sort(key=lambda item: item[0][0])
        for position, (box, index) in enumerate(items):
            for other_box, other in items[position + 1:]:
                if other_box[0] > box[2]:
                    break
                if other != index and (overlap_area if strict else overlap)(box, other_box):
                    links[index].add(other)
                    links[other].add(index)
    return links


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def prune(tech, elements, kept_pins, lost_pins, held):
    """The elements left once the stubs of the lost pins are taken away: what touches a lost pin
    goes, then every dead end that touches no kept pin, one after the other. Wire on a held layer,
    and what touches it, stays. Pieces join where they overlap, since a patch that fills a notch
    only abuts the pieces beside it, and a patch stays while a piece that it touches stays."""
    links = links_of(tech, elements, strict=True)
    touching_links = links_of(tech, elements)
    pieces = [index for index, element in enumerate(elements) if element.kind != 'patch']
    neighbours = {index: {other for other in links[index] if elements[other].kind != 'patch'} for index in pieces}
    for index, element in enumerate(elements):
        if element.kind == 'patch':
            touching = [other for other in links[index] if elements[other].kind != 'patch']
            for other in touching:
                neighbours[other].update(touching)
                neighbours[other].discard(other)

    is_held = [bool(element.layers() & held) for element in elements]
    protected = set()
    removed = set()
    for index in pieces:
        if touches(elements[index], lost_pins):
            removed.add(index)
        elif is_held[index] or touches(elements[index], kept_pins) or any(is_held[other] for other in links[index]):
            protected.add(index)

    # A piece is a dead end when the pieces around it still touch one another without it.
    def dead_end(index):
        around = neighbours[index] - removed
        if len(around) <= 1:
            return True
        first = next(iter(around))
        reached = {first}
        stack = [first]
        while stack:
            for other in neighbours[stack.pop()] & around:
                if other not in reached:
                    reached.add(other)
                    stack.append(other)
        return reached == around

    queue = [index for index in pieces if index not in protected]
    while queue:
        index = queue.pop()
        if index in removed or index in protected or not dead_end(index):
            continue
        removed.add(index)
        queue.extend(neighbours[index] - removed)
    return [element for index, element in enumerate(elements)
            if (element.kind == 'patch' and any(other not in removed for other in touching_links[index]
                                                 if elements[other].kind != 'patch')
                and not touches(element, lost_pins))
            or (element.kind != 'patch' and index not in removed)]


def nearest_tap(kept, kept_pins, gained_pins, tap_layers):
    """The piece of kept wire, or else the kept pin, nearest to a gained pin."""
    best = None
    for element in kept:
        for layer, box in element.shapes:
            if layer in tap_layers:
                for _, _, pin_box in gained_pins:
                    if best is None or gap(box, pin_box) < best[0]:
                        best = (gap(box, pin_box), 'wire', layer, box, pin_box)
    # a kept pin serves only where it is nearer than any wire by more than the reach, since the
    # branch would leave the pin's own via as a stub
    for pin, _, box in kept_pins:
        for _, _, pin_box in gained_pins:
            if best is None or gap(box, pin_box) + TAP_REACH < best[0]:
                best = (gap(box, pin_box), 'pin', pin, box, pin_box)
    if best is None:
        return None
    distance, mode, where, box, pin_box = best
    if mode == 'pin':
        return mode, where, distance
    x = min(max((pin_box[0] + pin_box[2]) // 2, box[0]), box[2])
    y = min(max((pin_box[1] + pin_box[3]) // 2, box[1]), box[3])
    tap = [max(box[0], x - TAP_REACH), max(box[1], y - TAP_REACH), min(box[2], x + TAP_REACH),
           min(box[3], y + TAP_REACH)]
    return mode, ' '.join([where] + [str(value) for value in tap]), distance


def held_layers(args):
    return set(args.held.split())


def covers(tech, routing, element, pin):
    """Whether the element has metal on the routing layer just above a pin's layer over the pin,
    where it shuts off the pin's access."""
    _, pin_layer, pin_box = pin
    if pin_layer not in routing or routing.index(pin_layer) + 1 >= len(routing):
        return False
    above = routing[routing.index(pin_layer) + 1]
    return any(layer == above and overlap_area(box, pin_box) > 0 for layer, box in element.shapes)


def command_prune(args):
    tech = Tech(args.tech_lef)
    held = held_layers(args)
    routing = [layer for layer in tech.order if tech.is_routing(layer)]
    tap_layers = set(routing[1:]) - held
    base = Design(args.input)
    connected = Design(args.connected)
    changes = read_changes(args.changes)
    pins = read_pins(args.pins)
    entries = {}
    taps = []
    whole = []
    for name, change in changes.items():
        net = connected.nets[name]
        elements = net_elements(tech, connected, net)
        kept = prune(tech, elements, pins[name]['kept'], pins[name]['lost'], held) if change['lost'] else elements
        # A strap that runs on over a pin which leaves the net, as a tie's strap runs from cell to
        # cell, shuts that pin off from its new net. Such a net has no stub to lose: it is routed
        # again whole, provided that no held layer carries it.
        if change['lost'] and any(covers(tech, routing, element, pin) for element in kept
                                  for pin in pins[name]['lost']):
            if any(element.layers() & held for element in elements):
                sys.exit(f'metal wiring: {name} runs over a pin that it loses and reaches a held layer')
            kept = []
            whole.append(name)
            entries[name] = entry_lines(net, statements_of(tech, connected, net, kept))
            taps.append('\t'.join([name, 'all', '', '']))
            continue
        entries[name] = entry_lines(net, statements_of(tech, connected, net, kept))
        if not change['gained']:
            continue
        tap = nearest_tap(kept, pins[name]['kept'], pins[name]['gained'], tap_layers)
        if change['kind'] == 'new' or tap is None:
            taps.append('\t'.join([name, 'all', '', '']))
        else:
            # The kept wiring is held, as every other net's is, and the branch is routed to its
            # nearest piece: left to complete the net, the router moved kept wire of a tie.
            taps.append('\t'.join([name, *tap[:2], str(tap[2])]))
    write_design(base, entries, args.output)
    Path(args.taps).write_text(''.join(f'{line}\n' for line in taps))
    print(f'metal wiring: {len(changes)} nets pruned where they lose pins, {len(taps)} to route')
    if whole:
        print(f'metal wiring: routed again whole, their wire running over a pin that leaves them: {", ".join(whole)}')


def vertices(tech, element):
    """The points of an element, on each metal layer that it has there: a segment's two ends, a
    via's centre on both its metals. Patches have none, since they carry no current."""
    words = element.text.replace('(', ' ( ').replace(')', ' ) ').split()
    points = [(int(words[index + 1]), int(words[index + 2])) for index, word in enumerate(words) if word == '(']
    if element.kind == 'segment':
        return [(words[0], point) for point in points]
    if element.kind == 'via':
        return [(layer, points[0]) for layer in tech.via_metals(words[-1])]
    return []


def joins(tech, kept, added, tap):
    """Segments on the tap's layer from the branch's landing point to the nearest point of the
    kept wire. A branch that lands on kept metal between its points touches it only as shapes,
    which extraction does not join, so the two are joined at points of their own."""
    layer, *box = tap.split()
    box = [int(value) for value in box]
    inside = [point for element in added for metal, point in vertices(tech, element)
              if metal == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
    anchors = [point for element in kept for metal, point in vertices(tech, element) if metal == layer]
    if not inside or not anchors:
        return None
    landing, anchor = min(((point, other) for point in inside for other in anchors),
                          key=lambda pair: abs(pair[0][0] - pair[1][0]) + abs(pair[0][1] - pair[1][1]))
    if landing == anchor:
        return []
    (x1, y1), (x2, y2) = landing, anchor
    lines = []
    if x1 != x2:
        lines.append(f'{layer} ( {x1} {y1} ) ( {x2} * )')
    if y1 != y2:
        lines.append(f'{layer} ( {x2} {y1} ) ( * {y2} )')
    return lines


def command_splice(args):
    tech = Tech(args.tech_lef)
    held = held_layers(args)
    base = Design(args.input)
    patched = Design(args.patched)
    routed = Design(args.routed)
    changes = read_changes(args.changes)
    taps = dict(line.split('\t')[:2] for line in Path(args.taps).read_text().splitlines())
    tap_boxes = {line.split('\t')[0]: line.split('\t')[2] for line in Path(args.taps).read_text().splitlines()}
    entries = {}
    for name in changes:
        net = patched.nets[name]
        statements = list(net.statements)
        if name in taps:
            if name not in routed.nets or not routed.nets[name].statements:
                sys.exit(f'metal wiring: the router left {name} without wires')
            branch = routed.nets[name]
            kept = {element.key for element in net_elements(tech, patched, net)}
            branch_keys = {element.key for element in net_elements(tech, routed, branch)}
            if taps[name] == 'keep' and not kept <= branch_keys:
                sys.exit(f'metal wiring: the router moved kept wire of {name}: {sorted(kept - branch_keys)[0]}')
            added = [element for element in net_elements(tech, routed, branch) if element.key not in kept]
            wrong = [element.text for element in added if element.layers() & held]
            if wrong:
                sys.exit(f'metal wiring: the branch of {name} lies on a held layer: {wrong[0]}')
            statements += [('ROUTED', text) for _, text in statements_of(tech, routed, branch, added)]
            if taps[name] == 'wire':
                joined = joins(tech, net_elements(tech, patched, net), added, tap_boxes[name])
                if joined is None:
                    sys.exit(f'metal wiring: the branch of {name} has no point in its tap {tap_boxes[name]}')
                statements += [('ROUTED', text) for text in joined]
        entries[name] = entry_lines(net, statements)
    write_design(base, entries, args.output)
    print(f'metal wiring: {len(entries)} nets spliced into {args.output}')


def wiring(tech, design, net):
    return Counter(element.identity() for element in net_elements(tech, design, net))


def length_by_layer(tech, design, net, identities):
    lengths = Counter()
    for element in net_elements(tech, design, net):
        if element.identity() in identities and element.kind == 'segment':
            numbers = [int(value) for value in re.findall(r'-?\d+', element.text.split('(', 1)[1])]
            if len(numbers) == 4:
                lengths[element.text.split()[0]] += abs(numbers[2] - numbers[0]) + abs(numbers[3] - numbers[1])
    return lengths


def is_connected(tech, elements, pins):
    """Whether the wiring joins every pin of the net in one piece of metal. Patches fill notches
    and carry no current: extraction joins no two pieces through a patch alone, so neither does
    this."""
    names = sorted({pin for pin, _, _ in pins})
    if len(names) < 2:
        return True, []
    items = [element for element in elements if element.kind != 'patch'] + \
        [Element('pin', '', pin, [(layer, box)]) for pin, layer, box in pins]
    groups = Groups(len(items))
    for index, others in links_of(tech, items).items():
        for other in others:
            groups.join(index, other)
    pin_groups = defaultdict(set)
    for index, item in enumerate(items):
        if item.kind == 'pin':
            pin_groups[item.text].add(groups.find(index))
    first = pin_groups[names[0]]
    apart = [name for name in names[1:] if not pin_groups[name] & first]
    return not apart, apart


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split('\t')
        counts[key] = int(value)
    return counts


def command_compare(args):
    tech = Tech(args.tech_lef)
    held = held_layers(args)
    before = Design(args.input)
    after = Design(args.output)
    changes = read_changes(args.changes)
    pins = read_pins(args.pins)
    failures = []
    lines = [f'change {args.change}', f'start {args.input}']

    # cells
    cells_before = before.components()
    cells_after = after.components()
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    common = set(cells_before) & set(cells_after)
    resized = sorted(name for name in common if cells_before[name][0] != cells_after[name][0])
    moved = sorted(name for name in common if cells_before[name][1] != cells_after[name][1])
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        lines.append(f'cells_{label} {len(names)}')
        if names:
            failures.append(f'{len(names)} cells {label}, such as {names[0]}')
    outside = [number for number, (old, new) in enumerate(zip(before.outside_nets(), after.outside_nets()))
               if old != new]
    if len(before.outside_nets()) != len(after.outside_nets()) or outside:
        failures.append('the DEF differs outside its nets')
    lines.append(f'lines_outside_nets_differing {len(outside)}')

    # nets whose wiring or pins differ
    rerouted = []
    repinned = []
    held_changed = []
    for name in sorted(set(before.order) | set(after.order)):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old is None or new is None:
            if old is not None:
                failures.append(f'net {name} is gone')
            if new is not None and new.statements:
                rerouted.append(name)
            continue
        if old.lines == new.lines:
            continue
        if sorted(old.pins) != sorted(new.pins):
            repinned.append(name)
        old_wiring = wiring(tech, before, old)
        new_wiring = wiring(tech, after, new)
        if old_wiring != new_wiring:
            rerouted.append(name)
            difference = (old_wiring - new_wiring) + (new_wiring - old_wiring)
            elements = [element for element in net_elements(tech, before, old) + net_elements(tech, after, new)
                        if element.identity() in difference and element.layers() & held]
            if elements:
                held_changed.append((name, elements[0].text))
    listed = sorted(changes)
    lines.append(f'nets_changed {len(listed)}')
    lines.append(f'nets_rerouted {len(rerouted)}')
    if rerouted != listed:
        failures.append('the nets whose wiring differs are not the changed nets: '
                        f'{sorted(set(rerouted) - set(listed))} more, {sorted(set(listed) - set(rerouted))} fewer')
    extra_pins = sorted(set(repinned) - set(listed))
    if extra_pins:
        failures.append(f'pins moved on nets outside the change: {extra_pins}')
    lines.append(f'held_layers {" ".join(sorted(held, key=tech.order.index))}')
    lines.append(f'nets_with_held_layers_changed {len(held_changed)}')
    for name, text in held_changed:
        failures.append(f'net {name} changed on a held layer: {text}')

    # each changed net
    taps = {}
    for line in Path(args.taps).read_text().splitlines():
        name, mode, where, distance = line.split('\t')
        taps[name] = (mode, where, distance)
    counts = read_counts(args.checks)
    for name in listed:
        change = changes[name]
        kind = 'new' if change['kind'] == 'new' else ', '.join(
            [f'gained {len(change["gained"])}'] * bool(change['gained']) + [f'lost {len(change["lost"])}'] *
            bool(change['lost']))
        old = before.nets.get(name)
        new = after.nets[name]
        old_wiring = wiring(tech, before, old) if old else Counter()
        new_wiring = wiring(tech, after, new)
        gone = length_by_layer(tech, before, old, set(old_wiring - new_wiring)) if old else Counter()
        grown = length_by_layer(tech, after, new, set(new_wiring - old_wiring))
        layers = sorted({layer for element in net_elements(tech, after, new)
                         if element.identity() in (new_wiring - old_wiring)
                         for layer in element.layers() if element.kind != 'via' or not tech.is_routing(layer)},
                        key=tech.order.index)
        joined, apart = is_connected(tech, net_elements(tech, after, new), pins[name]['kept'] + pins[name]['gained'])
        lines.append(f'net {name} {kind}, wire added {sum(grown.values()) / 1000:.2f} um, '
                     f'removed {sum(gone.values()) / 1000:.2f} um, layers added {" ".join(layers) or "none"}, '
                     f'router violations {counts.get("drc " + name, -1)}, '
                     f'antenna violations {counts.get("antenna " + name, -1)}, {"joined" if joined else "open"}')
        if name in taps:
            mode, where, distance = taps[name]
            nearest = f'{int(distance or 0) / 1000:.2f} um from the nearest kept {"pin" if "/" in where else "wire"} {where}'
            lines.append('  ' + {'all': 'routed whole',
                                 'keep': f'completed by the router on its kept wiring, gained pins {nearest}',
                                 'wire': f'branch routed onto held kept wire, {nearest}',
                                 'pin': f'branch routed to a kept pin, the kept wiring held, {nearest}'}[mode])
        if not joined:
            failures.append(f'net {name} leaves pins {apart} apart')
        wrong = sorted(set(layers) & held)
        if wrong:
            failures.append(f'net {name} gained wire on {wrong}')
        for check in ('drc', 'antenna'):
            if counts.get(f'{check} {name}', -1) != 0:
                failures.append(f'net {name}: {check} count {counts.get(check + " " + name, "missing")}')

    # The scratch route's own count is only told: it holds wiring against pins that the scratch
    # design sets apart, and the check of the spliced design judges the result.
    lines.append(f'route_violations_scratch {counts.get("route", -1)}')
    for key in ('drc_design', 'antenna_design'):
        value = counts.get(key, -1)
        lines.append(f'{key} {value}')
        if value != 0:
            failures.append(f'{key} count {value if value >= 0 else "missing"}')

    # the database written from the DEF holds the same wiring
    if args.readback:
        readback = Design(args.readback)
        differing = [name for name in after.order
                     if name not in readback.nets
                     or sorted(after.nets[name].pins) != sorted(readback.nets[name].pins)
                     or (after.nets[name].lines != readback.nets[name].lines
                         and wiring(tech, after, after.nets[name]) != wiring(tech, readback, readback.nets[name]))]
        lines.append(f'database_nets_differing {len(differing)}')
        if differing:
            failures.append(f'the database differs from the DEF on {len(differing)} nets, such as {differing[0]}')
    if args.started:
        lines.append(f'seconds {time.time() - float(Path(args.started).read_text()):.0f}')
    lines.append(f'result {"FAIL" if failures else "PASS"}')
    lines += [f'failed {failure}' for failure in failures]
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--held', required=True, help='held layers, space separated')
    commands = parser.add_subparsers(dest='command', required=True)
    prune_parser = commands.add_parser('prune')
    splice_parser = commands.add_parser('splice')
    compare_parser = commands.add_parser('compare')
    for sub in (prune_parser, splice_parser, compare_parser):
        sub.add_argument('--input', required=True)
        sub.add_argument('--changes', required=True)
        sub.add_argument('--taps', required=True)
    prune_parser.add_argument('--connected', required=True)
    prune_parser.add_argument('--pins', required=True)
    prune_parser.add_argument('--output', required=True)
    splice_parser.add_argument('--patched', required=True)
    splice_parser.add_argument('--routed', required=True)
    splice_parser.add_argument('--output', required=True)
    compare_parser.add_argument('--output', required=True)
    compare_parser.add_argument('--pins', required=True)
    compare_parser.add_argument('--checks', required=True)
    compare_parser.add_argument('--change', required=True)
    compare_parser.add_argument('--readback')
    compare_parser.add_argument('--started')
    compare_parser.add_argument('--report', required=True)
    args = parser.parse_args()
    {'prune': command_prune, 'splice': command_splice, 'compare': command_compare}[args.command](args)


if __name__ == '__main__':
    main()
