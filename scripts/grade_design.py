#!/usr/bin/env python3
import json
import sys

# design description of a speed grade: the sources' own, with one clock's period and target set
source, port, period, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"{source} has no single clock on port {port}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(out, "w") as file:
    file.write(json.dumps(design, indent=2) + "\n")
