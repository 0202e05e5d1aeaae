#!/usr/bin/env python3
"""Fails when SLVT cells exceed 35% of the standard-cell instances of a DEF or netlist."""

import os
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R|SRAM)$")
# Taps, fillers and decaps have no logic, so they do not count as instances.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        print("FAIL: give one DEF or netlist that exists")
        sys.exit(1)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text.split("COMPONENTS", 1)[-1].split("END COMPONENTS")[0], re.M)
    else:
        masters = re.findall(r"^\s*(\S+_ASAP7_75t_\w+)\s", text, re.M)
    counts = {}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cells in {path}")
        sys.exit(1)
    share = 100.0 * counts.get("SL", 0) / total
    print(f"{total} standard cells, SLVT {counts.get('SL', 0)} ({share:.1f}%), LVT {counts.get('L', 0)}")
    others = total - counts.get("SL", 0) - counts.get("L", 0)
    if others:
        print(f"FAIL: {others} cells are neither LVT nor SLVT")
        sys.exit(1)
    if share > LIMIT_PCT:
        print(f"FAIL: SLVT is {share:.1f}% of instances, over {LIMIT_PCT}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
