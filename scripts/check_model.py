#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import read_liberty  # noqa: E402

PICOSECONDS = 1e12
EARLY_ARCS = ("min", "through min")


class DumpError(Exception):
    pass


# DUMPS OF THE PORT REPORTS
def read_dump(path):
    # Sections as (head words, body lines), in file order.
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise DumpError(f"{path} is missing or empty")
    sections = []
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("@"):
                sections.append((line[1:].split(" ", 2), []))
            elif sections:
                sections[-1][1].append(line)
            elif line.strip():
                raise DumpError(f"{path}: text before the first section: {line[:60]}")
    if not sections or sections[-1][0][0] != "end":
        raise DumpError(f"{path} has no end line; the timing session stopped early")
    return sections


CLOCK_LINE = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
ARRIVAL_LINE = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
CONSTANT_LINE = re.compile(r"^(\S+) ([01X])\b(.*)$")


def parse_dump(path):
    view = {"units": {}, "ports": {}, "clocks": {}, "clock_ports": set(), "constants": {}, "drivers": {}, "arcs": {},
            "errors": [], "inputs_read": {"rise": set(), "fall": set()}, "outputs_read": set()}
    sections = read_dump(path)
    try:
        count = int(sections[-1][0][1])
    except (IndexError, ValueError):
        raise DumpError(f"{path}: cannot read the end line")
    batch = []
    for head, body in sections:
        kind = head[0]
        text = [line for line in body if line.strip()]
        if kind == "error":
            view["errors"].append(" ".join(head[1:]))
        elif kind == "units":
            for line in text:
                words = line.split()
                if len(words) == 2:
                    view["units"][words[0]] = words[1]
            if "time" not in view["units"] or "capacitance" not in view["units"]:
                raise DumpError(f"{path}: no time or capacitance unit in the unit report")
        elif kind == "clocks":
            for line in text:
                match = CLOCK_LINE.match(line.strip())
                if match and match.group(1) != "Clock":
                    view["clocks"][match.group(1)] = {"rise": float(match.group(3)), "fall": float(match.group(4))}
            if not view["clocks"]:
                raise DumpError(f"{path}: no clock in the clock report")
        elif kind == "port":
            view["ports"][head[1]] = head[2]
        elif kind == "clock_port":
            view["clock_ports"].add(head[1])
        elif kind == "constant":
            if len(text) != 1:
                raise DumpError(f"{path}: constant report of {head[1]} has {len(text)} lines")
            match = CONSTANT_LINE.match(text[0].strip())
            if not match or match.group(1) != head[1]:
                raise DumpError(f"{path}: cannot read the constant report of {head[1]}: {text[0][:60]}")
            if match.group(2) != "X":
                view["constants"][head[1]] = (match.group(2), match.group(3).strip())
        elif kind == "driver":
            view["drivers"].setdefault(head[1], []).append(head[2])
        elif kind == "batch":
            batch = " ".join(head[1:]).split()
        elif kind == "from":
            edge = head[1]
            if edge not in view["inputs_read"]:
                raise DumpError(f"{path}: paths from an unknown edge {edge}")
            read_checks(view, batch, edge, "\n".join(body), path)
            view["inputs_read"][edge].update(batch)
        elif kind == "to":
            read_arrivals(view, head[1], text, path)
            view["outputs_read"].add(head[1])
        elif kind not in ("view", "end"):
            raise DumpError(f"{path}: unknown section @{kind}")
    if len(view["ports"]) != count:
        raise DumpError(f"{path}: {len(view['ports'])} ports for the {count} that the end line counts")
    for name, direction in view["ports"].items():
        if name in view["clock_ports"]:
            continue
        if direction == "input":
            missing = [edge for edge, read in view["inputs_read"].items() if name not in read]
        elif direction == "output":
            missing = [] if name in view["outputs_read"] else ["arrival"]
        else:
            raise DumpError(f"{path}: port {name} is {direction}, which this check does not compare")
        if missing:
            raise DumpError(f"{path}: no report for port {name} ({', '.join(missing)})")
    return view


def merge(view, key, value):
    # The worst value of an arc over its paths, as the model keeps it.
    arcs = view["arcs"]
    if key[2] in EARLY_ARCS:
        arcs[key] = min(value, arcs.get(key, value))
    else:
        arcs[key] = max(value, arcs.get(key, value))


def read_checks(view, batch, edge, text, path):
    # The paths of one search from a batch of inputs, one path an endpoint.
    if not batch:
        raise DumpError(f"{path}: paths ({edge}) without a batch of inputs")
    if text.strip() == "No paths found.":
        return
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise DumpError(f"{path}: cannot read the paths from {batch[0]} and others ({edge}): {error}")
    for check in checks:
        try:
            kind = check["type"]
            source = check["source_path"]
            port = source[0]["pin"] if source else None
            if port not in batch:
                raise DumpError(f"{path}: a path ({edge}) starts at {port}, which is not in its batch")
            data = (check["data_arrival_time"] - source[0]["arrival"]) * PICOSECONDS
            if kind == "output_delay":
                # An input that reaches an output: compared as its own arc.
                key = (port, edge, "through " + ("max" if check["path_type"] == "max" else "min"),
                       check["endpoint"], "")
                merge(view, key, data)
                continue
            clock_path = check.get("target_clock_path") or []
            latency = 0.0
            if clock_path:
                latency = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * PICOSECONDS
            margin = check["margin"] * PICOSECONDS
            arc = "setup" if check["path_type"] == "max" else "hold"
            value = data - latency + margin if arc == "setup" else latency - data + margin
            key = (port, edge, arc, check["target_clock"], check["target_clock_edge"])
        except (KeyError, IndexError, TypeError) as error:
            raise DumpError(f"{path}: a path ({edge}) lacks {error}")
        merge(view, key, value)


def read_arrivals(view, port, lines, path):
    for line in lines:
        match = ARRIVAL_LINE.match(line.strip())
        if not match:
            raise DumpError(f"{path}: cannot read the arrival at {port}: {line[:80]}")
        clock, mark, *times = match.groups()
        if clock not in view["clocks"]:
            raise DumpError(f"{path}: arrival at {port} from an unknown clock {clock}")
        edge = "rise" if mark == "^" else "fall"
        start = view["clocks"][clock][edge]
        # An edge that no path reaches reads ---, and has no arc.
        for output_edge, early, late in (("rise", times[0], times[1]), ("fall", times[2], times[3])):
            if early == "---" and late == "---":
                continue
            try:
                merge(view, (port, output_edge, "max", clock, edge), float(late) - start)
                merge(view, (port, output_edge, "min", clock, edge), float(early) - start)
            except ValueError:
                raise DumpError(f"{path}: cannot read the arrival at {port}: {line[:80]}")


# PORTS WITHOUT ARCS
def unread_inputs(config_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    names = {}
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            for name in entry.get("names", []):
                names[name] = entry.get("reason", "")
    return names


def no_arc_reason(name, block, unread):
    if name in block["clock_ports"]:
        return "clock; its latency is inside every arc"
    if name in block["constants"]:
        value, how = block["constants"][name]
        drivers = block["drivers"].get(name, [])
        if "case" in how:
            return f"held at {value} by set_case_analysis"
        if drivers and all(cell.upper().startswith("TIE") for cell in drivers):
            return f"tied to {value} by {', '.join(sorted(set(drivers)))}"
        return f"constant {value} ({how or 'logic'})"
    if name in unread:
        return "unread input, listed under [[allow]] unread_input"
    return None


# COMPARISON
# The model is optimistic where it gives the chip more slack than the block
# has: a smaller setup, hold or latest delay, or a larger earliest delay.
LATE_ARCS = ("setup", "hold", "max", "through max")


def optimism(arc, difference):
    return -difference if arc in LATE_ARCS else difference


def arc_name(key):
    port, edge, arc, clock, clock_edge = key
    if arc.startswith("through"):
        return f"{port} {edge} {arc} to {clock}"
    return f"{port} {edge} {arc} {clock} {clock_edge}"


def compare(block, model, unread):
    problems = []
    for name in sorted(set(block["ports"]) - set(model["ports"])):
        problems.append(f"{name}: a port of the block, missing in the model")
    for name in sorted(set(model["ports"]) - set(block["ports"])):
        problems.append(f"{name}: a port of the model, missing in the block")
    for name in sorted(set(block["ports"]) & set(model["ports"])):
        if block["ports"][name] != model["ports"][name]:
            problems.append(f"{name}: {block['ports'][name]} in the block, {model['ports'][name]} in the model")
    for unit in ("time", "capacitance"):
        if block["units"][unit] != model["units"][unit]:
            problems.append(f"the SDC's {unit} unit is {block['units'][unit]} with the block, "
                            f"{model['units'][unit]} with the model")
    for which, view in (("block", block), ("model", model)):
        for command in view["errors"]:
            problems.append(f"the {which}'s timing session failed on: {command[:100]}")

    rows = []
    missing = {"model": [], "block": []}
    for key in sorted(set(block["arcs"]) | set(model["arcs"])):
        if key not in model["arcs"]:
            missing["model"].append(key)
            continue
        if key not in block["arcs"]:
            missing["block"].append(key)
            continue
        block_value = block["arcs"][key]
        model_value = model["arcs"][key]
        if not (math.isfinite(block_value) and math.isfinite(model_value)):
            problems.append(f"{arc_name(key)}: not a number")
            continue
        rows.append((key, block_value, model_value, model_value - block_value))
    for where, keys in missing.items():
        if not keys:
            continue
        other = "block" if where == "model" else "model"
        kinds = {}
        for key in keys:
            kinds[key[2]] = kinds.get(key[2], 0) + 1
        ports = sorted({key[0] for key in keys})
        problems.append(f"{len(keys)} arcs of the {other} are missing in the {where} "
                        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) "
                        f"on {len(ports)} ports: {' '.join(ports[:12])}{' ...' if len(ports) > 12 else ''}")
        problems += [f"{arc_name(key)}: an arc of the {other}, missing in the {where}" for key in keys[:10]]

    with_arcs = {key[0] for key in block["arcs"]} | {key[0] for key in model["arcs"]}
    no_arc = []
    for name in sorted(set(block["ports"]) - with_arcs):
        reason = no_arc_reason(name, block, unread)
        if reason is None:
            problems.append(f"{name}: no arc in either view, and no reason for it")
        else:
            no_arc.append((name, reason))
    return rows, no_arc, problems


def run_compare(arguments):
    label = arguments.label
    try:
        block = parse_dump(arguments.block)
        model = parse_dump(arguments.model)
        unread = unread_inputs(arguments.allow)
    except (DumpError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {label}: {error}")
        return 1
    rows, no_arc, problems = compare(block, model, unread)
    limits = {"optimistic": arguments.optimistic, "pessimistic": arguments.pessimistic}

    def excess(row):
        # How far beyond its bound an arc lies; 0 within it.
        ahead = optimism(row[0][2], row[3])
        return max(ahead - limits["optimistic"], -ahead - limits["pessimistic"], 0.0)

    with open(arguments.table, "w") as stream:
        stream.write("port\tedge\tarc\tclock\tclock_edge\tblock_ps\tmodel_ps\tdifference_ps\toptimism_ps\n")
        for row in rows:
            key, block_value, model_value, difference = row
            stream.write("\t".join(key) + f"\t{block_value:.2f}\t{model_value:.2f}\t{difference:+.2f}"
                         f"\t{optimism(key[2], difference):+.2f}\n")

    reasons = {}
    for name, reason in no_arc:
        reasons.setdefault(reason, []).append(name)
    for reason, names in sorted(reasons.items()):
        print(f"INFO  {label}: {len(names)} ports with no arc, {reason}: {' '.join(names)}")

    outside = [row for row in rows if excess(row) > 0]
    for arc in sorted({row[0][2] for row in rows}):
        members = [row for row in rows if row[0][2] == arc]
        worst = max(members, key=lambda row: abs(row[3]))
        beyond = sum(1 for row in members if excess(row) > 0)
        print(f"INFO  {label}: {arc}: {len(members)} arcs, {beyond} beyond the tolerance, largest difference "
              f"{worst[3]:+.2f} ps at {arc_name(worst[0])}")
    for problem in problems[:40]:
        print(f"FAIL  {label}: {problem}")
    if len(problems) > 40:
        print(f"FAIL  {label}: and {len(problems) - 40} more")
    for key, block_value, model_value, difference in sorted(outside, key=excess, reverse=True)[:40]:
        side = "optimistic" if optimism(key[2], difference) > 0 else "pessimistic"
        print(f"FAIL  {label}: {arc_name(key)}: model {model_value:.2f} ps, block {block_value:.2f} ps, "
              f"{difference:+.2f} ps, {side} beyond {limits[side]:.1f} ps")
    if len(outside) > 40:
        print(f"FAIL  {label}: and {len(outside) - 40} more arcs beyond the tolerance")

    if rows:
        worst = max(rows, key=lambda row: abs(row[3]))
        boldest = max(rows, key=lambda row: optimism(row[0][2], row[3]))
        largest = (f"largest difference {worst[3]:+.2f} ps at {arc_name(worst[0])}, most optimistic "
                   f"{optimism(boldest[0][2], boldest[3]):+.2f} ps at {arc_name(boldest[0])}")
    else:
        largest = "no arc compared"
        problems.append(largest)
        print(f"FAIL  {label}: {largest}")
    compared = sorted({row[0][0] for row in rows})
    inputs = sum(1 for name in compared if block["ports"].get(name) == "input")
    verdict = "PASS" if not problems and not outside else "FAIL"
    print(f"{verdict}  {label}: {len(compared)} ports compared ({inputs} inputs, {len(compared) - inputs} outputs), "
          f"{len(rows)} arcs, {largest}; tolerance {limits['optimistic']:.1f} ps optimistic and "
          f"{limits['pessimistic']:.1f} ps pessimistic, {len(outside)} arcs beyond it; {len(no_arc)} ports "
          f"without arcs; {len(problems)} other failures")
    return 0 if verdict == "PASS" else 1


# WRAPPER
def run_wrapper(arguments):
    try:
        library, ports, problems, _ = read_liberty(arguments.liberty, arguments.top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise SystemExit(f"wrapper: cannot read {arguments.liberty}: {error}")
    if problems:
        raise SystemExit(f"wrapper: {arguments.liberty}: {'; '.join(problems)}")
    names = sorted(ports)
    lines = [f"module {arguments.top}_wrapper ({', '.join(names)});"]
    for name in names:
        direction, first, last = ports[name]
        if direction not in ("input", "output"):
            raise SystemExit(f"wrapper: {arguments.liberty}: pin {name} is {direction}")
        width = "" if first is None else f"[{first}:{last}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.top} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(names)} ports of {library}/{arguments.top} in {arguments.out}")
    return 0


# LIBERTY TIMING GROUPS
def timing_groups(lines, keep):
    # Yields the lines of a Liberty file with each timing group passed
    # through keep(group lines), which returns the lines to write.
    depth = 0
    group = None
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        if group is None and re.match(r"\s*timing\s*\(", line):
            group, group_depth = [], depth
        depth += opens - closes
        if group is None:
            yield line
            continue
        group.append(line)
        if depth <= group_depth:
            yield from keep(group)
            group = None
    if depth != 0 or group is not None:
        raise ValueError("unbalanced braces")


# SPOILED MODEL
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def run_spoil(arguments):
    # Adds a fixed time to every table value of one timing type.
    with open(arguments.liberty) as stream:
        lines = stream.read().split("\n")
    target = re.compile(r"\s*timing_type\s*:\s*" + re.escape(arguments.timing_type) + r"\s*;")
    counts = {"groups": 0, "values": 0}

    def shift(group):
        if not any(target.match(line) for line in group):
            return group
        counts["groups"] += 1
        spoiled = []
        inside = False
        for line in group:
            if "values(" in line.replace(" ", "") or inside:
                head, mark, tail = line.partition("(") if not inside else ("", "", line)
                moved = NUMBER.sub(lambda match: f"{float(match.group(0)) + arguments.shift:g}", tail)
                counts["values"] += len(NUMBER.findall(tail))
                line = head + mark + moved
                inside = not line.rstrip().endswith(";")
            spoiled.append(line)
        return spoiled

    try:
        out = list(timing_groups(lines, shift))
    except ValueError as error:
        raise SystemExit(f"spoil: {arguments.liberty}: {error}")
    if counts["groups"] == 0:
        raise SystemExit(f"spoil: no timing group of type {arguments.timing_type} in {arguments.liberty}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"spoil: {counts['groups']} {arguments.timing_type} groups, {counts['values']} values moved by "
          f"{arguments.shift:+g} ps into {arguments.out}")
    return 0


# CLOCK GATES
def run_clock_gates(arguments):
    # Copies a Liberty file without the conditional timing groups of its
    # clock gates' gated clock pins.
    with open(arguments.liberty) as stream:
        lines = stream.read().split("\n")
    state = {"gate_cell": False, "gate_pin": False, "dropped": 0}

    def keep(group):
        if state["gate_pin"] and any(re.match(r"\s*when\s*:", line) for line in group):
            state["dropped"] += 1
            return []
        return group

    def watch(stream):
        # Marks the clock gate cells and their gated clock pins as the lines pass.
        for line in stream:
            stripped = line.strip()
            if re.match(r"cell\s*\(", stripped):
                state["gate_cell"] = False
                state["gate_pin"] = False
            elif stripped.startswith("clock_gating_integrated_cell"):
                state["gate_cell"] = True
            elif re.match(r"(pin|bus)\s*\(", stripped):
                state["gate_pin"] = False
            elif state["gate_cell"] and re.match(r"clock_gate_out_pin\s*:\s*true", stripped):
                state["gate_pin"] = True
            yield line

    try:
        out = list(timing_groups(watch(lines), keep))
    except ValueError as error:
        raise SystemExit(f"clock-gates: {arguments.liberty}: {error}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"clock-gates: {state['dropped']} conditional arcs of gated clock pins left out of {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    spoil = commands.add_parser("spoil")
    spoil.add_argument("--liberty", required=True)
    spoil.add_argument("--out", required=True)
    spoil.add_argument("--timing-type", required=True)
    spoil.add_argument("--shift", type=float, required=True)
    gates = commands.add_parser("clock-gates")
    gates.add_argument("--liberty", required=True)
    gates.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--block", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--allow", required=True)
    check.add_argument("--optimistic", type=float, required=True)
    check.add_argument("--pessimistic", type=float, required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--table", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        return run_wrapper(arguments)
    if arguments.command == "spoil":
        return run_spoil(arguments)
    if arguments.command == "clock-gates":
        return run_clock_gates(arguments)
    return run_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
