#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
PASSING = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\w+")
SPARE_FLOP = re.compile(r"^(spare_[0-9]+)_flop_[0-9]+$")
LENGTH = re.compile(r"^\+length([0-9]+)=([0-9]+)$")
CHAINS = 8


def scan_masters(config):
    script = f"source {config}; puts [lsort -unique [dict values $scan_flops]]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    masters = set(result.stdout.split())
    if result.returncode != 0 or not masters:
        sys.exit(f"scan positions: no scan flop masters from {config}: {result.stderr.strip()}")
    return masters


def read_cells(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        cells[name] = (match.group(1), dict(PIN.findall(match.group(3))))
    if not cells:
        sys.exit(f"scan positions: no cells in {path}")
    return cells


def trace(cells, masters, chain):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin in ("A", "SCD"):
            if pin in pins:
                loads.setdefault(pins[pin], []).append((name, pin))

    # inversion of every hop, for the value that each flop holds and shows
    flops = []
    hops = []
    outputs = [(f"scan_in[{chain}]", 0)]
    while True:
        found = []
        ends = []
        pending = list(outputs)
        while pending:
            net, inverted = pending.pop()
            if net == f"scan_out[{chain}]":
                ends.append(inverted)
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SCD":
                    if master not in masters:
                        sys.exit(f"scan positions: chain {chain} reaches {name} ({master}), not a scan flop master")
                    found.append((name, inverted))
                elif PASSING.fullmatch(master):
                    output = pins.get("X", pins.get("Y"))
                    if output is None:
                        sys.exit(f"scan positions: {name} ({master}) has no output pin")
                    pending.append((output, inverted ^ master.startswith("sg13g2_inv")))
        where = f"after {flops[-1]}" if flops else "at its scan input"
        if len(found) + len(ends) != 1:
            sys.exit(f"scan positions: chain {chain} {where} reaches {len(found)} scan inputs "
                     f"and {len(ends)} scan outputs")
        if ends:
            hops.append(ends[0])
            return flops, hops
        name, inverted = found[0]
        if name in flops:
            sys.exit(f"scan positions: chain {chain} loops back to {name}")
        flops.append(name)
        hops.append(inverted)
        pins = cells[name][1]
        outputs = [(pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pins.get(pin)]


def main():
    parser = argparse.ArgumentParser(description="spare flop positions in the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--used", help="spare cells that a metal change uses, one a line; their flops are left out")
    parser.add_argument("lengths", nargs="*", help="stitch report lengths as +lengthN=COUNT")
    options = parser.parse_args()

    reported = {}
    for word in options.lengths:
        match = LENGTH.match(word)
        if match is None:
            sys.exit(f"scan positions: cannot read length {word!r}")
        reported[int(match.group(1))] = int(match.group(2))
    if sorted(reported) != list(range(CHAINS)):
        sys.exit(f"scan positions: stitch report gives chains {sorted(reported)}, not 0 to {CHAINS - 1}")

    masters = scan_masters(options.config)
    cells = read_cells(options.netlist)
    used = set()
    if options.used:
        with open(options.used) as listed:
            used = {line.split("#")[0].strip() for line in listed} - {""}
    lines = []
    spares = []
    left = []
    mismatches = 0
    for chain in range(CHAINS):
        flops, hops = trace(cells, masters, chain)
        inverted = 0
        for hop in hops:
            inverted ^= hop
        lines.append(f"length {chain} {len(flops)} {inverted}")
        state = "matches" if len(flops) == reported[chain] else "differs from"
        mismatches += len(flops) != reported[chain]
        print(f"chain {chain}: {len(flops)} flops traced, {state} the stitch report's {reported[chain]}, "
              f"{sum(bool(SPARE_FLOP.match(flop)) for flop in flops)} spare")

        # parity from the scan input to each flop, and from each flop to the scan output
        loaded = 0
        for position, flop in enumerate(flops):
            loaded ^= hops[position]
            if SPARE_FLOP.match(flop) and flop in used:
                left.append(flop)
            elif SPARE_FLOP.match(flop):
                spares.append(f"spare {chain} {position} {loaded} {inverted ^ loaded} {flop}")

    placed = {SPARE_FLOP.match(name).group(1) for name in cells if SPARE_FLOP.match(name)}
    count = sum(1 for name in cells if SPARE_FLOP.match(name))
    if count != len(spares) + len(left):
        sys.exit(f"scan positions: {len(spares) + len(left)} spare flops in the chains against {count} in the netlist")
    if mismatches:
        sys.exit(f"scan positions: {mismatches} chains differ in length from the stitch report")

    with open(options.output, "w") as output:
        output.write("\n".join(lines + spares) + "\n")
    if options.used:
        print(f"scan positions: {len(left)} spare flops used and left out: {', '.join(sorted(left)) or 'none'}")
    print(f"scan positions: {len(spares)} spare flops of {len(placed)} modules in {options.output}")


if __name__ == "__main__":
    main()
