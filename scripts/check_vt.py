#!/usr/bin/env python3
import re
import sys

# Taps, fill and decap carry no logic, and macros are no standard cells.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_cells(def_path):
    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-" and len(words) >= 3:
                master = words[2]
                match = THRESHOLD.search(master)
                if match and not PHYSICAL_ONLY.match(master):
                    counts[match.group(1)] += 1
                elif not match:
                    others += 1
    return counts, others


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_vt.py PLACED.def LIMIT")
    def_path, limit = sys.argv[1], float(sys.argv[2])
    counts, others = count_cells(def_path)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  slvt-share   no standard cells found in {def_path}")
        sys.exit(1)
    share = counts["SL"] / total
    ok = share <= limit
    print(f"{'PASS' if ok else 'FAIL'}  slvt-share   {100 * share:.1f}% of {total} cells are SLVT "
          f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; at most {100 * limit:.0f}%; "
          f"{others} macros and other cells not counted)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
