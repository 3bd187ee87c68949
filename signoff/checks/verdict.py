#!/usr/bin/env python3
"""Verdict of a release level from its own checks, its sign-off run and the pending list"""

import argparse
import re
import sys

# The project's own rows have no colon: LEVEL.CHECK, then the figure and cause
OWN_KEY = re.compile(r"^([A-Za-z0-9_]+)\.([A-Za-z0-9_]+)$")
SIGNOFF_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b(.*)$")


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, text = line.partition(" ")
            if ":" not in key:
                rows[key] = text.strip()
    return rows


def read_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[1] not in ("pass", "fail"):
                raise ValueError("%s line %d is not 'CHECK pass|fail': %r" % (path, number, line.rstrip()))
            results[words[0]] = words[1]
    return results


# The last verdict line of a sign-off run's output
def read_signoff(path):
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = SIGNOFF_LINE.match(line.strip())
            if match:
                verdict = match.groups()
    return verdict


def level_verdict(options):
    failures = []
    opened = []

    # Sign-off run
    if options.signoff:
        try:
            verdict = read_signoff(options.signoff)
        except OSError as error:
            verdict = None
            failures.append("sign-off output not read (%s)" % error.strerror)
        if verdict is None and not failures:
            failures.append("sign-off gave no verdict line")
        elif verdict is not None:
            word, rest = verdict
            if word == "OPEN":
                opened.append("sign-off" + rest)
            elif word != "PASS":
                failures.append("SIGNOFF %s%s" % (word, rest))

    # Own checks against the level's rows
    try:
        rows = {key: text for key, text in read_pending(options.pending).items()
                if key.startswith(options.level + ".")}
    except OSError as error:
        rows = {}
        failures.append("%s not read (%s)" % (options.pending, error.strerror))
    try:
        results = read_results(options.results)
    except (OSError, ValueError) as error:
        results = None
        failures.append("own-check results not read (%s)" % error)
    if results is None:
        rows = {}
        results = {}
    elif not results:
        failures.append("no own check ran")

    passed = sorted(name for name, result in results.items() if result == "pass")
    failed = sorted(name for name, result in results.items() if result == "fail")

    def say(line):
        if not options.brief:
            print(line)

    say("%s own checks: %d passed, %d failed" % (options.level, len(passed), len(failed)))
    for name in failed:
        key = "%s.%s" % (options.level, name)
        if key in rows:
            say("OPEN  %s  %s" % (key, rows[key]))
            opened.append(key)
        else:
            say("FAIL  %s  not in %s" % (key, options.pending))
            failures.append(key)
    for key in sorted(rows):
        name = key.split(".", 1)[1]
        if name in passed:
            say("FAIL  %s  stale row: the check passes" % key)
            failures.append("stale " + key)
        elif name not in results:
            say("FAIL  %s  stale row: no such check at this level" % key)
            failures.append("stale " + key)

    label = options.level if options.signoff else options.level + " own checks"
    if failures:
        print("%s: FAIL %s" % (label, "; ".join(failures)))
        return 1
    if opened:
        print("%s: OPEN %s" % (label, "; ".join(opened)))
        return 0
    print("%s: PASS" % label)
    return 0


# Every own row must name one of the levels, as LEVEL.CHECK
def rows_of_no_level(options):
    stray = [key for key in sorted(read_pending(options.pending))
             if not OWN_KEY.match(key) or key.split(".", 1)[0] not in options.levels]
    for key in stray:
        print("FAIL  %s  row of no level (levels: %s)" % (key, " ".join(options.levels)))
    return 1 if stray else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", help="release configuration name, such as pnc_12")
    parser.add_argument("--results", help="own-check results, one 'CHECK pass|fail' a line")
    parser.add_argument("--signoff", help="output of the level's sign-off run")
    parser.add_argument("--levels", nargs="+", help="only check that every own row names one of these levels")
    parser.add_argument("--brief", action="store_true", help="print the verdict line alone")
    options = parser.parse_args()

    try:
        if options.levels:
            return rows_of_no_level(options)
        if not options.level or not options.results:
            parser.error("--level and --results are needed")
        return level_verdict(options)
    except OSError as error:
        print("FAIL  %s not read: %s" % (error.filename, error.strerror))
        return 1


if __name__ == "__main__":
    sys.exit(main())
