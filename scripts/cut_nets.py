"""Count the nets whose pins lie on both sides of vertical cut lines.

Usage: python3 scripts/cut_nets.py [--units] [--lef MACROS.lef ...] PLACED.def X_UM[,X_UM...]

Reads a placed DEF and prints, for each x given in microns, how many nets
have pins both west and east of it. A standard cell's pins count at its
origin. A macro's pins count at their own places when a LEF of the macro is
given (orientations N, S, FN and FS), and at its origin otherwise, which can
put an SRAM's pins a whole SRAM width from where they are. A net must
cross each such line at least once, so across the buffer pair the count is
a lower bound on the east-west tracks that global route needs there
(runs/closure.rst, section Placement draws and the cut across the buffer
pair). Nets with fewer than two placed pins are not counted.

With --units, each net across the first line is also traced through the
unnamed logic cells, up to eight nets deep, to the nearest cells that keep a
unit's name (registers and macros, named by their top-level instance) or to
ports, and the nets are counted by the set of units found. Nets with more
than 60 pins are not followed in the tracing.
"""

import collections
import re
import sys


def section(text, name):
    start = text.find("\n" + name)
    end = text.find("END " + name, start)
    if start < 0 or end < 0:
        sys.exit(f"no {name} section")
    return text[start:end]


def macro_pins(paths):
    """Macro name -> (width, height, {pin: x offset of the pin's centre}) in microns."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size is None:
                sys.exit(f"{path}: macro {match.group(1)} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                xs = [float(a) + float(b) for a, b in
                      re.findall(r"RECT ([-0-9.]+) [-0-9.]+ ([-0-9.]+) [-0-9.]+", pin.group(2))]
                if xs:
                    pins[pin.group(1)] = sum(xs) / (2 * len(xs))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def unit(instance):
    parts = instance.replace("\\", "").split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_bank"):
        return "tag bank " + parts[0][7]
    return parts[0]


def trace(net, connections, instance_nets):
    seen = {net}
    frontier = [net]
    found = set()
    for _ in range(8):
        following = []
        for name in frontier:
            for inst, pin in connections.get(name, []):
                if inst == "PIN":
                    found.add("port " + re.sub(r"\[.*", "", pin))
                elif unit(inst):
                    found.add(unit(inst))
                else:
                    for other in instance_nets.get(inst, []):
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
        if found:
            return found
        frontier = following
    return {"untraced"}


def main():
    args = sys.argv[1:]
    units_wanted = "--units" in args
    args = [arg for arg in args if arg != "--units"]
    lefs = []
    while "--lef" in args:
        at = args.index("--lef")
        if at + 1 >= len(args):
            sys.exit(__doc__)
        lefs.append(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    macros = macro_pins(lefs)
    path = args[0]
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        sys.exit(f"{path}: not a DEF (no UNITS DISTANCE MICRONS)")
    units = int(units.group(1))
    cuts = [float(value) * units for value in args[1].split(",")]
    cells = {}
    placed_macros = {}
    for m in re.finditer(r"- (\S+) (\S+)[^;]*?\( (-?\d+) -?\d+ \) (\S+)", section(text, "COMPONENTS")):
        cells[m.group(1)] = int(m.group(3))
        if m.group(2) in macros:
            width, _, pins_of = macros[m.group(2)]
            orient = m.group(4)
            if orient not in ("N", "S", "FN", "FS"):
                sys.exit(f"{path}: macro {m.group(1)} has orientation {orient}")
            flip = orient in ("S", "FN")
            placed_macros[m.group(1)] = {
                pin: int(m.group(3)) + round((width - offset if flip else offset) * units)
                for pin, offset in pins_of.items()}
    pins = {m.group(1): int(m.group(2)) for m in re.finditer(
        r"- (\S+) \+ NET[^;]*?(?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", section(text, "PINS"), re.S)}
    if not cells or not pins:
        sys.exit(f"{path}: no placed cells or pins")
    counts = [0] * len(cuts)
    connections = {}
    instance_nets = collections.defaultdict(list)
    across = []
    for chunk in section(text, "NETS").split("\n    - ")[1:]:
        name = chunk.split(None, 1)[0]
        head = re.split(r"\+ (?:ROUTED|USE)", chunk)[0]
        pairs = re.findall(r"\( (\S+) (\S+) \)", head)
        connections[name] = pairs
        if len(pairs) <= 60:
            for inst, _ in pairs:
                if inst != "PIN":
                    instance_nets[inst].append(name)
        xs = []
        for inst, pin in pairs:
            if inst == "PIN":
                if pin in pins:
                    xs.append(pins[pin])
            elif inst in placed_macros:
                if pin not in placed_macros[inst]:
                    sys.exit(f"{path}: no pin {pin} of {inst} in the LEF")
                xs.append(placed_macros[inst][pin])
            elif inst in cells:
                xs.append(cells[inst])
        if len(xs) < 2:
            continue
        low, high = min(xs), max(xs)
        for index, cut in enumerate(cuts):
            if low < cut < high:
                counts[index] += 1
                if index == 0:
                    across.append(name)
    if not connections:
        sys.exit(f"{path}: no nets")
    print(f"{path}: {len(connections)} nets")
    for cut, count in zip(cuts, counts):
        print(f"x = {cut / units:g} um: {count} nets cross")
    if units_wanted:
        by_units = collections.Counter(
            " + ".join(sorted(trace(net, connections, instance_nets))) for net in across)
        print(f"nets across x = {cuts[0] / units:g} um by the units of their nearest named cells:")
        for names, count in by_units.most_common():
            print(f"{count:6d}  {names}")


if __name__ == "__main__":
    main()
