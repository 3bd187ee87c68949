#!/usr/bin/env python3
"""A layout's DEF without its memories, as the start of 1.6's frozen check.

Release 1.6 keeps release 1.5's ports and the order of its pins along each
edge, but sits on other memories, so 1.5's DEF can't be read with 1.6's
LEFs. This copies 1.5's final DEF with the memories' components and their
pins' connections left out; cells, pins and wires stay as they are.

    start_def.py FINAL.def OUT.def MACRO...
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    macros = set(sys.argv[3:])
    if not macros:
        sys.exit("no memory names given")
    with open(source) as handle:
        lines = handle.read().splitlines()

    # Memory components
    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        sys.exit("%s: no COMPONENTS section" % source)
    end = lines.index("END COMPONENTS", start)
    memories = set()
    kept = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if match and match.group(2) in macros:
            memories.add(match.group(1))
            continue
        kept.append(line)
    if not memories:
        sys.exit("%s: none of %s placed" % (source, " ".join(sorted(macros))))
    count = int(re.match(r"COMPONENTS (\d+) ;", lines[start]).group(1))
    lines[start:end] = ["COMPONENTS %d ;" % (count - len(memories))] + kept

    # Their pins' connections, wherever a net names them
    names = "|".join(re.escape(name) for name in sorted(memories))
    connection = re.compile(r" \( (?:%s) \S+ \)" % names)
    removed = 0
    for index, line in enumerate(lines):
        if "u_macro" in line:
            line, found = connection.subn("", line)
            lines[index] = line
            removed += found

    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%s: %s without %d memories and %d of their connections" % (target, source, len(memories), removed))


if __name__ == "__main__":
    main()
