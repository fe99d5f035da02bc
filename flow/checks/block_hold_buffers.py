#!/usr/bin/env python3
# ==========================================================================
# block_hold_buffers.py : hold repair cells of the whole block against a goal
# ==========================================================================

import argparse
import re
import sys

FIGURE = "hold_buffers"


# The one count of a level's census report. A report without it, or with
# it twice, cannot be judged.
def read_count(path):
    counts = []
    with open(path) as report:
        for line in report:
            match = re.match(r"^%s\s+(\S+)\s*$" % FIGURE, line)
            if match:
                counts.append(match.group(1))
    if len(counts) != 1:
        raise ValueError(f"{path}: {len(counts)} {FIGURE} lines, expected 1")
    if not counts[0].isdigit():
        raise ValueError(f"{path}: {FIGURE} is not a count: {counts[0]!r}")
    return int(counts[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--goal", type=int, help="no goal counts only")
    options = parser.parse_args()
    if options.lanes < 1 or (options.goal is not None and options.goal < 0):
        raise ValueError(f"--lanes {options.lanes} and --goal {options.goal}: expected 1 or more and 0 or more")

    lane = read_count(options.lane)
    top = read_count(options.top)
    total = options.lanes * lane + top
    passed = options.goal is None or total <= options.goal
    goal = "none" if options.goal is None else options.goal

    lines = [
        f"{'lane_hold_buffers':<28} {lane}   {options.lane}",
        f"{'lanes':<28} {options.lanes}",
        f"{'top_hold_buffers':<28} {top}   {options.top}",
        f"{'block_hold_buffers':<28} {total}",
        f"{'goal':<28} {goal}",
        f"hold-buffers block: {total} against goal {goal}: {'PASS' if passed else 'FAIL'}",
    ]
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"hold-buffers block: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
