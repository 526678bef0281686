#!/usr/bin/env python3
"""Checks that one engine's products map to MULT18X18D and prints its cell counts."""
import re
import sys

EXPECTED_MULT = 8


def last_stat(text):
    blocks = text.split("=== fit_engine ===")
    if len(blocks) < 2:
        return None
    cells = {}
    for line in blocks[-1].splitlines()[:60]:
        m = re.match(r"\s+(\d+)\s+([A-Za-z_0-9]+)\s*$", line)
        if m:
            cells[m.group(2)] = int(m.group(1))
    return cells or None


def main():
    if len(sys.argv) != 2:
        print("usage: check_synth.py yosys.log")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as err:
        print(f"check_synth: cannot read {sys.argv[1]}: {err}")
        return 1
    cells = last_stat(text)
    if cells is None:
        print("check_synth: no cell statistics for fit_engine in the log")
        return 1
    for name in ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        print(f"{name:16s} {cells.get(name, 0):7d}")
    mult = cells.get("MULT18X18D", 0)
    if mult != EXPECTED_MULT:
        print(f"check_synth: {mult} MULT18X18D, expected {EXPECTED_MULT}")
        return 1
    if any(k.startswith("$") for k in cells):
        print("check_synth: unmapped cells left: " + ", ".join(k for k in cells if k.startswith("$")))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
