#!/usr/bin/env python3
"""Hand-off Liberty views against a base release's"""

import argparse
import os
import re
import sys

VIEWS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
CLOCK = "clk"

# Bounds (ps, fF)
INSERTION_LIMIT = 10.0
CAPACITANCE_LIMIT = 1.0
ARC_LIMIT = 5.0
CAPACITANCE_ATTRIBUTES = ["capacitance", "rise_capacitance", "fall_capacitance",
                          "rise_capacitance_range", "fall_capacitance_range"]

# The timing model writes two groups for every clock-to-output arc and says
# so in a comment: the plain group holds the late times, the group with an
# sdf_cond the early ones. A late time is worse later and an early one
# earlier, delays and transitions alike. A group without its early twin is
# judged by the corner, later being worse at SS and earlier at FF.
EARLY_NOTE = "Early times stand in the groups with an sdf_cond"

CONSTRAINT_CLASSES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "recovery_falling": "recovery",
    "removal_rising": "removal", "removal_falling": "removal",
}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
INSERTION_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CLOCK_ONLY_TYPES = {"min_pulse_width", "minimum_period"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CLASS_ORDER = ["insertion", "clk capacitance", "ring insertion", "setup", "hold", "recovery", "removal",
               "output", "transition"]
UNITS = {"insertion": "ps", "clk capacitance": "fF"}

# Names the reader knows at each level; anything else stops the check
LIBRARY_GROUPS = {"lu_table_template", "type", "cell"}
LIBRARY_COMPLEX = {"capacitive_load_unit", "define", "library_features", "voltage_map"}
LIBRARY_SIMPLE = {
    "comment", "delay_model", "simulation", "leakage_power_unit", "current_unit", "pulling_resistance_unit",
    "time_unit", "voltage_unit", "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall", "slew_lower_threshold_pct_rise",
    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library", "nom_process", "nom_temperature", "nom_voltage"}
TEMPLATE_SIMPLE = {"variable_1", "variable_2"}
TEMPLATE_COMPLEX = {"index_1", "index_2"}
TYPE_SIMPLE = {"base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto"}
CELL_SIMPLE = {"area", "is_macro_cell", "timing_model_type", "dont_use", "dont_touch", "interface_timing"}
CELL_GROUPS = {"pg_pin", "pin", "bus"}
PG_PIN_SIMPLE = {"pg_type", "voltage_name"}
BUS_SIMPLE = {"bus_type", "direction", "capacitance"}
PIN_SIMPLE = {"direction", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
              "max_capacitance", "clock", "same_signal"}
PIN_COMPLEX = {"rise_capacitance_range", "fall_capacitance_range"}
TIMING_SIMPLE = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
TABLE_COMPLEX = {"values", "index_1", "index_2"}


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name):
        for key, value, line in self.simple:
            if key == name:
                return value
        return None

    def complex_attribute(self, name):
        for key, args, line in self.complex:
            if key == name:
                return args
        return None


# Tokens
TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+)
''', re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            found.append(("value", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind == "word":
            found.append(("value", value, line))
        elif kind == "punct":
            found.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    found.append(("end", "", line))
    return found


def parse(path):
    with open(path) as handle:
        text = handle.read()
    stream = tokens(text, path)
    index = 0

    def expect(kind):
        nonlocal index
        token = stream[index]
        if token[0] != kind:
            raise ParseError("%s:%d: expected %s, found %r" % (path, token[2], kind, token[1]))
        index += 1
        return token

    def statements(group):
        nonlocal index
        while stream[index][0] not in ("}", "end"):
            _, name, line = expect("value")
            if stream[index][0] == ":":
                index += 1
                parts = [expect("value")[1]]
                while stream[index][0] == "value":
                    parts.append(expect("value")[1])
                expect(";")
                group.simple.append((name, " ".join(parts), line))
                continue
            expect("(")
            args = []
            while stream[index][0] != ")":
                args.append(expect("value")[1])
                if stream[index][0] == ",":
                    index += 1
                elif stream[index][0] != ")":
                    raise ParseError("%s:%d: bad argument list of %s" % (path, stream[index][2], name))
            expect(")")
            if stream[index][0] == "{":
                index += 1
                child = Group(name, args, line)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                expect(";")
                group.complex.append((name, args, line))

    top = Group("file", [], 1)
    statements(top)
    expect("end")
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.simple or top.complex:
        raise ParseError("%s: not a single library group" % path)
    return top.groups[0], EARLY_NOTE in text


def numbers(text, path, line):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise ParseError("%s:%d: not a list of numbers: %r" % (path, line, text[:40]))


def known(group, path, simple=(), complex_names=(), groups=()):
    for name, _, line in group.simple:
        if name not in simple:
            raise ParseError("%s:%d: attribute %s in %s is not understood" % (path, line, name, group.kind))
    for name, _, line in group.complex:
        if name not in complex_names:
            raise ParseError("%s:%d: attribute %s() in %s is not understood" % (path, line, name, group.kind))
    for child in group.groups:
        if child.kind not in groups:
            raise ParseError("%s:%d: group %s in %s is not understood" % (path, child.line, child.kind, group.kind))


def single_arg(group, path):
    if len(group.args) != 1:
        raise ParseError("%s:%d: %s takes one name" % (path, group.line, group.kind))
    return group.args[0]


# A view: units, pins with their capacitances and timing groups
class View:
    def __init__(self, path):
        self.path = path
        library, self.early_note = parse(path)
        known(library, path, LIBRARY_SIMPLE, LIBRARY_COMPLEX, LIBRARY_GROUPS)
        self.time_scale = self.unit(library.attribute("time_unit"), {"1ps": 1.0, "1ns": 1000.0}, "time_unit")
        load = library.complex_attribute("capacitive_load_unit")
        if not load or len(load) != 2:
            raise ParseError("%s: no capacitive_load_unit" % path)
        self.load_scale = float(load[0]) * self.unit(load[1].lower(), {"ff": 1.0, "pf": 1000.0},
                                                     "capacitive_load_unit")
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                known(group, path, TEMPLATE_SIMPLE, TEMPLATE_COMPLEX)
                self.templates[single_arg(group, path)] = group
            elif group.kind == "type":
                known(group, path, TYPE_SIMPLE)
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ParseError("%s: %d cells, one expected" % (path, len(cells)))
        cell = cells[0]
        self.cell = single_arg(cell, path)
        known(cell, path, CELL_SIMPLE, (), CELL_GROUPS)
        self.pins = {}
        for group in cell.groups:
            if group.kind == "pg_pin":
                known(group, path, PG_PIN_SIMPLE)
            elif group.kind == "pin":
                self.read_pin(group)
            else:
                known(group, path, BUS_SIMPLE, (), {"pin"})
                for pin in group.groups:
                    self.read_pin(pin)

    def unit(self, text, table, name):
        if text is None or text.strip('"') not in table:
            raise ParseError("%s: %s %r is not understood" % (self.path, name, text))
        return table[text.strip('"')]

    def read_pin(self, group):
        path = self.path
        name = single_arg(group, path)
        if name in self.pins:
            raise ParseError("%s:%d: pin %s given twice" % (path, group.line, name))
        known(group, path, PIN_SIMPLE, PIN_COMPLEX, {"timing"})
        pin = {"direction": group.attribute("direction"), "clock": group.attribute("clock") == "true",
               "capacitance": {}, "arcs": {}}
        for attribute in CAPACITANCE_ATTRIBUTES:
            value = group.attribute(attribute)
            if value is not None:
                pin["capacitance"][attribute] = [float(value) * self.load_scale]
            value = group.complex_attribute(attribute)
            if value is not None:
                pin["capacitance"][attribute] = [float(item) * self.load_scale for item in value]
        for timing in group.groups:
            key, arc = self.read_timing(name, timing)
            if key in pin["arcs"]:
                raise ParseError("%s:%d: timing group %s of %s given twice" % (path, timing.line, key, name))
            pin["arcs"][key] = arc
        self.pins[name] = pin

    def read_timing(self, pin, group):
        path = self.path
        if group.args:
            raise ParseError("%s:%d: named timing group" % (path, group.line))
        known(group, path, TIMING_SIMPLE, (), CONSTRAINT_TABLES | DELAY_TABLES | TRANSITION_TABLES)
        timing_type = group.attribute("timing_type") or "combinational"
        if timing_type in CONSTRAINT_CLASSES:
            allowed = CONSTRAINT_TABLES
        elif timing_type in DELAY_TYPES:
            allowed = DELAY_TABLES | TRANSITION_TABLES
        elif timing_type in INSERTION_TYPES or timing_type in CLOCK_ONLY_TYPES:
            allowed = DELAY_TABLES if timing_type in INSERTION_TYPES else CONSTRAINT_TABLES
        else:
            raise ParseError("%s:%d: timing_type %s is not understood" % (path, group.line, timing_type))
        related = (group.attribute("related_pin") or "").strip('"')
        if timing_type in INSERTION_TYPES:
            related = related or pin
        elif not related:
            raise ParseError("%s:%d: timing group of %s without related_pin" % (path, group.line, pin))
        condition = group.attribute("sdf_cond")
        tables = {}
        for table in group.groups:
            if table.kind not in allowed:
                raise ParseError("%s:%d: %s in a %s group" % (path, table.line, table.kind, timing_type))
            if table.kind in tables:
                raise ParseError("%s:%d: %s given twice" % (path, table.line, table.kind))
            tables[table.kind] = self.read_table(table)
        if not tables:
            raise ParseError("%s:%d: timing group without tables" % (path, group.line))
        key = (related, timing_type, condition)
        return key, {"type": timing_type, "related": related, "early": condition is not None, "tables": tables}

    def read_table(self, group):
        path = self.path
        known(group, path, (), TABLE_COMPLEX)
        template = single_arg(group, path)
        indices = {}
        variables = []
        if template != "scalar":
            if template not in self.templates:
                raise ParseError("%s:%d: template %s is not defined" % (path, group.line, template))
            definition = self.templates[template]
            for number in (1, 2):
                variable = definition.attribute("variable_%d" % number)
                index = definition.complex_attribute("index_%d" % number)
                if variable is not None:
                    variables.append(variable)
                    if index is None or len(index) != 1:
                        raise ParseError("%s: template %s lacks index_%d" % (path, template, number))
                    indices[number] = numbers(index[0], path, definition.line)
        for number in (1, 2):
            index = group.complex_attribute("index_%d" % number)
            if index is not None:
                if number > len(variables):
                    raise ParseError("%s:%d: index_%d beyond the template" % (path, group.line, number))
                indices[number] = numbers(index[0], path, group.line)
        rows = group.complex_attribute("values")
        if rows is None:
            raise ParseError("%s:%d: table without values" % (path, group.line))
        values = [[item * self.time_scale for item in numbers(row, path, group.line)] for row in rows]
        if len(variables) == 2:
            shape = (len(indices[1]), len(indices[2]))
        else:
            shape = (1, len(indices[1]) if variables else 1)
        if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
            raise ParseError("%s:%d: values do not fill the %d x %d table" % (path, group.line, *shape))
        axes = []
        for number, variable in enumerate(variables, 1):
            if variable.endswith("_transition"):
                scale = self.time_scale
            elif variable.endswith("_capacitance"):
                scale = self.load_scale
            else:
                raise ParseError("%s:%d: table variable %s is not understood" % (path, group.line, variable))
            axes.append([item * scale for item in indices[number]])
            if axes[-1] != sorted(set(axes[-1])):
                raise ParseError("%s:%d: index_%d does not rise" % (path, group.line, number))
        return {"variables": variables, "axes": axes, "values": values}


# Worst margin of each class, and the faults
class Result:
    def __init__(self):
        self.worst = {}
        self.faults = []
        self.regridded = 0

    def margin(self, name, value, where):
        if name not in self.worst or value < self.worst[name][0]:
            self.worst[name] = (value, where)

    def fault(self, message):
        self.faults.append(message)


# Weights of the points around x on an axis, extrapolating at the ends as
# the timing tools do
def weights(axis, x):
    if len(axis) == 1:
        return [(0, 1.0)]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < x:
        upper += 1
    share = (x - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    return [(upper - 1, 1.0 - share), (upper, share)]


def lookup(table, point):
    axes = table["axes"]
    if not axes:
        return table["values"][0][0]
    if len(axes) == 1:
        return sum(weight * table["values"][0][i] for i, weight in weights(axes[0], point[0]))
    return sum(row_weight * column_weight * table["values"][i][j]
               for i, row_weight in weights(axes[0], point[0])
               for j, column_weight in weights(axes[1], point[1]))


# Both tables at every point of either's index. Where the indices are the
# same this is a comparison position by position; the model drops points
# where a table is straight, so the indices of two releases may differ.
def table_changes(base, new, where, result):
    if base["variables"] != new["variables"]:
        result.fault("%s: table axes %s against %s" % (where, new["variables"], base["variables"]))
        return []
    if base["axes"] != new["axes"]:
        result.regridded += 1
    grid = [[]]
    for base_axis, new_axis in zip(base["axes"], new["axes"]):
        grid = [point + [x] for point in grid for x in sorted(set(base_axis) | set(new_axis))]
    changes = []
    for point in grid:
        before = lookup(base, point)
        after = lookup(new, point)
        position = "(%s)" % ", ".join("%g" % x for x in point)
        changes.append((after - before, before, after, position))
    return changes


def compare_arc(pin, key, base, new, slow, single, result):
    timing_type = base["type"]
    related = base["related"]
    label = "%s %s from %s%s" % (pin, timing_type, related, " early" if base["early"] else "")
    if set(base["tables"]) != set(new["tables"]):
        result.fault("%s: tables %s against %s" % (label, sorted(new["tables"]), sorted(base["tables"])))
        return
    if timing_type in CLOCK_ONLY_TYPES:
        return
    for kind in sorted(base["tables"]):
        where = "%s %s" % (label, kind)
        changes = table_changes(base["tables"][kind], new["tables"][kind], where, result)
        if timing_type in INSERTION_TYPES:
            name, limit = ("insertion", INSERTION_LIMIT) if pin == CLOCK else ("ring insertion", ARC_LIMIT)
            worse = [(abs(change), before, after, position) for change, before, after, position in changes]
            judge(result, name, limit, pin, where, worse, "off")
            continue
        if timing_type in CONSTRAINT_CLASSES:
            name = CONSTRAINT_CLASSES[timing_type]
            later_is_worse = True
        else:
            name = "transition" if kind in TRANSITION_TABLES else "output"
            later_is_worse = slow if single else not base["early"]
        sign = 1 if later_is_worse else -1
        worse = [(sign * change, before, after, position) for change, before, after, position in changes]
        judge(result, name, ARC_LIMIT, pin, where, worse, "worse")


# One fault per table, with its worst value
def judge(result, name, limit, pin, where, worse, word):
    if not worse:
        return
    amount, before, after, position = max(worse)
    result.margin(name, limit - amount, pin)
    over = sum(1 for item in worse if item[0] > limit + 1e-9)
    if over:
        result.fault("%s: %d of %d values %s by more than %g ps, at %s %.2f ps against %.2f"
                     % (where, over, len(worse), word, limit, position, after, before))


def compare(base, new, slow):
    result = Result()
    if base.cell != new.cell:
        result.fault("cell %s against %s" % (new.cell, base.cell))
    for name in sorted(set(base.pins) - set(new.pins)):
        result.fault("pin %s is missing" % name)
    for name in sorted(set(new.pins) - set(base.pins)):
        result.fault("pin %s is new" % name)
    if CLOCK not in base.pins or not base.pins[CLOCK]["clock"]:
        result.fault("the base has no clock pin %s" % CLOCK)
    for name in sorted(set(base.pins) & set(new.pins)):
        before, after = base.pins[name], new.pins[name]
        if (before["direction"], before["clock"]) != (after["direction"], after["clock"]):
            result.fault("pin %s changed its direction or clock flag" % name)
        if name == CLOCK:
            for attribute in CAPACITANCE_ATTRIBUTES:
                old = before["capacitance"].get(attribute)
                now = after["capacitance"].get(attribute)
                if old is None and now is None:
                    continue
                if old is None or now is None or len(old) != len(now):
                    result.fault("%s %s is in one view only" % (name, attribute))
                    continue
                for first, second in zip(old, now):
                    result.margin("clk capacitance", CAPACITANCE_LIMIT - abs(second - first), name)
                    if abs(second - first) > CAPACITANCE_LIMIT + 1e-9:
                        result.fault("%s %s %.4f fF against %.4f, off by more than %g fF"
                                     % (name, attribute, second, first, CAPACITANCE_LIMIT))
        for key in sorted(set(before["arcs"]) - set(after["arcs"]), key=str):
            result.fault("%s: timing group %s is missing" % (name, " ".join(filter(None, key))))
        for key in sorted(set(after["arcs"]) - set(before["arcs"]), key=str):
            result.fault("%s: timing group %s is new" % (name, " ".join(filter(None, key))))
        for key in sorted(set(before["arcs"]) & set(after["arcs"]), key=str):
            arc = before["arcs"][key]
            single = arc["type"] in DELAY_TYPES and sum(
                1 for other in before["arcs"].values()
                if other["type"] == arc["type"] and other["related"] == arc["related"]) == 1
            compare_arc(name, key, arc, after["arcs"][key], slow, single, result)
    return result


def check_pairs(view):
    # Early and late groups come in pairs with one plain group each
    for name, pin in view.pins.items():
        groups = {}
        for arc in pin["arcs"].values():
            if arc["type"] in DELAY_TYPES:
                groups.setdefault((arc["type"], arc["related"]), []).append(arc["early"])
        for (timing_type, related), early in groups.items():
            if sorted(early) not in ([False], [False, True]):
                raise ParseError("%s: %s %s from %s has %d groups, %d early"
                                 % (view.path, name, timing_type, related, len(early), sum(early)))
            if True in early and not view.early_note:
                raise ParseError("%s: groups with an sdf_cond but no note that they hold early times" % view.path)


def summary(view_name, result):
    parts = []
    for name in CLASS_ORDER:
        if name in result.worst:
            value, pin = result.worst[name]
            parts.append("%s %+.2f %s (%s)" % (name, value, UNITS.get(name, "ps"), pin))
    if result.regridded:
        parts.append("(%d tables on other indices)" % result.regridded)
    verdict = "FAIL" if result.faults else "PASS"
    return "%-9s %s  %s" % (view_name, "  ".join(parts), verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the new Liberty views")
    parser.add_argument("--base", default="handoff/1.1", help="folder of the base release's views")
    parser.add_argument("--design", default="pnc")
    parser.add_argument("--faults", type=int, default=12, help="faults listed per view")
    options = parser.parse_args()

    print("margins: insertion against %g ps, clk capacitance against %g fF, every other class against %g ps"
          % (INSERTION_LIMIT, CAPACITANCE_LIMIT, ARC_LIMIT))
    failed = 0
    for view_name in VIEWS:
        file_name = "%s_%s.lib" % (options.design, view_name)
        try:
            base = View(os.path.join(options.base, file_name))
            new = View(os.path.join(options.views, file_name))
            check_pairs(base)
            check_pairs(new)
        except (OSError, ParseError, ValueError) as error:
            print("%-9s not read: %s  FAIL" % (view_name, error))
            failed += 1
            continue
        result = compare(base, new, view_name.endswith("_ss"))
        print(summary(view_name, result))
        for message in result.faults[:options.faults]:
            print("  fault: " + message)
        if len(result.faults) > options.faults:
            print("  and %d faults more" % (len(result.faults) - options.faults))
        if result.faults:
            failed += 1

    if failed:
        print("CHECK handoff_liberty: FAIL, %d of %d views" % (failed, len(VIEWS)))
        return 1
    print("CHECK handoff_liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
