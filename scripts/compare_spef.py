"""Two extractions of one layout net by net: total capacitance and the sum of the resistors.

python3 scripts/compare_spef.py FIRST SECOND
"""

import re
import sys


def read(path):
    """{net: [total capacitance in fF, resistance in ohm]}, with names from the name map."""
    names = {}
    nets = {}
    net = None
    section = None
    cap_scale = res_scale = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif re.match(r"^\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net and line.strip():
                nets[net][1] += float(line.split()[3]) * res_scale
    if not nets or cap_scale is None or res_scale is None:
        sys.exit("compare_spef: %s could not be read" % path)
    return nets


first_path, second_path = sys.argv[1:3]
first = read(first_path)
second = read(second_path)
common = sorted(set(first) & set(second))
print("nets: %d in %s, %d in %s, %d in both" % (len(first), first_path, len(second), second_path, len(common)))
for index, (label, unit) in enumerate((("capacitance", "fF"), ("resistance", "ohm"))):
    total_first = sum(first[net][index] for net in common)
    total_second = sum(second[net][index] for net in common)
    worst = max(common, key=lambda net: abs(second[net][index] - first[net][index]))
    change = second[worst][index] - first[worst][index]
    print("%s: %.1f %s and %.1f %s in all (%+.2f%%); largest change %+.2f %s on %s (%.2f to %.2f)"
          % (label, total_first, unit, total_second, unit, 100 * (total_second / total_first - 1),
             change, unit, worst, first[worst][index], second[worst][index]))
