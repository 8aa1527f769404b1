#!/usr/bin/env python3
"""Sums up a hold census (scripts/hold_census.tcl): hold cells by endpoint class, by the stage that put
them in and by cell; scan stitches by clock relation; and the scan flops' clock-to-QN and SI hold time at
the fast corner from the Liberty, from which the delay that a stitch needs is derived.

    hold_census.py CENSUS_DIR LIBERTY [STAGE=DEF ...] [--target PS] [--uncertainty PS] > report.txt

Exits 1 when an input is missing or a line can't be read."""
import collections
import gzip
import re
import statistics
import sys


def fail(message):
    print(f"hold_census: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = []
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                rows.append(dict(zip(header, fields)))
            return rows
    except OSError as error:
        fail(str(error))


def components(def_path):
    """Instance names of a DEF's COMPONENTS section."""
    names = set()
    inside = False
    opener = gzip.open if def_path.endswith(".gz") else open
    with opener(def_path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not inside:
        fail(f"{def_path}: no COMPONENTS section")
    return names


# Liberty: a cell's tables, found by a small reader of the groups that matter here
def liberty_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for name in wanted:
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"{path}: no cell {name}")
        end = text.find("\n  cell (", start + 1)
        cells[name] = text[start:end if end > 0 else len(text)]
    return cells


def group_body(text, start):
    """The text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced Liberty group")


def pin_body(cell_text, pin):
    match = re.search(r"\bpin \(" + re.escape(pin) + r"\)", cell_text)
    if not match:
        fail(f"no pin {pin}")
    return group_body(cell_text, match.start())


def timing_groups(pin_text):
    for match in re.finditer(r"\btiming \(\)", pin_text):
        yield group_body(pin_text, match.start())


def table(timing_text, name):
    match = re.search(r"\b" + name + r" \(\w+\)", timing_text)
    if not match:
        return None
    body = group_body(timing_text, match.start())
    index_1 = [float(v) for v in re.search(r'index_1 \("([^"]+)"\)', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2 \("([^"]+)"\)', body).group(1).split(",")]
    rows = re.findall(r'"([^"]+)"', body[body.index("values"):])
    values = [[float(v) for v in row.split(",")] for row in rows]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        fail(f"table {name}: shape does not match its indices")
    return index_1, index_2, values


def interpolate(table_data, x, y):
    index_1, index_2, values = table_data

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(index_1, x), bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] * (1 - ty) + values[i][j + 1] * ty
    high = values[i + 1][j] * (1 - ty) + values[i + 1][j + 1] * ty
    return low * (1 - tx) + high * tx


def flop_figures(liberty, masters, clock_slew, data_slew, loads):
    """Clock-to-QN (rise, fall) at each load and the SI hold time (worst of rise and fall, over the
    when-conditions) for each scan flop."""
    figures = {}
    cells = liberty_cells(liberty, masters)
    for master, text in cells.items():
        to_q = {}
        for timing in timing_groups(pin_body(text, "QN")):
            if 'related_pin : "CLK"' not in timing:
                continue
            rise, fall = table(timing, "cell_rise"), table(timing, "cell_fall")
            for load in loads:
                to_q[load] = (interpolate(rise, clock_slew, load), interpolate(fall, clock_slew, load))
        hold = None
        for timing in timing_groups(pin_body(text, "SI")):
            if "hold_rising" not in timing:
                continue
            for name in ("rise_constraint", "fall_constraint"):
                data = table(timing, name)
                if data:
                    # index_1 is the data pin's slew, index_2 the clock's
                    value = interpolate(data, data_slew, clock_slew)
                    hold = value if hold is None else max(hold, value)
        if not to_q or hold is None:
            fail(f"{master}: no clock-to-QN arc or no SI hold check")
        figures[master] = (to_q, hold)
    return figures


def classify(source, endpoints):
    """Endpoint class of a hold cell from its source and the pins that it delays."""
    if source.startswith("port:"):
        return "partition boundary (input port)"
    if any(e.startswith("port:") for e in endpoints):
        return "partition boundary (output port)"
    classes = set()
    for endpoint in endpoints:
        _, pin, master = endpoint.split(":", 2)
        pin_name = pin.rsplit("/", 1)[1]
        if master == "mse_core":
            classes.add("partition pin")
        elif master.startswith("fakeram"):
            classes.add("macro input pin")
        elif master.startswith("ICG"):
            classes.add("clock-gate enable")
        elif master.startswith(("SDF", "DFF")) and pin_name == "SI":
            classes.add("scan stitch (SI)")
        elif master.startswith(("SDF", "DFF")):
            classes.add(f"functional {pin_name}")
        else:
            classes.add("logic gate input")
    if not classes:
        fail(f"a hold cell from {source} reaches no endpoint")
    return " + ".join(sorted(classes))


def main(argv):
    options = {"--target": 10.0, "--uncertainty": 10.0}
    positional, stages = [], []
    arguments = iter(argv)
    for argument in arguments:
        if argument in options:
            options[argument] = float(next(arguments))
        elif "=" in argument:
            stages.append(argument.split("=", 1))
        else:
            positional.append(argument)
    if len(positional) != 2:
        fail("usage: " + next(line.strip() for line in __doc__.splitlines() if "hold_census.py" in line))
    census, liberty = positional
    target, uncertainty = options["--target"], options["--uncertainty"]

    holds = read_tsv(f"{census}/hold_cells.tsv")
    scan = read_tsv(f"{census}/scan_inputs.tsv")
    stage_names = [(name, components(path)) for name, path in stages]

    def stage_of(cell):
        for name, names in stage_names:
            if cell in names:
                return name
        return "later"

    print(f"Hold cells: {len(holds)}")
    by_class = collections.Counter()
    by_class_stage = collections.Counter()
    by_master = collections.Counter()
    for row in holds:
        endpoints = row["endpoints"].split()
        kind = classify(row["source"], endpoints)
        row["class"] = kind
        by_class[kind] += 1
        by_class_stage[kind, stage_of(row["cell"]) if stage_names else "-"] += 1
        by_master[row["master"]] += 1
    stage_list = [name for name, _ in stage_names] + (["later"] if stage_names else ["-"])
    print("\nBy endpoint class and stage")
    print(f"{'class':48s} {'all':>6s} " + " ".join(f"{s:>8s}" for s in stage_list))
    for kind, count in by_class.most_common():
        print(f"{kind:48s} {count:6d} " + " ".join(f"{by_class_stage[kind, s]:8d}" for s in stage_list))
    print("\nBy cell")
    for master, count in by_master.most_common():
        print(f"  {master:28s} {count:6d}")

    # Scan stitches: SI fed from another flop's QN
    stitches = [r for r in scan if r["source"].startswith("pin:") and "/QN:" in r["source"]]
    others = [r for r in scan if r not in stitches]
    print(f"\nScan inputs: {len(scan)}; stitches from a flop's QN: {len(stitches)}; others: {len(others)} "
          f"({collections.Counter(r['source'].split(':')[0] for r in others)})")
    groups = {"same leaf net": [r for r in stitches if r["clock_net"] == r["source_clock_net"]],
              "different leaf nets": [r for r in stitches if r["clock_net"] != r["source_clock_net"]]}
    print(f"\n{'relation':22s} {'stitches':>8s} {'w/ cells':>8s} {'cells':>6s} {'skew mean':>9s} "
          f"{'skew min':>8s} {'skew max':>8s} {'slack min':>9s} {'slack med':>9s} {'need>0':>7s} {'need med':>8s}")
    for name, rows in groups.items():
        if not rows:
            continue
        # the timer's skew of a hold check counts the uncertainty; the clocks' own skew is without it
        skews = [float(r["skew"]) + uncertainty for r in rows]
        slacks = [float(r["slack"]) for r in rows]
        needs = [need(r, target, uncertainty) for r in rows]
        print(f"{name:22s} {len(rows):8d} {sum(1 for r in rows if int(r['holds'])):8d} "
              f"{sum(int(r['holds']) for r in rows):6d} {statistics.mean(skews):9.1f} {min(skews):8.1f} "
              f"{max(skews):8.1f} {min(slacks):9.1f} {statistics.median(slacks):9.1f} "
              f"{sum(1 for n in needs if n > 0):7d} {statistics.median(needs):8.1f}")
    print("\nskew = launch clock arrival - capture clock arrival + reconvergence credit, at the fast corner "
          "(below 0, the capture clock is later and hold is harder)")
    print(f"need = the delay from QN to SI that a stitch lacks for a hold slack of +{target:g} ps at the fast "
          f"corner, with the present clocks and QN arrival (hold time + {uncertainty:g} ps uncertainty + "
          f"target + capture latency - reconvergence credit - QN arrival - present QN-to-SI delay, "
          f"here: arrival - slack + target - QN arrival - present delay, never below 0 with cells removed)")
    histogram = collections.Counter()
    for row in stitches:
        histogram[min(int(max(intrinsic_slack(row), -40) // 5) * 5, 40)] += 1
    print("\nStitches by hold slack at the fast corner without their hold cells (ps, estimated: the present "
          "slack less the cells' delay, the wire kept)")
    for bucket in sorted(histogram):
        label = f"{bucket:+d} to {bucket + 5:+d}" if -40 < bucket < 40 else (f"< {bucket + 5:+d}" if bucket <= -40 else f">= {bucket:+d}")
        print(f"  {label:14s} {histogram[bucket]:6d}")

    masters = sorted({r["master"] for r in scan})
    figures = flop_figures(liberty, masters, clock_slew=15.0, data_slew=10.0, loads=(1.0, 4.0, 8.0))
    print("\nScan flops at the fast corner (Liberty; clock slew 15 ps, SI slew 10 ps)")
    print(f"  {'cell':22s} {'CLK->QN 1 fF':>14s} {'4 fF':>14s} {'8 fF':>14s} {'SI hold':>8s}")
    for master in masters:
        to_q, hold = figures[master]
        cells = " ".join(f"{to_q[load][0]:6.1f}/{to_q[load][1]:<6.1f} " for load in (1.0, 4.0, 8.0))
        print(f"  {master:22s} {cells} {hold:8.1f}")
    print("  (CLK->QN as rise/fall, ps)")
    for master in masters:
        to_q, hold = figures[master]
        fastest = min(min(pair) for pair in to_q.values())
        print(f"  {master}: a stitch on one leaf with no skew needs {hold + uncertainty + target - fastest:+.1f} ps "
              f"of wire or cells at the lightest load (hold {hold:.1f} + uncertainty {uncertainty:g} + target "
              f"{target:g} - clock-to-QN {fastest:.1f})")


def chain_delay(row):
    return float(row["arrival"]) - float(row["source_arrival"])


def intrinsic_slack(row):
    """Slack with the stitch's hold cells taken out and its wire kept: each cell's delay leaves, the wire
    (taken as 2 ps) stays."""
    if int(row["holds"]) == 0:
        return float(row["slack"])
    return float(row["slack"]) - chain_delay(row) + 2.0


def need(row, target, uncertainty):
    return max(0.0, target - intrinsic_slack(row))


if __name__ == "__main__":
    main(sys.argv[1:])
