#!/usr/bin/env python3
# ==========================================================================
# fit_rc.py : per-layer R and C fitted to extraction
# ==========================================================================

import argparse
import hashlib
import math
import os
import re
import sys

CAPACITANCE = {"FF": 1.0, "PF": 1e3}
RESISTANCE = {"OHM": 1e-3, "KOHM": 1.0}


# --------------------------------------------------------------------------
# SPEF totals
# --------------------------------------------------------------------------

def read_totals(path):
    """Total capacitance (fF) and resistance (kohm) of every net."""
    names = {}
    totals = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*"):
                fields = line.split()
                word = fields[0]
                if section == "map" and word[1:].isdigit():
                    names[word] = fields[1]
                    continue
                if word == "*D_NET":
                    if c_unit is None or r_unit is None:
                        raise ValueError(f"{path}:{number}: net before the units")
                    net = names.get(fields[1], fields[1])
                    if net in totals:
                        raise ValueError(f"{path}:{number}: net {net} given twice")
                    totals[net] = [float(fields[2]) * c_unit, 0.0]
                    section = None
                elif word == "*C_UNIT":
                    c_unit = float(fields[1]) * CAPACITANCE[fields[2].upper()]
                elif word == "*R_UNIT":
                    r_unit = float(fields[1]) * RESISTANCE[fields[2].upper()]
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*RES":
                    section = "res"
                elif word == "*END":
                    section = None
                    net = None
                elif section == "map":
                    section = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: unreadable resistor {line.strip()!r}")
                totals[net][1] += float(fields[3]) * r_unit
    if not totals:
        raise ValueError(f"{path}: no nets")
    return totals


def read_values(path):
    """Layer, via and placement wire values of a wire script."""
    layers, vias, wire = {}, {}, None
    with open(path) as script:
        for line in script:
            match = re.match(r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = re.match(r"^set_layer_rc -via (V\d) -resistance (\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wire = (float(match.group(1)), float(match.group(2)))
    if not layers or not vias or wire is None:
        raise ValueError(f"{path}: no layer, via or signal wire values")
    return layers, vias, wire


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()


# --------------------------------------------------------------------------
# Least squares with values of 0 or more
# --------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            raise ValueError("singular normal equations")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nonnegative(gram, moment):
    """Lawson and Hanson's active set, on the normal equations."""
    size = len(moment)
    scale = max(abs(gram[i][i]) for i in range(size))
    tolerance = 1e-12 * scale * max(1.0, max(abs(m) for m in moment))
    free = []
    x = [0.0] * size
    for _ in range(10 * size):
        gradient = [moment[i] - sum(gram[i][j] * x[j] for j in range(size)) for i in range(size)]
        candidates = [i for i in range(size) if i not in free and gradient[i] > tolerance]
        if not candidates:
            return x
        free.append(max(candidates, key=lambda i: gradient[i]))
        while True:
            part = solve([[gram[i][j] for j in free] for i in free], [moment[i] for i in free])
            trial = [0.0] * size
            for index, value in zip(free, part):
                trial[index] = value
            if all(trial[i] > 0 for i in free):
                x = trial
                break
            step = min(x[i] / (x[i] - trial[i]) for i in free if trial[i] <= 0)
            x = [x[i] + step * (trial[i] - x[i]) for i in range(size)]
            free = [i for i in free if x[i] > 1e-15]
    raise ValueError("least squares did not settle")


def fit(groups):
    """One value per column for all groups of (columns, target, size) rows.

    Each net's error is weighed against the square root of its extracted
    size, as if a net's scatter grew with its size. Relative errors pulled
    the fit 3 % low at the top, and absolute ones left short nets to the
    long. Every level weighs the same, however many nets it has.
    """
    count = len(groups[0][0][0])
    gram = [[0.0] * count for _ in range(count)]
    moment = [0.0] * count
    for rows in groups:
        for columns, target, size in rows:
            weight = 1.0 / (size * len(rows))
            for i in range(count):
                if columns[i]:
                    moment[i] += weight * columns[i] * target
                    for j in range(count):
                        gram[i][j] += weight * columns[i] * columns[j]
    used = [i for i in range(count) if gram[i][i] > 0]
    part = nonnegative([[gram[i][j] for j in used] for i in used], [moment[i] for i in used])
    values = [None] * count
    for index, value in zip(used, part):
        values[index] = value
    return values


def errors(pairs):
    """Mean and spread of the relative error, and the share within 10 %."""
    found = [(guess - target) / target for guess, target in pairs]
    mean = sum(found) / len(found)
    spread = math.sqrt(sum((e - mean) ** 2 for e in found) / len(found))
    within = sum(abs(e) <= 0.10 for e in found) / len(found)
    return 100.0 * mean, 100.0 * spread, 100.0 * within


# --------------------------------------------------------------------------
# Nets of a level
# --------------------------------------------------------------------------

def level_rows(build, level, min_length):
    folder = os.path.join(build, "rcfit", "probes", level)
    listing = os.path.join(folder, "probes.txt")
    if not os.path.exists(listing):
        raise ValueError(f"missing {listing}: the probes of {level} did not finish")
    with open(listing) as probes_file:
        probes = [name[:-5] for name in probes_file.read().split()]
    layers = sorted(name for name in probes if re.fullmatch(r"M\d", name))
    vias = sorted(name for name in probes if re.fullmatch(r"V\d", name))
    if not layers or not vias or "placement" not in probes:
        raise ValueError(f"{listing}: incomplete list of probes {probes}")
    probe = {name: read_totals(os.path.join(folder, name + ".spef")) for name in probes}
    spef = os.path.join(build, level, "final", level + ".spef")
    extracted = read_totals(spef)

    # The placement estimate leaves out some of the routed nets, about 2 % of
    # them at the lane, but never adds one.
    nets = set(probe[layers[0]])
    for name in probes:
        if name != "placement" and set(probe[name]) != nets:
            raise ValueError(f"{folder}: probes {name} and {layers[0]} differ in their nets")
    if not set(probe["placement"]) <= nets:
        raise ValueError(f"{folder}: the placement probe has nets that the routes lack")

    # A net on one side only, or without extracted wire, has nothing to
    # compare. Nets of the correlation's length or less are mostly pin
    # access, and their wire delay is a small part of their stage.
    dropped = {
        "in the estimate only, with no detailed route": 0,
        "in the extraction only, with no global route": len(set(extracted) - nets),
        "without extracted wire": 0,
        f"of {min_length:g} um or less of global route": 0,
    }
    rows = {}
    for net in sorted(nets):
        if net not in extracted:
            dropped["in the estimate only, with no detailed route"] += 1
            continue
        capacitance, resistance = extracted[net]
        if capacitance <= 0 or resistance <= 0:
            dropped["without extracted wire"] += 1
            continue
        length = {name: probe[name][net][0] for name in layers}
        if sum(length.values()) <= min_length:
            dropped[f"of {min_length:g} um or less of global route"] += 1
            continue
        rows[net] = {
            "capacitance": capacitance,
            "resistance": resistance,
            "c": {name: probe[name][net][0] for name in layers},
            "r": {name: probe[name][net][1] for name in layers},
            "cuts": {name: probe[name][net][1] for name in vias},
            "placement": probe["placement"].get(net, [0.0, 0.0]),
        }
    run = {
        "grt": os.path.join(build, level, "grt", level + ".odb"),
        "spef": spef,
    }
    return rows, dropped, run


# --------------------------------------------------------------------------
# Fit and output
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--previous", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--min-nets", type=int, default=100)
    options = parser.parse_args()

    platform_layers, platform_vias, _ = read_values(options.platform)
    previous_layers, previous_vias, previous_wire = read_values(options.previous)

    data = {}
    for level in options.levels:
        rows, dropped, run = level_rows(options.build, level, options.min_length)
        if len(rows) < options.min_nets:
            raise ValueError(f"{level}: {len(rows)} nets to fit, fewer than {options.min_nets}")
        data[level] = (rows, dropped, run)

    layers = sorted({name for rows, _, _ in data.values() for row in rows.values() for name in row["c"]})
    vias = sorted({name for rows, _, _ in data.values() for row in rows.values() for name in row["cuts"]})

    # Extraction takes the resistance of a cut from these values, as the
    # rules give none. A fitted cut feeds back into the next extraction (V1
    # to V3 rose from 17 to 26 and then 30 ohm in two rounds of fit and
    # rebuild), so the cuts keep the platform's values, and the layers take
    # up the cuts that detailed routing adds to the global routes'.
    def c_columns(row):
        return [row["c"].get(name, 0.0) for name in layers]

    def r_columns(row):
        return [row["r"].get(name, 0.0) for name in layers]

    def cut_resistance(row):
        return sum(cuts * platform_vias[via] for via, cuts in row["cuts"].items())

    # Columns, target, the extracted figure that weighs a net, and whether
    # the net needs a placement estimate
    fits = {
        "global route C": (c_columns, lambda row: row["capacitance"], "capacitance", False),
        "global route R": (r_columns, lambda row: row["resistance"] - cut_resistance(row), "resistance", False),
        "placement C": (lambda row: [row["placement"][0]], lambda row: row["capacitance"], "capacitance", True),
        "placement R": (lambda row: [row["placement"][1]], lambda row: row["resistance"], "resistance", True),
    }
    chosen = {}
    solved = {}
    for name, (columns, target, size, placed) in fits.items():
        chosen[name] = {}
        for level, (rows, _, _) in data.items():
            picked = [row for row in rows.values() if not placed or row["placement"][0] > 0]
            if len(picked) < options.min_nets:
                raise ValueError(f"{name}: {len(picked)} nets of {level}, fewer than {options.min_nets}")
            chosen[name][level] = picked
        solved[name] = fit([[(columns(row), target(row), row[size]) for row in picked]
                            for picked in chosen[name].values()])
        for value in solved[name]:
            if value is not None and not value > 0:
                raise ValueError(f"{name}: the fit leaves a value at {value}, which the probes cannot tell")

    fitted_c = dict(zip(layers, solved["global route C"]))
    fitted_r = dict(zip(layers, solved["global route R"]))
    wire = (solved["placement R"][0], solved["placement C"][0])

    def estimate(name, row, layer_values, via_values, wire_values):
        if name == "global route C":
            return sum(length * layer_values[layer][1] for layer, length in row["c"].items())
        if name == "global route R":
            return (sum(length * layer_values[layer][0] for layer, length in row["r"].items()) +
                    sum(cuts * via_values[via] for via, cuts in row["cuts"].items()))
        if name == "placement C":
            return row["placement"][0] * wire_values[1]
        return row["placement"][1] * wire_values[0]

    # Layers that no signal route reaches keep the platform's values.
    kept = []
    layer_lines = []
    for name in sorted(platform_layers):
        if fitted_c.get(name) and fitted_r.get(name):
            layer_lines.append(f"set_layer_rc -layer {name} -resistance {fitted_r[name]:.4e} -capacitance {fitted_c[name]:.4e}")
        else:
            kept.append(name)
            resistance, capacitance = platform_layers[name]
            layer_lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.4e} -capacitance {capacitance:.4e}")
    via_lines = [f"set_layer_rc -via {name} -resistance {platform_vias[name]:.4e}" for name in sorted(platform_vias)]

    # Run named by the content of its databases
    hashes = {}
    for _, _, run in data.values():
        for path in run.values():
            hashes[path] = digest(path)
    run_id = hashlib.sha256("".join(hashes[path] for path in sorted(hashes)).encode()).hexdigest()[:12]

    # Figures before and after
    new_layers = {name: (fitted_r[name], fitted_c[name]) for name in layers}
    table = []
    for name, (_, _, size, _) in fits.items():
        for level, picked in chosen[name].items():
            before = errors([(estimate(name, row, previous_layers, previous_vias, previous_wire), row[size])
                             for row in picked])
            after = errors([(estimate(name, row, new_layers, platform_vias, wire), row[size]) for row in picked])
            table.append((name, level, len(picked), before, after))

    header = [f"# Generated by flow/tech/fit_rc.py from the layouts {run_id} (content hash) of {', '.join(options.levels)}"]
    for path in sorted(hashes):
        header.append(f"#   {path:<40} sha256 {hashes[path][:16]}")
    # Figures that depend on the previous values stay in the report, so
    # that a fit of the same run writes the same file.
    header += [
        "#",
        f"# Nets with over {options.min_length:g} um of global route, totals against extraction per net",
        "#",
        f"#   {'estimate':<16} {'level':<8} {'nets':>6}  {'mean %':>7} {'spread %':>8}",
    ]
    for name, level, count, before, after in table:
        header.append(f"#   {name:<16} {level:<8} {count:>6}  {after[0]:>+7.1f} {after[1]:>8.1f}")
    header.append("#")
    header.append("# Extraction takes the cuts' resistance from here, so they keep the platform's values.")
    if kept:
        verb = "keeps" if len(kept) == 1 else "keep"
        header.append(f"# No signal route reaches {', '.join(kept)}, which {verb} the platform's values.")
    text = "\n".join(header + [""] + layer_lines + [""] + via_lines + [""] +
                     [f"set_wire_rc -signal -resistance {wire[0]:.4e} -capacitance {wire[1]:.4e}"]) + "\n"

    with open(options.output + ".tmp", "w") as output:
        output.write(text)
    os.replace(options.output + ".tmp", options.output)

    # Report
    lines = [f"{'run':<24} {run_id}", f"{'output':<24} {options.output}", ""]
    lines.append("Nets left out")
    lines.append("")
    for level, (rows, dropped, _) in data.items():
        lines.append(f"    {level:<8} {len(rows):>6} fitted")
        for reason, count in dropped.items():
            lines.append(f"    {level:<8} {count:>6} {reason}")
    lines += ["", "Global-route length (um) and cuts by layer, over the fitted nets", ""]
    lines.append(f"    {'layer':<6}" + "".join(f"{level:>12}" for level in data))
    for name in layers + vias:
        side = "c" if name in layers else "cuts"
        cells = [sum(row[side].get(name, 0.0) for row in rows.values()) for rows, _, _ in data.values()]
        lines.append(f"    {name:<6}" + "".join(f"{value:>12.0f}" for value in cells))
    lines += ["", "Values (kohm and fF, per um of layer or per cut)", ""]
    lines.append(f"    {'item':<10} {'R':>11} {'was':>11} {'C':>11} {'was':>11}")
    for name in layers:
        lines.append(f"    {name:<10} {fitted_r[name]:>11.4e} {previous_layers[name][0]:>11.4e} "
                     f"{fitted_c[name]:>11.4e} {previous_layers[name][1]:>11.4e}")
    for name in vias:
        lines.append(f"    {name:<10} {platform_vias[name]:>11.4e} {previous_vias[name]:>11.4e}")
    lines.append(f"    {'placement':<10} {wire[0]:>11.4e} {previous_wire[0]:>11.4e} {wire[1]:>11.4e} {previous_wire[1]:>11.4e}")
    lines += ["", "Error of the totals per net, estimate against extraction (%)", ""]
    lines.append(f"    {'estimate':<16} {'level':<8} {'nets':>6} {'mean':>7} {'spread':>7} {'within 10':>9}"
                 f" {'was mean':>9} {'spread':>7} {'within 10':>9}")
    for name, level, count, before, after in table:
        lines.append(f"    {name:<16} {level:<8} {count:>6} {after[0]:>+7.1f} {after[1]:>7.1f} {after[2]:>9.1f}"
                     f" {before[0]:>+9.1f} {before[1]:>7.1f} {before[2]:>9.1f}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as fault:
        print(f"fit_rc: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
