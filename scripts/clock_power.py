#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_power.py : clock network power by part of the tree
# -----------------------------------------------------------------------------
"""Splits the clock network's power by part of the tree and by master.

Usage: clock_power.py LEVELS INSTANCES

LEVELS is the table of scripts/clock_levels.tcl for a final database, and
INSTANCES the power/instances.tsv that sign-off's power check writes for
the same database. The clock network is every tree cell of LEVELS and every
dummy load that the tree builder added (clkload*), whose sum is sign-off's
clock_power_mw.
"""

import collections
import csv
import sys


def part_of(row):
    name = row["instance"]
    if name.startswith("delaybuf"):
        return "latency padding"
    if name.startswith("wire"):
        return "port repeaters"
    if name.startswith("memory_clock"):
        return "memory taps"
    if row["kind"] == "gate":
        return "clock gates"
    if row["kind"] == "leaf":
        return "leaf cluster drivers"
    return "levels above the leaves"


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            power[name] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                           float(row["total_w"]))
    if not power:
        sys.exit(f"clock_power: no instances in {path}")
    return power


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    power = read_power(sys.argv[2])
    parts = collections.defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0,
                                             "total": 0.0, "masters": collections.Counter()})

    levels = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])

    with open(sys.argv[1]) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_power: no tree cells in {sys.argv[1]}")
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
        if row["instance"] not in power:
            sys.exit(f"clock_power: {row['instance']} has no power in {sys.argv[2]}")
        cell, internal, switching, total = power[row["instance"]]
        part = parts[part_of(row)]
        part["cells"] += 1
        part["internal"] += internal
        part["switching"] += switching
        part["total"] += total
        part["masters"][cell.replace("sg13g2_", "")] += 1
        level = levels[(row["clock"], int(row["level"]))]
        level[0] += 1
        level[1] += total
        level[2][row["kind"]] += 1

    for name, (cell, internal, switching, total) in power.items():
        if not name.startswith("clkload"):
            continue
        part = parts["dummy loads"]
        part["cells"] += 1
        part["internal"] += internal
        part["switching"] += switching
        part["total"] += total
        part["masters"][cell.replace("sg13g2_", "")] += 1

    print(f"{'part':26s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'total':>8s}  masters")
    network = 0.0
    for name, part in sorted(parts.items(), key=lambda item: -item[1]["total"]):
        masters = ", ".join(f"{count} {master}" for master, count in part["masters"].most_common())
        print(f"{name:26s} {part['cells']:6d} {part['internal'] * 1e3:9.2f} {part['switching'] * 1e3:9.2f} "
              f"{part['total'] * 1e3:8.2f}  {masters}")
        network += part["total"]
    print(f"{'clock network':26s} {sum(p['cells'] for p in parts.values()):6d} {'':9s} {'':9s} {network * 1e3:8.2f}")
    print("power in mW")

    print()
    print(f"{'clock':8s} {'level':>5s} {'cells':>6s} {'total':>8s}  kinds")
    for (clock, level), (cells, total, kinds) in sorted(levels.items()):
        described = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
        print(f"{clock:8s} {level:5d} {cells:6d} {total * 1e3:8.2f}  {described}")


if __name__ == "__main__":
    main()
