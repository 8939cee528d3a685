#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")


def read_cells(text):
    cells = []
    for match in INSTANCE.finditer(text):
        pins = {name: net for name, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2), pins, match.span(3)))
    return cells


def trace(cells, index):
    loads = {}
    for cell, name, pins, _ in cells:
        for pin in ("A", "SCD"):
            if pin in pins:
                loads.setdefault(pins[pin], []).append((cell, name, pins, pin))
    by_name = {name: (cell, pins) for cell, name, pins, _ in cells}

    chain = []
    net = f"scan_in[{index}]"
    while True:
        nets = [net]
        flops = []
        ends = False
        for current in nets:
            ends |= current == f"scan_out[{index}]"
            for cell, name, pins, pin in loads.get(current, []):
                if pin == "SCD":
                    flops.append(name)
                elif BUFFER.fullmatch(cell):
                    nets.append(pins.get("X", pins.get("Y")))
        if ends and not flops:
            return chain
        if len(flops) != 1 or flops[0] in chain:
            sys.exit(f"chain {index}: {len(flops)} scan inputs after flop {len(chain)}, net {net}")
        chain.append(flops[0])
        net = by_name[flops[0]][1]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cells(text)
    chain = trace(cells, args.chain)
    if args.position + 1 >= len(chain):
        sys.exit(f"chain {args.chain} has {len(chain)} flops, no pair at {args.position}")
    first, second = chain[args.position], chain[args.position + 1]

    # the first flop of the pair then feeds itself and drops out, so the chain shifts one cycle short
    spans = {name: (pins["SCD"], span) for _, name, pins, span in cells if name in (first, second)}
    edits = []
    for name, other in ((first, second), (second, first)):
        net, (start, end) = spans[name]
        body = text[start:end]
        new_body, count = re.subn(r"\.SCD\(\s*" + re.escape(net) + r"\s*\)", lambda _: f".SCD({spans[other][0]} )", body)
        if count != 1:
            sys.exit(f"no single SCD pin in {name}")
        edits.append((start, end, new_body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(args.output, "w").write(text)

    print(f"chain {args.chain} of {len(chain)} flops: scan inputs of flops {args.position} and {args.position + 1} "
          f"swapped ({first.strip()}, {second.strip()})")


if __name__ == "__main__":
    main()
