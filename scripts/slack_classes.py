"""Worst setup slack by path class from a summary report of report_checks (scripts/slack_classes.tcl).

python3 scripts/slack_classes.py REPORT [REPORT ...]
"""

import re
import sys

MACRO = re.compile(r"u_macro/|fakeram")


def unit(name):
    return name.split(".")[0] if "." in name else "(level)"


def kind(pin):
    if "/" not in pin:
        return "port"
    if MACRO.search(pin):
        return "macro"
    return "register"


def classify(start, end):
    first, last = kind(start), kind(end)
    if first == "port":
        return "input port to %s" % last
    if last == "port":
        return "%s to output port" % first
    if first == "macro" or last == "macro":
        return "%s to %s (%s)" % (first, last, unit(end))
    where = unit(end) if unit(start) == unit(end) else "%s to %s" % (unit(start), unit(end))
    return "register to register, %s" % where


def read(path):
    worst = {}
    counts = {}
    with open(path) as report:
        for line in report:
            fields = [field for field in line.split() if not field.startswith("(")]
            if len(fields) != 3:
                continue
            try:
                slack = float(fields[2])
            except ValueError:
                continue
            key = classify(fields[0], fields[1])
            counts[key] = counts.get(key, 0) + 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[0], fields[1])
    if not worst:
        sys.exit("slack_classes: no paths in %s" % path)
    return worst, counts


reports = [read(path) for path in sys.argv[1:]]
if not reports:
    sys.exit("slack_classes: no report given")
keys = sorted(set().union(*(worst for worst, _ in reports)), key=lambda key: min(worst[key][0] for worst, _ in reports if key in worst))
for key in keys[:25]:
    cells = []
    for worst, counts in reports:
        cells.append("%8.1f %5d" % (worst[key][0], counts[key]) if key in worst else "%8s %5s" % ("-", "-"))
    example = next(worst[key] for worst, _ in reports if key in worst)
    print("%-48s %s   %s -> %s" % (key[:48], "  ".join(cells), example[1], example[2]))
