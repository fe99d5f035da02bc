#!/usr/bin/env python3
# ==========================================================================
# margins.py : post-CTS setup margin against extracted slack
# ==========================================================================

import argparse
import re
import sys

SLACK = "setup_worst_slack_ps_slow"


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\w+)\s+(.+?)\s*$", line)
            if not match:
                raise ValueError(f"{path}:{number}: unreadable line {line.rstrip()!r}")
            figures[match.group(1)] = match.group(2)
    return figures


def slack_of(path, figures):
    if SLACK not in figures:
        raise ValueError(f"{path}: no {SLACK}")
    try:
        return float(figures[SLACK])
    except ValueError:
        raise ValueError(f"{path}: {SLACK} is not a number: {figures[SLACK]!r}")


# The clock tree stage writes the margin that it ran with, which a build
# variant's settings may set apart from the technology set-up.
def read_margin(path, figures):
    if "setup_margin_ps" not in figures:
        raise ValueError(f"{path}: no setup_margin_ps")
    try:
        return float(figures["setup_margin_ps"])
    except ValueError:
        raise ValueError(f"{path}: setup_margin_ps is not a number: {figures['setup_margin_ps']!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=30.0)
    options = parser.parse_args()

    cts = read_summary(options.cts)
    routed = read_summary(options.routed)
    for path, figures, stage in ((options.cts, cts, "cts"), (options.routed, routed, "final")):
        if figures.get("level") != options.level or figures.get("stage") != stage:
            raise ValueError(f"{path}: level {figures.get('level')}, stage {figures.get('stage')}, "
                             f"expected {options.level} and {stage}")

    margin = read_margin(options.cts, cts)
    cts_slack = slack_of(options.cts, cts)
    routed_slack = slack_of(options.routed, routed)
    predicted = cts_slack - margin
    # The summaries give slack to 0.1 ps, so the gap is judged at that
    # resolution. Unrounded, a gap read as 30.0 can come out as 30.000000000000004.
    gap = round(routed_slack - predicted, 1)
    passed = abs(gap) <= options.tolerance

    lines = [
        f"{'level':<32} {options.level}",
        f"{'slack':<32} signed worst setup slack at SS ({SLACK}), not clipped at 0",
        f"{'cts_slack_ps':<32} {cts_slack:.1f}   {options.cts}",
        f"{'cts_margin_ps':<32} {margin:g}   setup_margin_ps in {options.cts}",
        f"{'cts_slack_less_margin_ps':<32} {predicted:.1f}",
        f"{'extracted_slack_ps':<32} {routed_slack:.1f}   {options.routed}",
        f"{'gap_ps':<32} {gap:+.1f}   limit +-{options.tolerance:g}",
        f"{'result':<32} {'PASS' if passed else 'FAIL'}",
    ]
    if not passed:
        side = "better" if gap > 0 else "worse"
        lines.append(f"    extracted slack is {abs(gap):.1f} ps {side} than the post-CTS slack less its margin")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"margins: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
