#!/usr/bin/env python3
"""Cells of a flat netlist by unit and register group, and by layout stage.

Each register, clock gate and SRAM is a sink. A combinational cell belongs
to the unit of the first sink, in name order, whose input cone reaches it,
so that two netlists of one RTL share their cells out alike; cells that
reach only outputs are counted apart. Run as

    size_report.py NETLIST [--unit u_upg_table] [--top 30] [--stages FILE]

--unit lists the groups of one unit (register names without their indexes).
--stages reads the lines that scripts/stage_cells.tcl printed for each
stage and tabulates them.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "YN", "YS", "CON", "SN", "QN", "Q", "GCLK", "rd_out", "H", "L"}
UNIT_NAMES = {
    "g_bank": "tag banks (8)",
    "u_upg_table": "upgrade table",
    "u_lnk_port": "link port",
    "u_snp_tracker": "snoop tracker",
    "u_dirty_buffer": "dirty buffer",
    "u_rsp_builder": "response builder",
    "u_l2_port": "L2 port",
    "u_snp_ingress": "snoop ingress",
    "u_reg_file": "register file and port",
    "u_reg_port": "register file and port",
    "u_flush_walker": "flush walker",
}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    cells = {}
    order = []
    outputs = []
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if statement is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    statement = [match.group(1), match.group(2).lstrip("\\"), []]
                elif line.lstrip().startswith("output"):
                    outputs.append(line)
                continue
            statement[2].append(line)
            if line.rstrip().endswith(");"):
                master, name, body = statement
                pins = dict(PIN.findall("".join(body)))
                cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
                order.append(name)
                statement = None
    return cells, order


def is_sink(master):
    return master.startswith(("DFF", "SDF", "ICG", "fakeram", "ASYNC"))


def unit_of(name):
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]$", "", first)
    return UNIT_NAMES.get(first, "top level and synchronizers")


def group_of(name):
    parts = name.split(".")
    tail = ".".join(parts[1:]) if len(parts) > 1 else name
    tail = re.sub(r"\$.*$", "", tail)
    tail = re.sub(r"\[\d+\]", "[]", tail)
    return tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--unit")
    parser.add_argument("--top", type=int, default=30)
    parser.add_argument("--stages")
    args = parser.parse_args()

    cells, order = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"no cells read from {args.netlist}")

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    owner = {}
    sinks = sorted(name for name in order if is_sink(cells[name][0]))
    for sink in sinks:
        owner[sink] = sink
        stack = [net for pin, net in cells[sink][1].items() if pin not in OUTPUT_PINS]
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in owner or is_sink(cells[source][0]):
                continue
            owner[source] = sink
            stack.extend(n for p, n in cells[source][1].items() if p not in OUTPUT_PINS)

    units = Counter()
    flops = Counter()
    groups = Counter()
    group_flops = Counter()
    for name in order:
        master = cells[name][0]
        sink = owner.get(name)
        unit = unit_of(sink) if sink else "only to outputs"
        units[unit] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
        if args.unit and sink and sink.split(".")[0].startswith(args.unit):
            groups[group_of(sink)] += 1
            if master.startswith(("DFF", "SDF")):
                group_flops[group_of(sink)] += 1

    print(f"{'unit':28s} {'cells':>8s} {'flops':>7s}")
    for unit, count in units.most_common():
        print(f"{unit:28s} {count:8d} {flops[unit]:7d}")
    print(f"{'total':28s} {sum(units.values()):8d} {sum(flops.values()):7d}")

    if args.unit:
        print()
        print(f"{'group of ' + args.unit:48s} {'cells':>8s} {'flops':>7s}")
        for group, count in groups.most_common(args.top):
            print(f"{group:48s} {count:8d} {group_flops[group]:7d}")

    if args.stages:
        print()
        print_stages(args.stages, sum(units.values()))


def print_stages(path, synthesized):
    stages = []
    counts = defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 4 or words[0] != "stage_cells:":
                sys.exit(f"unparsed stage line: {line.rstrip()}")
            stage, kind, count = words[1], words[2], int(words[3])
            if stage not in stages:
                stages.append(stage)
            counts[kind][stage] = count
    if not stages:
        sys.exit(f"no stage lines in {path}")
    print(f"{'class':16s}" + "".join(f"{stage:>10s}" for stage in stages))
    for kind in counts:
        print(f"{kind:16s}" + "".join(f"{counts[kind].get(stage, 0):10d}" for stage in stages))
    placed = [sum(counts[kind].get(stage, 0) for kind in counts if kind not in ("tap", "macro", "fill"))
              for stage in stages]
    print(f"{'placed':16s}" + "".join(f"{count:10d}" for count in placed))
    spares = [counts.get("spare", {}).get(stage, 0) for stage in stages]
    print(f"{'placed, no spare':16s}" + "".join(f"{count - spare:10d}" for count, spare in zip(placed, spares)))
    print(f"{'synthesized':16s}{synthesized:10d} cells in the netlist")


if __name__ == "__main__":
    main()
