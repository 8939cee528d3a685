#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a plain wire."""
import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of {source}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
