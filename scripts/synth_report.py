#!/usr/bin/env python3
"""Print the synthesized image's cell counts against the LFE5U-85F."""

import re
import sys

# name, cells that count toward it (with weight), device total. A
# TRELLIS_DPR16X4 takes six LUT4 sites, as nextpnr counts it.
RESOURCES = [
    ("LUT4", {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}, 83640),
    ("FF", {"TRELLIS_FF": 1}, 83640),
    ("EBR", {"DP16KD": 1, "PDPW16KD": 1}, 208),
    ("MULT18X18D", {"MULT18X18D": 1}, 156),
    ("ALU54B", {"ALU54B": 1}, 78),
    ("EHXPLLL", {"EHXPLLL": 1}, 4),
]


def main():
    if len(sys.argv) != 2:
        print("usage: synth_report.py STAT_FILE", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    match = re.search(r"=== trkfit_top ===(.*?)(?:\n===|\Z)", text, re.S)
    if not match:
        print(f"{sys.argv[1]}: no statistics for trkfit_top", file=sys.stderr)
        return 1
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+([A-Z$_][\w$]*)\s*$", match.group(1), re.M):
        counts[name] = counts.get(name, 0) + int(count)
    if not counts:
        print(f"{sys.argv[1]}: no cell counts found", file=sys.stderr)
        return 1
    known = set()
    for label, cells, total in RESOURCES:
        used = sum(counts.get(cell, 0) * weight for cell, weight in cells.items())
        known |= set(cells)
        print(f"{label:12s} {used:7d} / {total:6d}  {100.0 * used / total:5.1f}%")
    for name in sorted(set(counts) - known):
        print(f"{name:12s} {counts[name]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
