#!/usr/bin/env python3
"""Tabulates the worst paths of a sign-off run's timing reports.

Reads OUT/timing/MODE/CORNER/setup.rpt (or hold.rpt), as the sign-off
command writes them with full clock paths, and prints for each requested
mode, corner and check the N worst paths over all path groups: slack,
startpoint, endpoint, path group, the data path's delay and stage count, its
largest stage (pin, cell and delay), and the clock latency at the launching
and capturing registers.

    worst_paths.py --out build/signoff/kudu_sgw_base --check setup:func:SS \\
        --check setup:shift:SS --check hold:func:FF --check hold:shift:FF

A missing report, a path block that can't be read, or fewer than N paths is
an error (exit 1).
"""
import argparse
import os
import re
import sys

ROW = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(.*?)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class Unreadable(Exception):
    pass


def parse_row(line):
    match = ROW.match(line)
    if not match:
        return None
    numbers = match.group(1).split()
    if len(numbers) < 2:
        return None
    text = match.group(3)
    cell = ""
    cell_match = re.match(r"^(\S+) \((.+)\)$", text)
    if cell_match:
        text, cell = cell_match.group(1), cell_match.group(2)
    return {"delay": float(numbers[-2]), "time": float(numbers[-1]), "pin": text, "cell": cell}


def parse_path(block, source):
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+(?: delay)?)", block, re.M)
        if not match:
            raise Unreadable(f"{source}: a path without '{key}:'")
        head[key] = match.group(1)
    lines = block.splitlines()
    try:
        arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        raise Unreadable(f"{source}: path to {head['Endpoint']} has no data arrival time")
    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise Unreadable(f"{source}: path to {head['Endpoint']} has no slack line")
    table_start = next((i for i, line in enumerate(lines) if line.startswith("-----")), None)
    if table_start is None:
        raise Unreadable(f"{source}: path to {head['Endpoint']} has no table")

    # Launch side: the clock rows, then the data path from the startpoint on.
    start = head["Startpoint"]
    launch_edge = None
    rows = []
    for line in lines[table_start + 1:arrival_end]:
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge and launch_edge is None:
            launch_edge = float(edge.group(2))
        row = parse_row(line)
        if row:
            rows.append(row)
    first = next((i for i, row in enumerate(rows) if row["pin"] == start or row["pin"].startswith(start + "/")), None)
    if first is None:
        raise Unreadable(f"{source}: path from {start} never reaches its startpoint's pin")
    data = rows[first:]
    if not data:
        raise Unreadable(f"{source}: path from {start} has no data stages")
    before = rows[first - 1]["time"] if first > 0 else (launch_edge or 0.0)
    launch_latency = None
    if data[0]["pin"].startswith(start + "/"):
        launch_latency = data[0]["time"] - (launch_edge or 0.0)
        before = data[0]["time"]
    largest = max(data[1:] or data, key=lambda row: row["delay"])

    # Capture side: the endpoint register's clock pin in the required part.
    capture_edge = None
    capture_latency = None
    end_register = head["Endpoint"]
    for line in lines[arrival_end + 1:]:
        if line.strip().endswith("data required time"):
            break
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge and capture_edge is None:
            capture_edge = float(edge.group(2))
        row = parse_row(line)
        if row and row["pin"].startswith(end_register + "/"):
            capture_latency = row["time"] - (capture_edge or 0.0)
    return {
        "slack": slack,
        "start": start,
        "end": head["Endpoint"],
        "group": head["Path Group"],
        "data_ns": data[-1]["time"] - before,
        "stages": len(data) - 1,
        "largest": f"{largest['pin']} ({largest['cell']}) {largest['delay'] * 1000:.1f} ps",
        "launch": launch_latency,
        "capture": capture_latency,
    }


def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no report {path}")
    with open(path) as report:
        text = report.read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise Unreadable(f"{path}: no path in the report")
    return [parse_path("Startpoint: " + block, path) for block in blocks]


def ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="the sign-off run's output folder")
    parser.add_argument("--check", action="append", required=True, help="setup|hold:MODE:CORNER")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        for check in args.check:
            kind, mode, corner = check.split(":")
            if kind not in ("setup", "hold"):
                raise Unreadable(f"unknown check {kind}")
            path = os.path.join(args.out, "timing", mode, corner, f"{kind}.rpt")
            paths = sorted(read_report(path), key=lambda p: p["slack"])
            if len(paths) < args.count:
                raise Unreadable(f"{path}: {len(paths)} paths, fewer than {args.count}")
            print(f"{kind} {mode} {corner}: {args.count} worst of {len(paths)} reported paths ({path})")
            print("  slack_ps  data_ps stages launch_ps capture_ps group       startpoint -> endpoint; largest stage")
            for p in paths[:args.count]:
                print(f"  {ps(p['slack']):>8s} {ps(p['data_ns']):>8s} {p['stages']:6d} {ps(p['launch']):>9s} "
                      f"{ps(p['capture']):>10s} {p['group']:11s} {p['start']} -> {p['end']}; {p['largest']}")
    except (Unreadable, ValueError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
