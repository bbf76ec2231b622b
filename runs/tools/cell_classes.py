#!/usr/bin/env python3
"""Counts and areas of the hold buffers and clock tree cells of a final netlist, by instance name.

    python3 runs/tools/cell_classes.py BUILD/6_final.v
"""
import collections
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CLOCK_PREFIXES = ("clkbuf", "gatetree", "delaybuf", "clock_balance", "port_clock")


def main():
    with open(LIBERTY) as handle:
        areas = {name: float(area) for name, area in re.findall(r"cell \((\w+)\) \{\s*area : ([\d.]+)", handle.read())}
    counts = collections.Counter()
    totals = collections.Counter()
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = re.match(r"\s*(sg13g2_\w+)\s+(\S+)\s*\(", line)
            if not found:
                continue
            cell, name = found.groups()
            if cell not in areas:
                sys.exit(f"no area for {cell}")
            if name.startswith("hold"):
                kind = "hold buffers"
            elif name.startswith(CLOCK_PREFIXES) or "clock_tap" in name:
                kind = "clock cells"
            else:
                continue
            counts[kind] += 1
            totals[kind] += areas[cell]
    if not counts:
        sys.exit("no hold buffer or clock cell found")
    for kind in sorted(counts):
        print(f"{kind:14s} {counts[kind]:6d} {totals[kind]:10.0f} um2")


main()
