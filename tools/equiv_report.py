#!/usr/bin/env python3
"""Summary of an eqcheck report; exits 0 only if every compare point is proved."""

import json
import sys

with open(sys.argv[1]) as report_file:
    report = json.load(report_file)

comparison = report.get("comparison") or {}
counted = report.get("counted") or {}
resources = report.get("resources") or {}
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", 0)
faults = []

# Verdict of the tool
if (report.get("verdict"), report.get("exit_code"), report.get("end")) != ("EQUIVALENT", 0, "pass"):
    faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, "
                  f"end {report.get('end')}: {report.get('why')}")
for reason in report.get("reasons") or []:
    faults.append(f"{reason.get('code')}: {reason.get('detail')} ({reason.get('objects_count')} objects)")

# Points left out, open or seen on one side only
if comparable == 0 or compared != comparable:
    faults.append(f"{compared} of {comparable} compare points compared")
if comparison.get("differences_found"):
    faults.append(f"{comparison['differences_found']} differences")
for design in report.get("designs") or []:
    points = design.get("compare_points") or {}
    counts = {key: points.get(key, 0) for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch",
                                                   "sink_only_pins_ignored")}
    counts.update({f"skipped {key}": count for key, count in (points.get("skipped") or {}).items()})
    counts["one-sided free variables"] = (design.get("free_variables") or {}).get("one_sided", 0)
    for key, count in counts.items():
        if count:
            faults.append(f"{design.get('role')}: {count} compare points {key}")
if counted.get("sinks_let_off") or any(counted.get("no_source_let_off") or []):
    faults.append("sinks or sourceless nets let off")

points = sum((design.get("compare_points") or {}).get("collected", 0)
             for design in report.get("designs") or [] if design.get("role") == "golden")
proved = compared if not faults else 0
stores = counted.get("stores") or ["-", "-"]
print(f"equivalence: {report.get('verdict')}, {proved} of {points} compare points proved "
      f"({counted.get('outputs_compared', 0)} outputs, {counted.get('box_pins_compared', 0)} macro pins), "
      f"registers {stores[0]} in the reference and {stores[1]} in the netlist, "
      f"{resources.get('wall_s', 0):.0f} s wall on {resources.get('hardware_threads', '-')} threads")
for assumption in report.get("assumes") or []:
    print(f"  assumes {assumption}")
for fault in faults:
    print(f"  FAIL {fault}")
sys.exit(1 if faults else 0)
