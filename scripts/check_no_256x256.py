#!/usr/bin/env python3
"""Fails when the withdrawn fakeram7_256x256 appears in a netlist, DEF or database."""

import os
import re
import sys

WITHDRAWN = "fakeram7_256x256"


def main():
    if len(sys.argv) < 2:
        print("usage: check_no_256x256.py FILE...  (netlist .v, .def or .odb)")
        sys.exit(2)
    found = []
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            print(f"FAIL: {path} not found")
            sys.exit(1)
        if path.endswith(".odb"):
            # The database holds the names of every master read with it, so the
            # name alone means that the LEF was read.
            with open(path, "rb") as handle:
                if WITHDRAWN.encode() in handle.read():
                    found.append(f"{path}: names {WITHDRAWN}")
            continue
        with open(path) as handle:
            text = handle.read()
        if path.endswith(".def"):
            components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
            if not components:
                print(f"FAIL: {path} has no COMPONENTS")
                sys.exit(1)
            count = len(re.findall(rf"^\s*-\s+\S+\s+{WITHDRAWN}\b", components.group(1), re.M))
        else:
            if not re.search(r"^\s*module\s", text, re.M):
                print(f"FAIL: {path} holds no module")
                sys.exit(1)
            count = len(re.findall(rf"^\s*{WITHDRAWN}\s", text, re.M))
        if count:
            found.append(f"{path}: {count} instances of {WITHDRAWN}")
    for line in found:
        print(f"FAIL: {line}")
    if found:
        sys.exit(1)
    print(f"no {WITHDRAWN} in {len(sys.argv) - 1} files")


if __name__ == "__main__":
    main()
