#!/usr/bin/env python3
"""Fails when the committed pin order differs from the final layout's DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import COLUMNS, PinOrderError, pin_order, tcl_text  # noqa: E402

LISTED = 20


def read_committed(path):
    if not os.path.isfile(path):
        print(f"FAIL: committed pin order {path} not found")
        sys.exit(1)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split(",") != COLUMNS:
        print(f"FAIL: {path} does not begin with the columns {','.join(COLUMNS)}")
        sys.exit(1)
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        values = line.split(",")
        if len(values) != len(COLUMNS):
            print(f"FAIL: {path}: cannot read data line {number}: {line}")
            sys.exit(1)
        row = dict(zip(COLUMNS, values))
        if row["pin"] in rows:
            print(f"FAIL: {path} lists {row['pin']} twice")
            sys.exit(1)
        rows[row["pin"]] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed_csv")
    parser.add_argument("def_file")
    parser.add_argument("--tcl", help="the committed place_pin file, compared line for line")
    parser.add_argument("--level", help="level named in the committed files, where it is not eqs")
    arguments = parser.parse_args()

    committed = read_committed(arguments.committed_csv)
    try:
        rows, faults = pin_order(arguments.def_file)
    except PinOrderError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    layout = {row["pin"]: row for row in rows}

    # PIN BY PIN
    for name in sorted(committed.keys() - layout.keys()):
        faults.append(f"{name} is in the committed pin order and not in the DEF")
    for name in sorted(layout.keys() - committed.keys()):
        faults.append(f"{name} is in the DEF and not in the committed pin order")
    for name in sorted(committed.keys() & layout.keys()):
        changed = [column for column in COLUMNS[1:] if committed[name][column] != layout[name][column]]
        if changed:
            was = " ".join(committed[name][column] for column in changed)
            now = " ".join(layout[name][column] for column in changed)
            faults.append(f"{name}: {' '.join(changed)} committed {was}, layout {now}")

    # ORDER AND PLACE_PIN FILE
    if not faults:
        order = [row["pin"] for row in rows]
        if order != list(committed):
            faults.append("the committed pin order lists the pins in another order than the layout")
    if arguments.tcl:
        if not os.path.isfile(arguments.tcl):
            faults.append(f"committed place_pin file {arguments.tcl} not found")
        else:
            with open(arguments.tcl) as handle:
                if handle.read() != tcl_text(rows, arguments.level):
                    faults.append(f"{arguments.tcl} differs from the place_pin commands of the layout")

    if faults:
        for fault in faults[:LISTED]:
            print(f"FAIL: {fault}")
        if len(faults) > LISTED:
            print(f"FAIL: and {len(faults) - LISTED} more")
        print(f"FAIL: {len(faults)} differences between {arguments.committed_csv} and {arguments.def_file}")
        sys.exit(1)
    print(f"{len(rows)} signal pins of {arguments.def_file} match {arguments.committed_csv}")


if __name__ == "__main__":
    main()
