#!/usr/bin/env python3
# ==========================================================================
# design.py : design file of a grade or build variant
# ==========================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a design file for a grade or build variant of release 1.1.")
    parser.add_argument("--source", required=True, help="the 800 MHz design file")
    parser.add_argument("--copy", required=True, help="folder of the patched copy of rtl/ and tb/")
    parser.add_argument("--sdc", required=True, help="the function-mode constraints")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)

    # Sources and bench come from the patched copy
    def moved(path):
        return f"{options.copy}/{path}" if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # Clock periods
    periods = dict(item.split("=", 1) for item in options.period)
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"design.py: no period given for {clock['port']}")
        clock["period_ns"] = float(periods.pop(clock["port"]))
        clock["target_ns"] = clock["period_ns"]
    if periods:
        sys.exit(f"design.py: no clock {', '.join(periods)} in {options.source}")
    design["flow"]["sdc"] = [options.sdc]

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
