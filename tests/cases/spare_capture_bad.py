#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def instance(text, name):
    match = re.search(r"^\s*(sg13g2_\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"no instance {name}")
    return match, dict(PIN.findall(match.group(2)))


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one spare gate enabled by a tie-low again")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    gate, gate_pins = instance(text, f"{options.module}_gate_0")
    _, high_pins = instance(text, f"{options.module}_tiehi_0")
    _, low_pins = instance(text, f"{options.module}_tielo_0")
    high, low = high_pins.get("L_HI"), low_pins.get("L_LO")
    if not high or not low or gate_pins.get("GATE") != high:
        sys.exit(f"{options.module}_gate_0 has GATE on {gate_pins.get('GATE')}, not on its tie-high net {high}")

    body, count = re.subn(r"\.GATE\(\s*" + re.escape(high) + r"\s*\)", lambda _: f".GATE({low})", gate.group(2))
    if count != 1:
        sys.exit(f"no single GATE pin in {options.module}_gate_0")
    text = text[:gate.start(2)] + body + text[gate.end(2):]
    with open(options.output, "w") as output:
        output.write(text)
    print(f"planted: {options.module} gate enable moved from tie-high net {high} to tie-low net {low}")


if __name__ == "__main__":
    main()
