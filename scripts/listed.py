#!/usr/bin/env python3
# ============================================================================
# listed.py  Own check held to the miss its open item lists
# ============================================================================

import argparse
import re
import subprocess
import sys

# Row sentence, one for each kind of miss that the row allows
LISTED = re.compile(r"Worst (\w+) miss (-?\d+(?:\.\d+)?) ps against (-?\d+(?:\.\d+)?) ps, on ([^.]+)\.")

# Check lines
FIGURE = r"(\S+) (\S+) (\w+) (-?\d+(?:\.\d+)?) ps against (-?\d+(?:\.\d+)?) ps"
WORST = re.compile(r"^\S+ worst: " + FIGURE + r"(?:, .*)?$")
MISS = re.compile(r"^\S+ miss: " + FIGURE + r", (\S+) to (\S+), (.+)$")
FAULT = re.compile(r"^\S+ fault: (.*)$")
CHECK_LINE = re.compile(r"^\S+ (worst|miss|fault):")


def read_row(path, key):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                rows.append(fields[1].strip() if len(fields) > 1 else "")
    return rows


def listed_misses(reason):
    entries = []
    for kind, figure, limit, classes in LISTED.findall(reason):
        names = {name.strip() for name in re.split(r",\s+(?:and\s+)?|\s+and\s+", classes) if name.strip()}
        entries.append({"kind": kind, "figure": float(figure), "limit": float(limit), "classes": names})
    return entries


def run(command):
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace")
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        lines.append(line.rstrip("\n"))
    return process.wait(), lines


# How far a figure lies beyond the limit, on the side of the listed miss
def beyond(entry, figure):
    side = 1.0 if entry["figure"] > entry["limit"] else -1.0
    return round((figure - entry["limit"]) * side, 3)


def judge(entries, lines):
    problems = []
    worst = []
    misses = []
    for line in lines:
        if not CHECK_LINE.match(line):
            continue
        if FAULT.match(line):
            problems.append("the check could not judge: " + FAULT.match(line).group(1))
        elif WORST.match(line):
            worst.append(WORST.match(line).groups())
        elif MISS.match(line):
            misses.append(MISS.match(line).groups())
        else:
            problems.append("line not understood: " + line)

    if not worst:
        problems.append("the check printed no worst figure")
    if not misses:
        problems.append("the check failed without a miss that a row can cover")

    for mode, corner, kind, figure, limit, *rest in worst + misses:
        matching = [entry for entry in entries
                    if entry["kind"] == kind and abs(entry["limit"] - float(limit)) < 1e-9]
        if not matching:
            if rest:
                problems.append("%s %s: a %s miss against %s ps, which the row does not list" % (mode, corner, kind, limit))
            continue
        entry = matching[0]
        if beyond(entry, float(figure)) > beyond(entry, entry["figure"]):
            where = " at %s to %s" % (rest[0], rest[1]) if rest else ""
            problems.append("%s %s: %s %s ps%s is worse than the listed %g ps" % (mode, corner, kind, figure, where,
                                                                                  entry["figure"]))
        if rest and rest[2] not in entry["classes"]:
            problems.append("%s %s: %s to %s lies on %s, which the row does not name" % (mode, corner, rest[0], rest[1],
                                                                                         rest[2]))
    return problems, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("key")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if not arguments.command:
        parser.error("no check command given")
    key = arguments.key

    try:
        status, lines = run(arguments.command)
    except OSError as error:
        print("FAIL  %s: the check could not be started (%s)" % (key, error))
        return 1
    if status == 0:
        print("PASS  %s: the check passed" % key)
        return 0

    try:
        rows = read_row(arguments.pending, key)
    except OSError as error:
        print("FAIL  %s: the check failed and %s cannot be read (%s)" % (key, arguments.pending, error))
        return 1
    if len(rows) != 1:
        print("FAIL  %s: the check failed and %s has %d rows %s" % (key, arguments.pending, len(rows), key))
        return 1
    entries = listed_misses(rows[0])
    if not entries:
        print("FAIL  %s: the check failed and its row states no 'Worst KIND miss F ps against L ps, on CLASSES.'" % key)
        return 1

    problems, misses = judge(entries, lines)
    for problem in problems[:20]:
        print("      %s" % problem)
    if len(problems) > 20:
        print("      and %d more" % (len(problems) - 20))
    if problems:
        print("FAIL  %s: the check failed beyond its row in %s, %d findings" % (key, arguments.pending, len(problems)))
        return 1

    classes = sorted({miss[-1] for miss in misses})
    print("OPEN  %s: %d misses within the row, on %s" % (key, len(misses), " and ".join(classes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
