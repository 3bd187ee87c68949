"""Copy of a netlist with instances renamed, for the equivalence proof.

Usage: rename.py NETLIST OUT OLD=NEW [OLD=NEW ...]

The proof pairs registers by name or by behaviour. The flag's register is
a spare flop under its spare name, and the search does not pair it by
behaviour with the RTL's register, which a loss of lock sets only after
some thousand steps, so it takes the RTL's name in this copy. Each old
name must stand exactly once as an instance name, and nothing else
changes.
"""

import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    for pair in sys.argv[3:]:
        old, new = pair.split("=", 1)
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()")
        hits = [number for number, line in enumerate(lines) if pattern.match(line)]
        if len(hits) != 1:
            raise SystemExit("instance %s found %d times in %s" % (old, len(hits), source))
        lines[hits[0]] = pattern.sub(lambda found: found.group(1) + escaped(new) + found.group(2), lines[hits[0]])
        print("renamed %s to %s at line %d" % (old, new, hits[0] + 1))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
