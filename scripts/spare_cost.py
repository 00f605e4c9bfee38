#!/usr/bin/env python3
"""Sums the spare cells' power from a sign-off run's per-instance power table.

Reads OUT/power/instances.tsv (instance, cell, internal_w, switching_w,
leakage_w, total_w), as the sign-off command's power check writes it at the
workload's activity, and prints the power of the spare cells (instances
named spare_g*), with the spare flops apart, against the block's standard
cells. The flops' internal power is the power of their clock pins, since
their data inputs are tied; the clock-tree buffers that drive them are not
counted. A missing table, an unparsed row or a table without spares is an
error (exit 1).
"""
import argparse
import csv
import os
import re
import sys

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="the sign-off run's output folder")
    args = parser.parse_args()
    path = os.path.join(args.out, "power", "instances.tsv")
    if not os.path.isfile(path):
        print(f"spare_cost: no table {path}", file=sys.stderr)
        return 1
    sums = {key: {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
            for key in ("spare gates and ties", "spare flops", "other standard cells")}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != FIELDS:
            print(f"spare_cost: {path}: columns {reader.fieldnames}, expected {FIELDS}", file=sys.stderr)
            return 1
        for row in reader:
            try:
                values = {key: float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")}
            except (TypeError, ValueError):
                print(f"spare_cost: {path}: unparsed row {row}", file=sys.stderr)
                return 1
            if row["cell"].startswith("fakeram"):
                continue
            if row["instance"].startswith("spare_g"):
                key = "spare flops" if re.match(r"SDFH", row["cell"]) else "spare gates and ties"
            else:
                key = "other standard cells"
            sums[key]["cells"] += 1
            for name, value in values.items():
                sums[key][name] += value
    if sums["spare flops"]["cells"] == 0 or sums["spare gates and ties"]["cells"] == 0:
        print(f"spare_cost: {path}: no spare cells in the table", file=sys.stderr)
        return 1
    print(f"spare power at the workload ({path}), in microwatts:")
    print(f"  {'class':22s} {'cells':>7s} {'internal':>10s} {'switching':>10s} {'leakage':>10s}")
    for key, value in sums.items():
        print(f"  {key:22s} {value['cells']:7d} {value['internal_w'] * 1e6:10.2f} "
              f"{value['switching_w'] * 1e6:10.2f} {value['leakage_w'] * 1e6:10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
