#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

NETS = ('VDD', 'VSS')
LAYER = r'(?:Metal\d|TopMetal\d|Via\d|TopVia\d)'


class Failure(Exception):
    pass


def workload(run, layout):
    """Workload, peak window and power corner of a sign-off run that judged this layout."""
    report = json.loads((run / 'report.json').read_text())
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest not in [value for key, value in report.get('inputs', {}).items() if key.endswith('.def')]:
        raise Failure(f'{run}/report.json has judged another layout than {layout}')
    power = report.get('checks', {}).get('power')
    if not power:
        raise Failure(f'{run}/report.json has no power check')
    total = next((item['text'] for item in power.get('items', []) if item.get('name') == 'total'), '')
    found = re.search(r'([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)', total)
    if not found:
        raise Failure(f'{run}/report.json: power total not read: {total!r}')
    window = None
    for note in power.get('notes', []):
        window = window or re.search(r'activity is counted from ([\d.]+) to ([\d.]+) ns', note)
    if not window:
        raise Failure(f'{run}/report.json: no peak window among the power notes')
    milliwatts = report.get('figures', {}).get('power_mw')
    if milliwatts is None:
        raise Failure(f'{run}/report.json has no power_mw figure')
    return {'run': run, 'power_mw': float(milliwatts), 'workload': found.group(2), 'mode': found.group(3),
            'corner': found.group(4), 'from_ns': float(window.group(1)), 'to_ns': float(window.group(2)),
            'checks': report['checks'], 'verdict': report.get('verdict')}


def header(load):
    return [f'sign-off run {load["run"]} (verdict {load["verdict"]})',
            f'workload {load["workload"]}, peak window {load["from_ns"]:.0f} to {load["to_ns"]:.0f} ns, '
            f'mode {load["mode"]}, power {load["power_mw"]:.2f} mW at the {load["corner"]} corner']


def ir_report(args):
    run = Path(args.run)
    load = workload(run, args.layout)
    lines = header(load)
    supply = None
    drops = {}
    for net in NETS:
        log = (run / 'ir' / f'{net}.log').read_text()
        found = re.search(r'Supply voltage\s*:\s*([\d.eE+-]+)\s*V', log)
        if not found:
            raise Failure(f'{run}/ir/{net}.log has no supply voltage line')
        if net == 'VDD':
            supply = float(found.group(1))
        worst = None
        with open(run / 'ir' / f'{net}.voltage.csv') as text:
            reader = csv.DictReader(text)
            if not reader.fieldnames or 'Voltage' not in reader.fieldnames:
                raise Failure(f'{run}/ir/{net}.voltage.csv: columns {reader.fieldnames}')
            for row in reader:
                volts = float(row['Voltage'])
                if worst is None or (volts < worst[0] if net == 'VDD' else volts > worst[0]):
                    worst = (volts, row['Instance'])
        if worst is None:
            raise Failure(f'{run}/ir/{net}.voltage.csv has no node')
        # the worst node may be a filler's pin, so the place is the one the ir check names
        item = next((item.get('text', '') for item in load['checks'].get('ir', {}).get('items', [])
                     if item.get('name') == f'drop/{net}'), '')
        place = re.search(r' at (\S+) \(([\d.]+), ([\d.]+)\)', item)
        if not place:
            raise Failure(f'{run}/report.json: the place of the worst {net} drop is not read: {item!r}')
        drops[net] = (worst[0], place.group(1), float(place.group(2)), float(place.group(3)))
    if not supply:
        raise Failure('no VDD supply voltage')

    limit = args.limit_pct
    factor = args.power_factor
    lines.append(f'static drop from the ten taps as ideal sources; limit {limit:g}% of {supply:.2f} V at '
                 f'{factor:g} x peak power, so {limit / factor:.2f}% at peak power')
    lines.append(f'{"rail":<5} {"at peak":>17} {f"at {factor:g} x peak":>17} {"left for the chip":>18}  worst place')
    failures = []
    worst_pct = 0.0
    for net in NETS:
        volts, instance, x, y = drops[net]
        drop = (supply - volts) if net == 'VDD' else volts
        raised = drop * factor
        pct = 100.0 * drop / supply
        raised_pct = 100.0 * raised / supply
        worst_pct = max(worst_pct, raised_pct)
        left = limit - raised_pct
        lines.append(f'{net:<5} {1000 * drop:7.2f} mV {pct:5.2f}% {1000 * raised:7.2f} mV {raised_pct:5.2f}% '
                     f'{10 * left * supply:8.2f} mV {left:5.2f}%  {instance} ({x:.2f}, {y:.2f})')
        if raised_pct > limit:
            failures.append(f'{net} drops {raised_pct:.2f}% at {factor:g} x peak power, over {limit:g}%')
    lines.append(f'the drop scales with the load current, so the {factor:g} x figures are the peak figures times {factor:g}; '
                 f'sign-off\'s ir check on this run: {load["checks"].get("ir", {}).get("status", "not run")}')
    print('\n'.join(lines))
    if failures:
        for failure in failures:
            print('  ' + failure)
        print(f'FAIL static IR drop: {len(failures)} rails over {limit:g}% at {factor:g} x peak power')
        return 1
    print(f'PASS static IR drop: worst rail {worst_pct:.2f}% of {supply:.2f} V at {factor:g} x peak power, limit {limit:g}%')
    return 0


def em_report(args):
    run = Path(args.run)
    load = workload(run, args.layout)
    text = Path(args.em).read_text().splitlines()
    lines = header(load)
    try:
        return em_lines(args, run, load, text, lines)
    except Failure:
        print('\n'.join(lines))
        raise


def em_lines(args, run, load, text, lines):

    # the run that the current check read must be this one
    first = next((line for line in text if line.startswith('peak power ')), None)
    found = re.match(r'peak power ([\d.]+) mW: .* of run (\S+), ', first or '')
    if not found:
        raise Failure(f'{args.em}: no peak power line')
    if not os.path.samefile(found.group(2), run):
        raise Failure(f'{args.em} read the run {found.group(2)}, not {run}')
    limits = next((line for line in text if line.startswith('limits, ')), None)
    if limits is None:
        raise Failure(f'{args.em}: no limits line')
    lines.append(f'current check at {float(found.group(1)):.2f} mW; {limits}')

    # worst element of each layer
    rows = []
    start = next((number for number, line in enumerate(text) if re.match(r'layer\s+net\s+kind\s+worst', line)), None)
    if start is None:
        raise Failure(f'{args.em}: no table of the worst element of each layer')
    lines.append(text[start])
    for line in text[start + 1:]:
        row = re.match(rf'({LAYER})\s+(VDD|VSS)\s+.*?([\d.]+)%', line)
        if not row:
            break
        rows.append((row.group(1), float(row.group(3))))
        lines.append(line)
    if not rows:
        raise Failure(f'{args.em}: the table of the worst element of each layer is empty')

    # power at which each layer reaches its limit
    reach = {}
    for line in text:
        if line.startswith(('peak power ', 'limits, ')):
            continue
        for layer, milliwatts in re.findall(rf'\b({LAYER})\b[^,;]*?\b([\d.]+)\s*mW\b', line):
            reach.setdefault(layer, float(milliwatts))
    missing = [layer for layer, _ in rows if layer not in reach]
    if missing:
        raise Failure(f'{args.em}: no power at the limit for {", ".join(missing)}')
    lines.append('power at which the worst element of each layer reaches its limit:')
    for layer, ratio in rows:
        lines.append(f'  {layer:<10} {reach[layer]:8.1f} mW  ({ratio:.1f}% of the limit at {load["power_mw"]:.2f} mW)')

    # current at each tap, placed by the sources of the sign-off configuration
    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get('power', {}).get('sources', {})
    taps = {net: [] for net in NETS}
    block = False
    for line in text:
        current = re.search(r'([\d.]+)\s*mA\b(?!/)', line)
        net = re.search(r'\b(VDD|VSS)\b', line)
        if re.search(r'\btap\b', line, re.I) and net and current:
            found = True
        elif re.search(r'\btaps?\b', line, re.I) and not current:
            # a heading, with one tap a line below it
            block = True
            continue
        elif block and re.match(r'\s*(VDD|VSS)\b', line) and current:
            found = True
        elif block and re.match(r'\s*net\b', line):
            continue
        else:
            block = found = False
        if not found:
            continue
        values = [float(value) for value in re.findall(r'\d+\.\d+', line)]
        place = 'place not given'
        for layer, x, y in sources.get(net.group(1), []):
            near = [abs(value - x) < 0.5 for value in values], [abs(value - y) < 0.5 for value in values]
            inside = len(values) >= 4 and any(values[i] <= x <= values[i + 2] and values[i + 1] <= y <= values[i + 3]
                                              for i in range(len(values) - 3))
            if any(near[0]) and any(near[1]) or inside:
                place = f'({x:.2f}, {y:.2f}) {layer}'
                break
        taps[net.group(1)].append((float(current.group(1)), place))
    for net in NETS:
        planned = len(sources.get(net, []))
        if planned == 0 or len(taps[net]) != planned:
            raise Failure(f'{args.em}: {len(taps[net])} {net} tap currents, {planned} taps in {args.config}')
    lines.append(f'current at each tap, at {load["power_mw"]:.2f} mW:')
    for net in NETS:
        for current, place in taps[net]:
            lines.append(f'  {net} {place:<30} {current:8.2f} mA')
        lines.append(f'  {net} {"all taps":<30} {sum(current for current, _ in taps[net]):8.2f} mA')

    verdict = next((line for line in text if re.match(r'(PASS|FAIL) supply em', line)), None)
    if verdict is None:
        raise Failure(f'{args.em}: no verdict line')
    lowest = min(reach[layer] for layer, _ in rows)
    lines.append(f'current check: {verdict}')
    print('\n'.join(lines))
    if verdict.startswith('FAIL'):
        print(f'FAIL supply EM: the current check failed; the first layer reaches its limit at {lowest:.1f} mW')
        return 1
    print(f'PASS supply EM: every layer under its limit at {load["power_mw"]:.2f} mW, the first reaches it at {lowest:.1f} mW')
    return 0


def main():
    parser = argparse.ArgumentParser(description='IR and EM reports of the hand-off from a sign-off run')
    parser.add_argument('report', choices=('ir', 'em'))
    parser.add_argument('--run', required=True, help='sign-off output folder')
    parser.add_argument('--def', dest='layout', required=True, help='the routed DEF that the run judged')
    parser.add_argument('--config', help='sign-off configuration, for the taps')
    parser.add_argument('--em', help='report of the supply current check')
    parser.add_argument('--limit-pct', type=float, help='static drop limit of each rail, percent of the supply')
    parser.add_argument('--power-factor', type=float, help='multiple of peak power at which the limit holds')
    args = parser.parse_args()
    if args.report == 'ir':
        if args.limit_pct is None or args.power_factor is None:
            raise Failure('the IR report needs --limit-pct and --power-factor')
        return ir_report(args)
    if args.em is None or args.config is None:
        raise Failure('the EM report needs --em and --config')
    return em_report(args)


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL supply report: {error}')
        sys.exit(1)
