#!/usr/bin/env python3
"""The sustained-rate figures that a specification states, for make check-sustained-figures.

Three list-tables are read, by their titles:
  Longest round trip with 99% sustained, each way                     the release's bounds
  Longest round trip of the derivative with 99% sustained, each way   the derivative's bounds
  Lowest sustained rate at a round trip                                lowest rates at set round trips
In the two bound tables each row is an order of a read's lines ("In order", "In any order", "Shuffled as in
the workload") and each column after the first a case of NAKs ("Without NAKs or losses", "With the
workload's NAKs and lost line"), and each cell a round trip in cycles, at which both rates must reach 99%,
or "none" where no round trip of the table's grid keeps 99% with its margin. A "none" must be backed by a
row of the third table for the same block, order and NAKs. In the third each row gives the block
("Released", "Derivative"), the round trip in cycles, the order of a read's lines, the NAKs ("With",
"Without") and the lowest read and write rate.

Prints one line for each figure: level, NAKs, order, round trip, read and write rate to reach. With --logs
PREFIX it prints instead the paths PREFIX/LEVEL_NAKS_ORDER_TRIP_SEED_READ_WRITE.log for each --seeds seed.
A table that is missing, a title, row, column or cell that it cannot read stops it with an error.
"""
import argparse
import re
import sys

BOUND_TABLES = {
    "Longest round trip with 99% sustained, each way": "eco4",
    "Longest round trip of the derivative with 99% sustained, each way": "deep",
}
RATE_TABLE = "Lowest sustained rate at a round trip"
ORDERS = {"In order": "ordered", "In any order": "any", "Shuffled as in the workload": "shuffled"}
NAKS = {"Without NAKs or losses": "nonaks", "With the workload's NAKs and lost line": "naks"}
RATE_NAKS = {"With": "naks", "Without": "nonaks"}
BLOCKS = {"Released": "eco4", "Derivative": "deep"}


def tables(path):
    """Each list-table of the file as its title and its rows of cells."""
    found = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table:: (.+)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        rows = []
        while index < len(lines) and (lines[index].strip() == "" or lines[index].startswith(" ")):
            text = lines[index].strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text == "* -":
                rows.append([""])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif text == "-" and rows:
                rows[-1].append("")
            elif text and rows and not text.startswith(":"):
                rows[-1][-1] += " " + text
            index += 1
        if title in found:
            sys.exit(f"{path}: two tables titled '{title}'")
        found[title] = rows
    return found


def number(text, what):
    match = re.match(r"^([0-9][0-9,]*(?:\.[0-9]+)?)", text.strip())
    if not match:
        sys.exit(f"cannot read {what}: '{text}'")
    return match.group(1).replace(",", "")


def figures(path):
    found = tables(path)
    rows = []
    unbounded = []
    for title, level in BOUND_TABLES.items():
        if title not in found:
            sys.exit(f"{path}: no table '{title}'")
        table = found[title]
        header = table[0]
        columns = []
        for name in header[1:]:
            if name not in NAKS:
                sys.exit(f"{path}: '{title}': unknown column '{name}'")
            columns.append(NAKS[name])
        for row in table[1:]:
            if row[0] not in ORDERS or len(row) != len(header):
                sys.exit(f"{path}: '{title}': cannot read row {row}")
            for naks, cell in zip(columns, row[1:]):
                if cell.strip().lower() == "none":
                    unbounded.append((level, naks, ORDERS[row[0]]))
                    continue
                trip = number(cell, f"a round trip in '{title}'")
                rows.append((level, naks, ORDERS[row[0]], trip, "99.0", "99.0"))
    if RATE_TABLE not in found:
        sys.exit(f"{path}: no table '{RATE_TABLE}'")
    table = found[RATE_TABLE]
    rated = set()
    for row in table[1:]:
        if len(row) != 6 or row[0] not in BLOCKS or row[2] not in ORDERS or row[3] not in RATE_NAKS:
            sys.exit(f"{path}: '{RATE_TABLE}': cannot read row {row}")
        trip = number(row[1], f"a round trip in '{RATE_TABLE}'")
        read = number(row[4], f"a read rate in '{RATE_TABLE}'")
        write = number(row[5], f"a write rate in '{RATE_TABLE}'")
        rows.append((BLOCKS[row[0]], RATE_NAKS[row[3]], ORDERS[row[2]], trip, read, write))
        rated.add((BLOCKS[row[0]], RATE_NAKS[row[3]], ORDERS[row[2]]))
    for case in unbounded:
        if case not in rated:
            sys.exit(f"{path}: no round trip for {' '.join(case)}, and no row of '{RATE_TABLE}' for it")
        print("stated: " + " ".join(case) + " none", file=sys.stderr)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("spec")
    parser.add_argument("--logs")
    parser.add_argument("--seeds", default="")
    args = parser.parse_args()
    rows = figures(args.spec)
    if not args.logs:
        for row in rows:
            print("stated: " + " ".join(row))
        return
    if not args.seeds.split():
        sys.exit("no seeds")
    for level, naks, order, trip, read, write in rows:
        for seed in args.seeds.split():
            print(f"{args.logs}/{level}_{naks}_{order}_{trip}_{seed}_{read}_{write}.log")


if __name__ == "__main__":
    main()
