#!/usr/bin/env python3
"""Summarise out-of-context place-and-route logs of one engine; fail below the target."""
import re
import sys


def parse(path):
    text = open(path).read()
    freq = re.findall(r"Max frequency for clock 'clk': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    if not freq:
        return None
    util = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        m = re.findall(r"\s" + name + r":\s+(\d+)/\s*(\d+)", text)
        if m:
            util[name] = int(m[-1][0])
    path_start = text.rfind("Critical path report for clock 'clk'")
    source = sink = "?"
    if path_start >= 0:
        block = text[path_start:].split("\n\n")[0]
        sources = re.findall(r"Source (\S+)", block)
        sinks = re.findall(r"Sink (\S+)", block)
        if sources:
            source = sources[0]
        if sinks:
            sink = sinks[-1]
    return float(freq[-1][0]), util, source, sink


def main():
    if len(sys.argv) < 3:
        print("usage: ooc_report.py target_mhz log...")
        return 2
    target = float(sys.argv[1])
    failed = 0
    print(f"{'log':40s} {'MHz':>7s} {'COMB':>6s} {'FF':>6s} {'RAMW':>5s} {'EBR':>4s} {'MULT':>4s}")
    for path in sys.argv[2:]:
        try:
            result = parse(path)
        except OSError as err:
            print(f"{path}: cannot read ({err})")
            failed += 1
            continue
        if result is None:
            print(f"{path}: no frequency line, the run did not finish")
            failed += 1
            continue
        mhz, util, source, sink = result
        print(f"{path:40s} {mhz:7.2f} {util.get('TRELLIS_COMB', 0):6d} {util.get('TRELLIS_FF', 0):6d} "
              f"{util.get('TRELLIS_RAMW', 0):5d} {util.get('DP16KD', 0):4d} {util.get('MULT18X18D', 0):4d}")
        print(f"    limiting path {source} -> {sink}")
        if mhz < target:
            failed += 1
    if failed:
        print(f"ooc_report: {failed} of {len(sys.argv) - 2} runs failed or missed {target:.0f} MHz")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
