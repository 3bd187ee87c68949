"""Release 1.5, step 3: the change's wiring spliced into the connected DEF.

Usage: splice.py CONNECT_DEF ROUTE_DEF NETS_TXT OUT_DEF

A net routed whole takes the scratch copy's wiring in place of its own, and
one left with a single pin loses its wiring; a tapped net keeps its wiring
and gains the branch. Every other line of the
connected DEF is copied unchanged. Vias that the router defined in the
scratch copy are added to the VIAS section.
"""

import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines):
    start, end = sections(lines, "NETS")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+) ", lines[index])
        if not match:
            raise SystemExit("unparsed line %d in NETS: %r" % (index + 1, lines[index]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def split_entry(lines, first, last):
    """Connections and wiring of a NETS entry, without the closing ;."""
    text = lines[first:last + 1]
    text[-1] = re.sub(r"\s*;\s*$", "", text[-1])
    for number, line in enumerate(text):
        if line.lstrip().startswith("+ ROUTED"):
            return text[:number], text[number:]
    return text, []


def via_entries(lines):
    start, end = sections(lines, "VIAS")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit("unparsed line %d in VIAS: %r" % (index + 1, lines[index]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = lines[first:index + 1]
        index += 1
    return entries


def main():
    connect_def, route_def, nets_txt, out_def = sys.argv[1:5]
    with open(connect_def) as handle:
        connect = handle.read().split("\n")
    with open(route_def) as handle:
        route = handle.read().split("\n")
    plan = {}
    with open(nets_txt) as handle:
        for line in handle:
            fields = line.split()
            plan[fields[1]] = fields[0]

    connect_nets = net_entries(connect)
    route_nets = net_entries(route)
    replaced = {}
    for name, kind in plan.items():
        if name not in connect_nets or name not in route_nets:
            raise SystemExit("net %s is missing from a DEF" % name)
        head, wiring = split_entry(connect, *connect_nets[name])
        _, branch = split_entry(route, *route_nets[name])
        pins = sum(len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line)) for line in head)
        if not branch and not (kind == "route" and pins < 2):
            raise SystemExit("net %s was not routed" % name)
        if kind == "route":
            body = head + branch
        elif kind == "tap":
            if not wiring:
                raise SystemExit("tapped net %s has no wiring" % name)
            branch = [branch[0].replace("+ ROUTED", "NEW", 1)] + branch[1:]
            body = head + wiring + branch
        else:
            raise SystemExit("unknown kind %s of net %s" % (kind, name))
        body[-1] = body[-1] + " ;"
        replaced[connect_nets[name][0]] = (connect_nets[name][1], body)

    # Vias of the scratch copy that the connected DEF lacks
    connect_vias = via_entries(connect)
    added_vias = []
    for name, text in via_entries(route).items():
        if name in connect_vias:
            if connect_vias[name] != text:
                raise SystemExit("via %s differs between the DEFs" % name)
            continue
        added_vias.extend(text)
    via_start, via_end = sections(connect, "VIAS")

    out = []
    index = 0
    while index < len(connect):
        line = connect[index]
        if index == via_start:
            count = len(connect_vias) + sum(1 for text in added_vias if text.lstrip().startswith("- "))
            out.append(re.sub(r"VIAS \d+", "VIAS %d" % count, line))
        elif index == via_end:
            out.extend(added_vias)
            out.append(line)
        elif index in replaced:
            last, body = replaced[index]
            out.extend(body)
            index = last
        else:
            out.append(line)
        index += 1
    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print("spliced %d nets (%d routed whole, %d tapped), %d vias added" % (
        len(replaced), sum(1 for kind in plan.values() if kind == "route"),
        sum(1 for kind in plan.values() if kind == "tap"),
        sum(1 for text in added_vias if text.lstrip().startswith("- "))))


if __name__ == "__main__":
    main()
