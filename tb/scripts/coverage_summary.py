#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage data, against a target."""
import argparse
import os
import subprocess
import sys
import tempfile
from collections import defaultdict


def read_info(path, rtl):
    """Lines of files under the rtl folder, each with its largest count."""
    lines = {}
    source = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                name = os.path.normpath(text[3:])
                parts = name.split(os.sep)
                source = name if rtl in parts else None
            elif text.startswith("DA:"):
                fields = text[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].lstrip("-").isdigit():
                    raise ValueError(f"{path}:{number}: unparsed line {text!r}")
                if source is not None:
                    key = (source, int(fields[0]))
                    lines[key] = max(lines.get(key, 0), int(fields[1]))
            elif text == "end_of_record":
                source = None
    return lines


def summarise(lines, rtl, target):
    by_unit = defaultdict(lambda: [0, 0])
    for (name, _), count in lines.items():
        parts = name.split(os.sep)
        unit = parts[parts.index(rtl) + 1] if parts.index(rtl) + 1 < len(parts) - 1 else "."
        by_unit[unit][0] += 1
        by_unit[unit][1] += count > 0
    total = sum(v[0] for v in by_unit.values())
    hit = sum(v[1] for v in by_unit.values())
    print(f"{'unit':<10} {'lines':>7} {'hit':>7} {'cover':>7}")
    for unit in sorted(by_unit):
        n, h = by_unit[unit]
        print(f"{unit:<10} {n:>7} {h:>7} {100.0 * h / n:>6.1f}%")
    percent = 100.0 * hit / total if total else 0.0
    print(f"line coverage {percent:.1f}% of {total} RTL lines, target {target:.0f}%")
    return total > 0 and percent >= target


def selftest():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for share, expect in ((50, False), (95, True)):
            path = os.path.join(folder, f"cover{share}.info")
            with open(path, "w") as info:
                info.write("SF:rtl/unit/a.sv\n")
                for line in range(100):
                    info.write(f"DA:{line + 1},{1 if line < share else 0}\n")
                info.write("end_of_record\nSF:tb/unit/b.sv\nDA:1,0\nend_of_record\n")
            ok = summarise(read_info(path, "rtl"), "rtl", 90.0) == expect
            passed += ok
            failed += not ok
        bad = os.path.join(folder, "bad.info")
        with open(bad, "w") as info:
            info.write("SF:rtl/unit/a.sv\nDA:x,1\n")
        try:
            read_info(bad, "rtl")
            failed += 1
        except ValueError as error:
            print(f"refused as it should: {error}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", type=float, default=90.0, help="release target in percent")
    parser.add_argument("--rtl", default="rtl", help="folder whose files are counted")
    parser.add_argument("--out", help="merged lcov file to write")
    parser.add_argument("--selftest", action="store_true", help="check the summary on made-up data")
    parser.add_argument("data", nargs="*", help="coverage.dat files of the benches")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1

    passed = failed = 0
    present = []
    for path in args.data:
        if os.path.exists(path):
            present.append(path)
            passed += 1
        else:
            print(f"FAIL: {path}: no coverage data, the bench did not run")
            failed += 1
    if not present or not args.out:
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    result = subprocess.run(["verilator_coverage", "--write-info", args.out] + present,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    try:
        ok = summarise(read_info(args.out, args.rtl), args.rtl, args.target)
    except ValueError as error:
        print(f"FAIL: {error}")
        ok = False
    if ok:
        passed += 1
    else:
        print(f"FAIL: line coverage below {args.target:.0f}%")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
