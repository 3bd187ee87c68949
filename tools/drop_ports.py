#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports made internal wires."""

import re
import sys

netlist_path, *ports = sys.argv[1:]
with open(netlist_path) as netlist_file:
    text = netlist_file.read()

header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{netlist_path}: no module header")
names = [name.strip() for name in header.group(1).split(",")]

for port in ports:
    if port not in names:
        sys.exit(f"{netlist_path}: no port {port}")
    names.remove(port)

    # The port's driver stays, and drives a wire that nothing reads
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist_path}: no output declaration of {port}")

start, end = header.span(1)
sys.stdout.write(text[:start] + ",\n    ".join(names) + text[end:])
