#!/usr/bin/env python3
"""Sustained-rate table of one level from the logs of make sustained-rate-table.

Each log is the sustained workload at a constant round trip (NAKS_ORDER_TRIP_SEED.log). For each cell of
round trip, order and NAKs the table gives, for the read and the write rate, the lowest over the workloads,
the mean and the standard deviation, and the floor, the mean less four standard deviations. A cell keeps
99% with a margin where the lowest and the floor of both rates are 99% or more. For each column it gives
the longest round trip of the grid up to which every cell does. A log that is missing or that holds no
figure stops the script with an error.
"""
import argparse
import os
import re
import statistics
import sys

NAKS = {"naks": "with the workload's NAKs and lost answer", "nonaks": "without NAKs or losses"}
ORDERS = {"ordered": "each read's lines in index order", "any": "each read's lines in any order"}
TARGET = 99.0
SIGMAS = 4.0


def rates(path):
    """The read and the write rate of one log."""
    found = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^FIGURE (read|write)_rate_table_pct (\S+)$", line)
            if match:
                if match.group(1) in found:
                    sys.exit(f"{path}: two {match.group(1)} rates")
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"read", "write"}:
        sys.exit(f"{path}: no read or no write rate")
    return found["read"], found["write"]


def summary(values):
    mean = statistics.mean(values)
    sd = statistics.stdev(values) if len(values) > 1 else 0.0
    return min(values), mean, sd, mean - SIGMAS * sd


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--naks", required=True)
    parser.add_argument("--orders", required=True)
    parser.add_argument("--trips", required=True)
    parser.add_argument("--seeds", required=True)
    args = parser.parse_args()
    trips = [int(trip) for trip in args.trips.split()]
    seeds = args.seeds.split()
    print(f"{args.level}: sustained workload at a constant port-to-port round trip, {len(seeds)} workloads a cell "
          f"(seeds {seeds[0]} to {seeds[-1]})")
    print(f"rates in percent: lowest / mean / standard deviation / floor (mean - {SIGMAS:g} sd); "
          f"'ok' where the lowest and the floor of both rates reach {TARGET:g}%")
    bounds = []
    for naks in args.naks.split():
        for order in args.orders.split():
            print()
            print(f"{NAKS[naks]}, {ORDERS[order]}")
            print(f"{'trip':>6}  {'read':<30} {'write':<30}")
            bound = None
            broken = False
            for trip in trips:
                cell = [rates(os.path.join(args.dir, f"{naks}_{order}_{trip}_{seed}.log")) for seed in seeds]
                read = summary([r for r, _ in cell])
                write = summary([w for _, w in cell])
                ok = min(read[0], read[3], write[0], write[3]) >= TARGET
                if ok and not broken:
                    bound = trip
                if not ok:
                    broken = True
                text = [f"{s[0]:.2f} / {s[1]:.2f} / {s[2]:.3f} / {s[3]:.3f}" for s in (read, write)]
                print(f"{trip:>6}  {text[0]:<30} {text[1]:<30} {'ok' if ok else ''}")
            bounds.append((naks, order, bound))
    print()
    print(f"longest round trip of the grid up to which every cell keeps {TARGET:g}% each way with the margin:")
    for naks, order, bound in bounds:
        where = f"{bound} cycles" if bound is not None else f"none (below {trips[0]} cycles)"
        print(f"  {args.level} {naks} {order}: {where}")


if __name__ == "__main__":
    main()
