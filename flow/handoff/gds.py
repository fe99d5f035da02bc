# ==========================================================================
# gds.py : hand-off GDS of a level opened by KLayout
# ==========================================================================

# KLayout sets level, views and report from its -rd options. The outline
# and the placements of hardened blocks are compared with the level's own
# hand-off DEF.

import os
import re
import sys

import pya

folder = os.path.join(views, level)
failures = []
lines = [f"GDS of {level}"]


def item(name, value):
    lines.append(f"    {name:<34} {value}")


def require(condition, failure):
    if not condition:
        failures.append(failure)


# --------------------------------------------------------------------------
# Outline and block placements from the DEF
# --------------------------------------------------------------------------

levels = sorted(name for name in os.listdir(views) if os.path.isdir(os.path.join(views, name)))
blocks = [name for name in levels if name != level]
placements = {name: 0 for name in blocks}
component = re.compile(r"^\s*-\s+\S+\s+(\S+)\s")
units = None
outline = None
with open(os.path.join(folder, f"{level}.def")) as channel:
    inside = False
    for line in channel:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            outline = (min(xs), min(ys), max(xs), max(ys))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and match.group(1) in placements:
                placements[match.group(1)] += 1

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.join(folder, f"{level}.gds"))
tops = [cell.name for cell in layout.top_cells()]
item("file", f"{level}.gds")
item("cells", layout.cells())
item("top cells", ", ".join(tops))
require(tops == [level], f"the top cells are {tops}, not {level} alone")

# The DEF's outline in um beside the top cell's box. Rails and straps may
# reach up to half their width beyond the outline, so 0.1 um is allowed.
if level in tops and units and outline:
    top = layout.cell(level)
    box = top.dbbox()
    edges = [value / units for value in outline]
    item("top cell box (um)", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    item("DEF outline box (um)", " ".join(f"{value:.3f}" for value in edges))
    gaps = [abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), edges)]
    require(max(gaps) <= 0.1, f"the top cell's box is up to {max(gaps):.3f} um off the DEF's outline")

    for name in blocks:
        found = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if found or placements[name]:
            item(f"{name} placements", f"{found} (DEF {placements[name]})")
            require(found == placements[name], f"{found} placements of {name} against {placements[name]} in the DEF")
            require(not layout.cell(name).is_empty(), f"{name} has no layout")
else:
    require(False, "no outline in the DEF or no top cell to compare with it")

# Only the SRAMs, which the kit ships as abstracts, may be empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
item("empty cells", ", ".join(empty) if empty else "none")
require(all(name.startswith("fake") for name in empty), "cells other than the SRAMs are empty")

lines.append(f"    {'result':<34} {'FAIL' if failures else 'PASS'}")
lines.extend(f"        {failure}" for failure in failures)
lines.append("")
with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
