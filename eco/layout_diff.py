#!/usr/bin/env python3
"""Cells and nets that differ between two DEF files of one design.

Usage: layout_diff.py START.def ECO.def
"""

import re
import sys
from collections import Counter


def statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []


def read_cells(path):
    cells = {}
    for tokens in statements(path, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = ""
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                place = " ".join(tokens[at:at + 6])
        cells[name] = (master, place)
    return cells


def wire_length(tokens):
    """Length of the routed segments, in database units; vias and patches
    add nothing."""
    length = 0
    previous = None
    skip = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+"):
            previous = None
        elif token in ("RECT", "VIRTUAL"):
            skip = 1
            previous = None
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close
            if skip:
                skip -= 1
                continue
            x, y = values[0], values[1]
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        index += 1
    return length


def read_nets(path):
    nets = {}
    for tokens in statements(path, "NETS"):
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append(" ".join(tokens[index + 1:index + 3]))
            index += 4
        wiring = []
        if "ROUTED" in tokens:
            wiring = tokens[tokens.index("ROUTED") + 1:]
        nets[name] = (sorted(pins), " ".join(wiring), wiring)
    return nets


def is_filler(master):
    return master.startswith("FILLER")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    start_def, eco_def = sys.argv[1:]

    # Cells, fillers aside
    start = read_cells(start_def)
    eco = read_cells(eco_def)
    start_cells = {name: cell for name, cell in start.items() if not is_filler(cell[0])}
    eco_cells = {name: cell for name, cell in eco.items() if not is_filler(cell[0])}
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    moved = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name] != eco_cells[name])
    print(f"Cells, fillers aside: {len(start_cells)} in {start_def}, {len(eco_cells)} in {eco_def}")
    print(f"  added {len(added)}, removed {len(removed)}, moved or changed {len(moved)}")
    for master, count in sorted(Counter(eco_cells[name][0] for name in added).items()):
        print(f"    added {count:3d} {master}")
    for name in removed:
        print(f"    removed {name} ({start_cells[name][0]})")
    for name in moved:
        print(f"    moved {name}: {start_cells[name][1]} -> {eco_cells[name][1]}")
    fillers_before = sum(1 for cell in start.values() if is_filler(cell[0]))
    fillers_after = sum(1 for cell in eco.values() if is_filler(cell[0]))
    print(f"Fillers: {fillers_before} before, {fillers_after} after")

    # Nets: new pins, or the same pins on other wires
    start_nets = read_nets(start_def)
    eco_nets = read_nets(eco_def)
    common = set(start_nets) & set(eco_nets)
    repinned = sorted(name for name in common if start_nets[name][0] != eco_nets[name][0])
    rewired = sorted(name for name in common
                     if start_nets[name][0] == eco_nets[name][0] and start_nets[name][1] != eco_nets[name][1])
    print(f"Nets: {len(set(eco_nets) - set(start_nets))} added, {len(set(start_nets) - set(eco_nets))} removed, "
          f"{len(repinned)} with changed pins, {len(rewired)} with the same pins on other wires")
    units = 1000.0
    for name in rewired:
        before = wire_length(start_nets[name][2]) / units
        after = wire_length(eco_nets[name][2]) / units
        print(f"    {name}: {before:.2f} um -> {after:.2f} um")


if __name__ == "__main__":
    main()
