#!/usr/bin/env python3
# ==========================================================================
# correlation.py : global-route against extracted wire delay
# ==========================================================================

import argparse
import sys


def read_arcs(path):
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            net, length, driver, sink, delay = fields
            try:
                length = float(length)
                delay = float(delay)
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable number in {line.strip()!r}")
            entry = nets.setdefault(net, {"length": length, "driver": driver, "sinks": {}})
            if entry["driver"] != driver:
                raise ValueError(f"{path}:{number}: net {net} has a second driver {driver}")
            entry["sinks"][sink] = delay
    if not nets:
        raise ValueError(f"{path}: no arcs")
    return nets


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share / 100.0 * len(ordered))) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--mean-limit", type=float, default=5.0)
    parser.add_argument("--spread", type=float, default=15.0)
    parser.add_argument("--share", type=float, default=95.0)
    parser.add_argument("--min-nets", type=int, default=100)
    parser.add_argument("--worst", type=int, default=25)
    options = parser.parse_args()

    estimate = read_arcs(options.estimate)
    extracted = read_arcs(options.extracted)

    # Nets matched by name, driver and sinks
    unmatched = []
    for net in sorted(set(estimate) ^ set(extracted)):
        side = "estimate" if net in estimate else "extraction"
        unmatched.append(f"{net}: only in the {side}")
    compared = []
    for net, entry in extracted.items():
        if entry["length"] <= options.min_length or net not in estimate:
            continue
        other = estimate[net]
        if other["driver"] != entry["driver"] or set(other["sinks"]) != set(entry["sinks"]):
            unmatched.append(f"{net}: driver or sinks differ")
            continue
        sink = max(entry["sinks"], key=entry["sinks"].get)
        reference = entry["sinks"][sink]
        if reference <= 0.0:
            unmatched.append(f"{net}: no extracted delay to {sink}")
            continue
        error = (other["sinks"][sink] - reference) / reference * 100.0
        compared.append((error, net, entry["length"], len(entry["sinks"]), sink, reference, other["sinks"][sink]))

    # Figures
    count = len(compared)
    errors = [row[0] for row in compared]
    mean = sum(errors) / count if count else float("nan")
    mean_absolute = sum(abs(error) for error in errors) / count if count else float("nan")
    p95 = percentile([abs(error) for error in errors], 95.0) if count else float("nan")
    within = 100.0 * sum(abs(error) <= options.spread for error in errors) / count if count else 0.0

    failures = []
    if count < options.min_nets:
        failures.append(f"{count} nets compared, fewer than {options.min_nets}")
    if unmatched:
        failures.append(f"{len(unmatched)} nets not matched")
    if count and abs(mean) > options.mean_limit:
        failures.append(f"mean error {mean:+.1f}% beyond {options.mean_limit:g}%")
    if count and within < options.share:
        failures.append(f"{within:.1f}% of nets within {options.spread:g}%, fewer than {options.share:g}%")

    lines = [
        f"{'level':<32} {options.level}",
        f"{'delay':<32} late wire delay, driver to the slowest extracted sink",
        f"{'error':<32} (global route - extracted) / extracted",
        f"{'routed_length_over_um':<32} {options.min_length:g}",
        f"{'nets_compared':<32} {count}",
        f"{'nets_not_matched':<32} {len(unmatched)}",
        f"{'mean_error_pct':<32} {mean:+.1f}   limit +-{options.mean_limit:g}",
        f"{'mean_absolute_error_pct':<32} {mean_absolute:.1f}",
        f"{'p95_absolute_error_pct':<32} {p95:.1f}",
        f"{'nets_within_pct':<32} {within:.1f}   within {options.spread:g}%, at least {options.share:g}",
        f"{'result':<32} {'FAIL' if failures else 'PASS'}",
    ]
    lines += [f"    {failure}" for failure in failures]
    # Breakdown by sinks and by routed length
    groups = [("sinks", "1", lambda row: row[3] == 1), ("sinks", "2-3", lambda row: 2 <= row[3] <= 3),
              ("sinks", "4-8", lambda row: 4 <= row[3] <= 8), ("sinks", "9-31", lambda row: 9 <= row[3] <= 31),
              ("sinks", "32+", lambda row: row[3] >= 32),
              ("length_um", "20-30", lambda row: row[2] <= 30), ("length_um", "30-50", lambda row: 30 < row[2] <= 50),
              ("length_um", "50-100", lambda row: 50 < row[2] <= 100), ("length_um", "100+", lambda row: row[2] > 100)]
    lines += ["", "By sinks and by routed length", ""]
    lines.append(f"{'group':<20} {'nets':>6} {'mean_error_pct':>15} {'within_pct':>11}")
    for kind, name, member in groups:
        rows = [row for row in compared if member(row)]
        if not rows:
            lines.append(f"{kind + ' ' + name:<20} {0:>6} {'-':>15} {'-':>11}")
            continue
        group_mean = sum(row[0] for row in rows) / len(rows)
        group_within = 100.0 * sum(abs(row[0]) <= options.spread for row in rows) / len(rows)
        lines.append(f"{kind + ' ' + name:<20} {len(rows):>6} {group_mean:>+15.1f} {group_within:>11.1f}")
    if unmatched:
        lines += ["", "Unmatched nets", ""]
        lines += [f"    {item}" for item in unmatched[:50]]
    lines += ["", "Worst nets", ""]
    lines.append(f"{'error_pct':>9} {'length_um':>9} {'sinks':>5} {'extracted_ps':>12} {'global_ps':>10}  net / sink")
    for error, net, length, sinks, sink, reference, guess in sorted(compared, key=lambda row: -abs(row[0]))[: options.worst]:
        lines.append(f"{error:+9.1f} {length:9.1f} {sinks:5d} {reference:12.2f} {guess:10.2f}  {net} / {sink}")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11 + len(failures)]))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"correlation: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
