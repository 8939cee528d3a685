#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^eco_connect\s+(\S+)\s+(\w+)\s+(\S+)\s*$")


def main():
    """A copy of a flat netlist with the pins of a change file moved onto nets that it already has."""
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("change")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.netlist).read()
    for line in open(options.change):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        found = LINE.match(line.strip())
        if found is None:
            sys.exit(f"netlist_connect: {line.strip()!r} is not a plain eco_connect line")
        inst, pin, net = found.groups()
        if not re.search(r"^\s*wire\s+" + re.escape(net) + r"\s*;", text, re.M):
            sys.exit(f"netlist_connect: no wire {net} in {options.netlist}")
        cell = re.search(r"^\s*sg13g2_\w+\s+" + re.escape(inst) + r"\s*\((.*?)\);", text, re.M | re.S)
        if cell is None:
            sys.exit(f"netlist_connect: no instance {inst}")
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", cell.group(1))
        if count != 1:
            sys.exit(f"netlist_connect: {inst} has {count} pins {pin}")
        text = text[:cell.start(1)] + body + text[cell.end(1):]
        print(f"connected: {inst}/{pin} to {net}")
    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
