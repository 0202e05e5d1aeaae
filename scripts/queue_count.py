#!/usr/bin/env python3
"""Queue count of a netlist or DEF: the number of per-queue register groups
(u_regs.g_queue[i]) among its instance names. With --expect N, fails unless
the count is N, so that a level whose queue selection missed synthesis or the
layout is stopped there."""
import argparse
import re
import sys

GROUP = re.compile(r"u_regs\.g_queue\\?\[(\d+)\\?\]\.")


def queue_count(path):
    indexes = set()
    with open(path) as text:
        for line in text:
            for match in GROUP.finditer(line):
                indexes.add(int(match.group(1)))
    if not indexes:
        return 0
    if indexes != set(range(max(indexes) + 1)):
        missing = sorted(set(range(max(indexes) + 1)) - indexes)
        raise SystemExit(f"queue_count: {path}: per-queue groups {missing} are missing")
    return len(indexes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--expect", type=int, help="the queue count that the level selects")
    args = parser.parse_args()
    count = queue_count(args.design)
    print(f"queues {count}")
    if count == 0:
        print(f"queue_count: {args.design} has no per-queue register group", file=sys.stderr)
        return 1
    if args.expect is not None and count != args.expect:
        print(f"queue_count: {args.design} has {count} queues, the level selects {args.expect}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
