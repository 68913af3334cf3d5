#!/usr/bin/env python3
"""How far the block's input checks bend above the straight lines between the models' slew points.

Reads the tables of scripts/slew_bend.tcl (one per mode and corner) and prints, for each check role
and each interval between the writer's slew points, the largest amount by which the timer's check at
a slew inside the interval lies above the line between its own values at the interval's ends. A top
reads the models by that line, so a positive gap is what a model table would ask less than the block
needs there, if it held the timer's values at its points. The writer's last point is the pin's limit,
about 287 ps on this block; the highest sampled slew stands in for it.
"""

import argparse
import collections
import sys

WRITER_SLEWS = (0.0, 5.0, 10.0, 20.0, 40.0, 80.0, 160.0)


def read_table(path):
    checks = collections.defaultdict(dict)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slew", "port", "data", "check", "clock", "edge", "value"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            slew, port, data, check, clock, edge, value = fields
            checks[(port, data, check, clock, edge)][float(slew)] = float(value)
    if not checks:
        raise ValueError(f"{path}: no checks")
    return checks


def gaps(checks, top):
    ends = list(WRITER_SLEWS) + [top]
    worst = {}
    for key, curve in checks.items():
        role = key[2]
        for low, high in zip(ends, ends[1:]):
            if low not in curve or high not in curve:
                raise ValueError(f"{key}: no value at {low} or {high} ps")
            for slew, value in curve.items():
                if not low < slew < high:
                    continue
                line = curve[low] + (curve[high] - curve[low]) * (slew - low) / (high - low)
                gap = value - line
                if (role, low, high) not in worst or gap > worst[(role, low, high)][0]:
                    worst[(role, low, high)] = (gap, key[0], key[1], key[3], key[4], slew)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="MODE_CORNER=PATH")
    options = parser.parse_args()
    status = 0
    for item in options.tables:
        label, _, path = item.partition("=")
        try:
            checks = read_table(path)
            top = max(max(curve) for curve in checks.values())
            worst = gaps(checks, top)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            status = 1
            continue
        for (role, low, high), (gap, port, data, clock, edge, slew) in sorted(worst.items()):
            print(f"{label}\t{role}\t{low:g}-{high:g}\t{gap:+.2f}\t{port} {data} to {clock} {edge}-edge at {slew:g} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
