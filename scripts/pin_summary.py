"""Pin positions of the block from a DEF's PINS section.

Usage:
  python3 scripts/pin_summary.py --list DEF
      every port: name, direction, edge, layer and the centre of its pin in
      microns, in the order of the hand-off pin order (west to east on the
      long edges, south to north on the west edge), then the supply pins
  python3 scripts/pin_summary.py --summary DEF [--old OLD_DEF [--old-name NAME]]
      an RST table of each interface's pins: edge, count, layer, the span of
      their centres along the edge and the pitch; with --old, the span in
      OLD_DEF (headed NAME, "previous" by default) beside it and the shift of
      the span's first pin

An interface is a port prefix: the channel for lnk_ and l2_ ports (lnk_snp,
l2_dat, ...), reg_ for the register port, and the port itself for clocks,
resets, scan and test_mode. Scan data ports count as scan_in and scan_out.
The supply pins (VDD, VSS) are listed by strap: layer, x of the centre and
the strap's length.
"""

import re
import sys


def parse(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    pins, supplies = [], []
    for chunk in text[start:end].split("\n    - ")[1:]:
        name = chunk.split()[0].replace("\\", "")
        direction = re.search(r"DIRECTION (\w+)", chunk)
        shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", chunk)
        if not shapes or not place or not direction:
            sys.exit(f"{path}: pin {name} has no shape, place or direction")
        x0, y0 = (int(v) for v in place.groups())
        if "+ SPECIAL" in chunk:
            for layer, a, b, c, d in shapes:
                supplies.append((name, layer, (x0 + (int(a) + int(c)) / 2) / scale,
                                 (int(d) - int(b)) / scale))
            continue
        if len(shapes) != 1:
            sys.exit(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, a, b, c, d = shapes[0]
        x = (x0 + (int(a) + int(c)) / 2) / scale
        y = (y0 + (int(b) + int(d)) / 2) / scale
        if abs(y - die[3]) < 1:
            edge, along = "north", x
        elif abs(y - die[1]) < 1:
            edge, along = "south", x
        elif abs(x - die[0]) < 1:
            edge, along = "west", y
        elif abs(x - die[2]) < 1:
            edge, along = "east", y
        else:
            sys.exit(f"{path}: pin {name} at ({x:.3f}, {y:.3f}) is on no die edge")
        pins.append(dict(name=name, direction=direction.group(1).lower(), edge=edge,
                         layer=layer, x=x, y=y, along=along))
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return die, pins, supplies


def interface(name):
    if name.startswith(("lnk_", "l2_")):
        return "_".join(name.split("_")[:2])
    if name.startswith("reg_"):
        return "reg_"
    if name.startswith(("scan_in", "scan_out")):
        return name.split("[")[0]
    return name


def spans(pins):
    groups = {}
    for pin in pins:
        groups.setdefault(interface(pin["name"]), []).append(pin)
    result = {}
    for name, members in groups.items():
        edges = sorted({p["edge"] for p in members})
        layers = sorted({p["layer"] for p in members})
        along = sorted(p["along"] for p in members)
        pitch = (along[-1] - along[0]) / (len(along) - 1) if len(along) > 1 else 0.0
        result[name] = dict(edge="/".join(edges), layer="/".join(layers), count=len(members),
                            low=along[0], high=along[-1], pitch=pitch)
    return result


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main(argv):
    if len(argv) >= 2 and argv[0] == "--list":
        die, pins, supplies = parse(argv[1])
        order = {"north": 0, "south": 1, "west": 2, "east": 3}
        print(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; centres of the pins in um")
        print(f"{'port':<24} {'dir':<6} {'edge':<5} {'layer':<5} {'x_um':>10} {'y_um':>10}")
        for pin in sorted(pins, key=lambda p: (order[p["edge"]], p["along"])):
            print(f"{pin['name']:<24} {pin['direction']:<6} {pin['edge']:<5} {pin['layer']:<5} "
                  f"{pin['x']:10.3f} {pin['y']:10.3f}")
        for name, layer, x, length in sorted(supplies, key=lambda s: s[2]):
            print(f"{name:<24} {'inout':<6} {'area':<5} {layer:<5} {x:10.3f} {'strap':>10} {length:.3f} um long")
        return 0
    if len(argv) in (2, 4, 6) and argv[0] == "--summary":
        die, pins, _ = parse(argv[1])
        new = spans(pins)
        old = None
        old_name = "previous"
        if len(argv) >= 4:
            if argv[2] != "--old" or (len(argv) == 6 and argv[4] != "--old-name"):
                sys.exit(__doc__)
            if len(argv) == 6:
                old_name = argv[5]
            old = spans(parse(argv[3])[1])
            if set(old) != set(new) or any(old[k]["count"] != new[k]["count"] for k in new):
                sys.exit("the two DEFs have different interfaces or pin counts")
        header = ["Interface", "Edge", "Pins", "Layer", "Centres (um)", "Pitch (um)"]
        if old:
            header += [f"{old_name} (um)", "Shift (um)"]
        rows = [header]
        order = {"north": 0, "south": 1, "west": 2, "east": 3}
        for name in sorted(new, key=lambda k: (order.get(new[k]["edge"], 9), new[k]["low"])):
            s = new[name]
            row = [f"``{name}``", s["edge"], str(s["count"]), s["layer"],
                   f"{s['low']:.3f} to {s['high']:.3f}", f"{s['pitch']:.3f}"]
            if old:
                o = old[name]
                row += [f"{o['low']:.3f} to {o['high']:.3f}", f"{s['low'] - o['low']:+.3f}"]
            rows.append(row)
        print(table(rows))
        return 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
