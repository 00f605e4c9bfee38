#!/usr/bin/env python3
"""Runs a command and records the peak resident memory of its process tree.

Every second the resident set sizes of the command and all its descendants
are summed from /proc, and the machine's available memory is read from
/proc/meminfo. When the command ends, one line goes to --out:

    peak_memory: LABEL peak 21.4 GB at 1520 s of 3010 s, lowest available 20.1 GB, exit 0

The sum counts pages that processes share once per process, so it reads
high rather than low. The script exits with the command's exit status; it
fails (exit 125) if it can't start the command or write its line.
"""
import argparse
import os
import subprocess
import sys
import time


def tree_resident_bytes(root):
    children = {}
    resident = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as stat:
                parent = int(stat.read().rsplit(")", 1)[1].split()[1])
            with open(f"/proc/{pid}/statm") as statm:
                pages = int(statm.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue  # the process ended while it was read
        children.setdefault(parent, []).append(pid)
        resident[pid] = pages * page
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def available_bytes():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("no MemAvailable line in /proc/meminfo")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="file that gets the result line")
    parser.add_argument("--label", required=True, help="name of the run in the line")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- COMMAND ARGS...")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.monotonic()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: can't start {command[0]}: {error}", file=sys.stderr)
        return 125
    peak = 0
    peak_at = 0.0
    lowest = available_bytes()
    while process.poll() is None:
        resident = tree_resident_bytes(process.pid)
        if resident > peak:
            peak = resident
            peak_at = time.monotonic() - start
        lowest = min(lowest, available_bytes())
        time.sleep(args.interval)
    elapsed = time.monotonic() - start
    line = (f"peak_memory: {args.label} peak {peak / 2**30:.1f} GB at {peak_at:.0f} s of {elapsed:.0f} s, "
            f"lowest available {lowest / 2**30:.1f} GB, exit {process.returncode}")
    try:
        with open(args.out, "w") as out:
            out.write(line + "\n")
    except OSError as error:
        print(f"peak_memory: can't write {args.out}: {error}", file=sys.stderr)
        return 125
    print(line)
    # A command killed by a signal, the out-of-memory killer's included,
    # exits as a shell reports it.
    return process.returncode if process.returncode >= 0 else 128 - process.returncode


if __name__ == "__main__":
    sys.exit(main())
