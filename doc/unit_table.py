#!/usr/bin/env python3
"""Cells and area by unit against the plan, from the unit report's two
synthesis runs."""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

# Planned cells
# The tone filter is planned at 8 taps, with about 1,800 cells for each
# further pair. The four slices share three rows of the plan, and the ring
# node's figure holds the core end of the crossings too, so the core control
# has none of its own.
PLAN_SLICE_PARTS = {
    "Delay-line control and read registers": 1000,
    "Sine/cosine tables with their index and output registers": 5000,
    "Derotators and output registers": 22000,
}
PLAN = {
    "u_input": 2500,
    "u_pll": 6000,
    "u_interp": 2500,
    "u_history": 800,
    "u_ring": 3200,
}

UNITS = [
    ("u_input", "Input stage"),
    ("u_tone_filter", "Tone filter"),
    ("u_pll", "PLL"),
    ("u_interp", "Phase interpolator"),
    ("u_slice[0]", "Slice 0"),
    ("u_slice[1]", "Slice 1"),
    ("u_slice[2]", "Slice 2"),
    ("u_slice[3]", "Slice 3"),
    ("u_history", "History"),
    ("u_ring", "Ring node"),
    ("u_ctrl", "Core control"),
    ("top", "Top-level glue"),
]
UNIT_NAMES = [unit for unit, _ in UNITS]

# The total of the kept run may differ from the flat run by this share
TOTAL_TOLERANCE = 0.03


class ReportError(Exception):
    pass


def tone_taps(rtl):
    text = Path(rtl).read_text()
    match = re.search(r"parameter\s+int\s+TONE_TAPS\s*=\s*(\d+)", text)
    if not match:
        raise ReportError(f"{rtl}: no TONE_TAPS parameter")
    return int(match.group(1))


def planned(unit, taps):
    if unit == "u_tone_filter":
        return 7000 + 1800 * (taps - 8) // 2
    if unit.startswith("u_slice["):
        return sum(PLAN_SLICE_PARTS.values()) // 4
    return PLAN.get(unit)


def read_cells(folder):
    path = Path(folder) / "cells.csv"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open(newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise ReportError(f"{path}: no cells")
    for number, row in enumerate(rows, start=2):
        if None in row.values() or row["kind"] not in ("logic", "register", "macro"):
            raise ReportError(f"{path}:{number}: unreadable line")
        try:
            row["area"] = float(row["area"])
        except ValueError:
            raise ReportError(f"{path}:{number}: area {row['area']!r} is no number")
    return rows


def read_settings(folder):
    path = Path(folder) / "settings.csv"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open(newline="") as file:
        return {row["setting"]: row["value"] for row in csv.DictReader(file)}


def unit_of(name, separator):
    """Unit of a cell name: the instance at the top, or top-level glue."""
    if separator not in name:
        return "top"
    unit = name.split(separator, 1)[0]
    if unit not in UNIT_NAMES:
        raise ReportError(f"cell {name} lies in no known unit")
    return unit


def slice_part(group):
    """Plan row of a register, clock gate or memory in a slice."""
    delay, tables, derotators = PLAN_SLICE_PARTS
    inner = group.split(".", 1)[1]
    if inner.startswith("u_delay."):
        return delay
    if re.match(r"(index|cos|sin)_|u_phase_gate\.", inner):
        return tables
    return derotators


def trace_groups(row):
    """Registers, gates and memories that a gate of the flat run feeds."""
    groups = row["feeds"].replace("{", "").replace("}", "").split()
    return [group for group in groups if not group.startswith("port:")]


def flat_attribution(rows):
    """Cells of the flat netlist by unit and by slice part. A named cell
    belongs to its own unit, a gate to the units whose registers it feeds,
    shared equally where it feeds several."""
    units = Counter()
    parts = Counter()
    for row in rows:
        if row["kind"] == "macro":
            continue
        name = row["cell"]
        if not name.startswith("_"):
            owners = [name]
        else:
            owners = trace_groups(row)
        if not owners:
            units["top"] += 1
            continue
        share = 1 / len(owners)
        for owner in owners:
            unit = unit_of(owner, ".")
            units[unit] += share
            if unit.startswith("u_slice["):
                parts[slice_part(owner)] += share
    return units, parts


def kept_attribution(rows):
    cells = Counter()
    area = Counter()
    registers = Counter()
    for row in rows:
        if row["kind"] == "macro":
            continue
        unit = unit_of(row["cell"], "/")
        cells[unit] += 1
        area[unit] += row["area"]
        registers[unit] += row["kind"] == "register"
    return cells, area, registers


def flat_registers(rows):
    registers = Counter()
    for row in rows:
        if row["kind"] == "register":
            registers[unit_of(row["cell"], ".")] += 1
    return registers


def check(flat_rows, kept_rows, flat_settings, kept_settings, kept_registers):
    if flat_settings != kept_settings:
        raise ReportError(f"the runs differ in their settings: flat {flat_settings}, kept {kept_settings}")
    by_unit = flat_registers(flat_rows)
    for unit in UNIT_NAMES:
        if by_unit[unit] != kept_registers[unit]:
            raise ReportError(f"{unit} has {by_unit[unit]} registers flat and {kept_registers[unit]} kept")
    flat_total = sum(row["kind"] != "macro" for row in flat_rows)
    kept_total = sum(row["kind"] != "macro" for row in kept_rows)
    difference = (kept_total - flat_total) / flat_total
    if abs(difference) > TOTAL_TOLERANCE:
        raise ReportError(f"the kept run has {kept_total} cells, {difference:+.1%} against the flat "
                          f"{flat_total}, beyond {TOTAL_TOLERANCE:.0%}")
    return flat_total, kept_total


def number(value):
    return f"{round(value):,}"


def ratio(cells, plan):
    return f"{cells / plan:.2f}" if plan else ""


def write_table(path, rows, slice_rows, totals):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Instance",
        "     - Planned cells",
        "     - Synthesized cells",
        "     - Area (um2)",
        "     - Ratio",
    ]
    for row in rows + totals:
        lines += [
            f"   * - {row['label']}",
            f"     - {row['instance']}",
            f"     - {row['planned_text']}",
            f"     - {number(row['cells'])}",
            f"     - {row['area']:,.1f}",
            f"     - {row['ratio']}",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Part of the four slices",
        "     - Planned cells",
        "     - Cells in the flat netlist",
        "     - Ratio",
    ]
    for row in slice_rows:
        lines += [
            f"   * - {row['part']}",
            f"     - {number(row['planned'])}",
            f"     - {number(row['cells'])}",
            f"     - {ratio(row['cells'], row['planned'])}",
        ]
    Path(path).write_text("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat run")
    parser.add_argument("--kept", required=True, help="folder of the run with the modules kept")
    parser.add_argument("--rtl", default="rtl/pnc.sv", help="top level, for TONE_TAPS")
    parser.add_argument("--csv", required=True, help="cells by unit, written")
    parser.add_argument("--table", required=True, help="reST tables, written")
    arguments = parser.parse_args()

    taps = tone_taps(arguments.rtl)
    flat_rows = read_cells(arguments.flat)
    kept_rows = read_cells(arguments.kept)
    cells, area, registers = kept_attribution(kept_rows)
    flat_total, kept_total = check(flat_rows, kept_rows, read_settings(arguments.flat),
                                   read_settings(arguments.kept), registers)
    traced, parts = flat_attribution(flat_rows)

    # Ring node and core control are planned together
    ring_pair = cells["u_ring"] + cells["u_ctrl"]
    rows = []
    for unit, label in UNITS:
        plan = planned(unit, taps)
        row = {
            "unit": unit,
            "label": label,
            "instance": "" if unit == "top" else f"``{unit}``",
            "planned": plan,
            "planned_text": number(plan) if plan else "",
            "cells": cells[unit],
            "area": area[unit],
            "registers": registers[unit],
            "traced": traced[unit],
            "ratio": ratio(cells[unit], plan),
        }
        if unit == "u_ring":
            row["planned_text"] = f"{number(plan)} with ``u_ctrl``"
            row["ratio"] = f"{ring_pair / plan:.2f} with ``u_ctrl``"
        rows.append(row)
    plan_total = sum(row["planned"] or 0 for row in rows)
    totals = {
        "label": "Total",
        "instance": "",
        "planned_text": number(plan_total),
        "cells": kept_total,
        "area": sum(area.values()),
        "ratio": ratio(kept_total, plan_total),
    }
    flat_row = {
        "label": "Flat netlist of the same synthesis",
        "instance": "",
        "planned_text": "",
        "cells": flat_total,
        "area": sum(row["area"] for row in flat_rows if row["kind"] != "macro"),
        "ratio": ratio(flat_total, plan_total),
    }
    slice_rows = [{"part": part, "planned": plan, "cells": parts[part]}
                  for part, plan in PLAN_SLICE_PARTS.items()]

    with open(arguments.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["unit", "planned_cells", "cells", "area_um2", "registers", "flat_traced_cells"])
        for row in rows:
            writer.writerow([row["unit"], row["planned"] or "", row["cells"], f"{row['area']:.3f}",
                             row["registers"], f"{row['traced']:.1f}"])
        writer.writerow(["total", plan_total, kept_total, f"{totals['area']:.3f}",
                         sum(registers.values()), flat_total])
        writer.writerow(["flat", "", flat_total, f"{flat_row['area']:.3f}", sum(registers.values()), flat_total])
        for row in slice_rows:
            writer.writerow([f"slices: {row['part']}", row["planned"], "", "", "", f"{row['cells']:.1f}"])
    write_table(arguments.table, rows, slice_rows, [totals, flat_row])

    print(f"TONE_TAPS {taps}: {kept_total} cells with the modules kept, {flat_total} flat "
          f"({(kept_total - flat_total) / flat_total:+.1%}), planned {plan_total}")
    for row in rows:
        print(f"  {row['unit']:14s} {row['cells']:6d} cells {row['area']:8.1f} um2 "
              f"{row['registers']:5d} registers, flat trace {row['traced']:7.0f}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"unit report: {error}", file=sys.stderr)
        sys.exit(1)
