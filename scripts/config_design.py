#!/usr/bin/env python3
"""Write the design.json of a speed grade: the project's own with the main clock's period changed.

Usage: config_design.py DESIGN OUT PERIOD_NS

The grade keeps the base's RTL, bench and flow settings, so only the period and the target of the
main clock (port clk) change. Every other entry, the paths among them, is copied as it stands; the
paths count from the project's root.
"""

import json
import sys


def main():
    source, out, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        design = json.load(handle)
    main_clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(main_clocks) != 1:
        sys.exit(f"{source}: expected one clock on port clk, found {len(main_clocks)}")
    main_clocks[0]["period_ns"] = period
    main_clocks[0]["target_ns"] = period
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
