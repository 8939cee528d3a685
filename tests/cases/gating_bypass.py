#!/usr/bin/env python3
import argparse
import re
import sys


def net_pattern(net):
    if net.startswith('\\'):
        return re.escape(net) + r'(?=\s)'
    return re.escape(net) + r'(?![A-Za-z0-9_$\[])'


parser = argparse.ArgumentParser(description='a copy of a flat netlist with one clock gate bypassed')
parser.add_argument('netlist')
parser.add_argument('output')
parser.add_argument('--gate', required=True, help='instance name of the gate cell')
options = parser.parse_args()

text = open(options.netlist).read()
name = re.escape(options.gate)
gate = re.search(r'\n\s*sg13g2_slgcp_\w+\s+\\?' + name + r'\s*\((.*?)\);', text, re.S)
if not gate:
    sys.exit(f'gating_bypass: no clock gate {options.gate} in {options.netlist}')
pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)', gate.group(1)))
if 'CLK' not in pins or 'GCLK' not in pins:
    sys.exit(f'gating_bypass: {options.gate} has no CLK or GCLK connection')
clock = pins['CLK'].strip()
gated = pins['GCLK'].strip()
if clock.startswith('\\'):
    clock += ' '

# the gated net's loads move to the gate's own clock, and the gate drives a net of its own
before = text[:gate.start()]
after = text[gate.end():]
loads = r'(\.\w+\s*\(\s*)' + net_pattern(gated) + r'(\s*\))'
before, count_before = re.subn(loads, lambda match: match.group(1) + clock + match.group(2), before)
after, count_after = re.subn(loads, lambda match: match.group(1) + clock + match.group(2), after)
if count_before + count_after == 0:
    sys.exit(f'gating_bypass: the output {gated} of {options.gate} has no loads')
open_net = 'gating_bypass_open'
body = re.sub(r'(\.GCLK\s*\(\s*)' + net_pattern(gated) + r'(\s*\))', r'\g<1>' + open_net + r'\g<2>', gate.group(0))
text = before + body + after
text = re.sub(r'(\n\s*wire\s)', r'\n wire ' + open_net + r';\1', text, count=1)
open(options.output, 'w').write(text)
print(f'gating_bypass: {options.gate} bypassed, {count_before + count_after} loads of {gated} moved to {clock}')
