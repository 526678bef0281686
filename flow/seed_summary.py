#!/usr/bin/env python3
"""Side-by-side summary of place-and-route runs on several seeds."""

import json
import os
import re
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: seed_summary.py COMMITTED_SEED RUN_DIR...", file=sys.stderr)
        return 2
    committed = sys.argv[1]
    here = os.path.dirname(os.path.abspath(__file__))
    passing = {}
    rows = []
    for run in sys.argv[2:]:
        seed = re.sub(r".*seed", "", run.rstrip("/"))
        result = subprocess.run(
            [os.path.join(here, "check_pnr.py"), "--log", f"{run}/pnr.log", "--report", f"{run}/report.json",
             "--crossings", f"{run}/crossings.json", "--clocks", os.path.join(here, "clocks.txt"),
             "--netlist", os.path.join(os.path.dirname(os.path.abspath(run)), "trkfit.json")],
            capture_output=True, text=True)
        with open(f"{run}/check.txt", "w") as handle:
            handle.write(result.stdout + result.stderr)
        passing[seed] = result.returncode == 0
        fmax = json.load(open(f"{run}/report.json"))["fmax"]
        worst = min(fmax.items(), key=lambda item: item[1]["achieved"] / item[1]["constraint"])
        rows.append((seed, passing[seed], worst[0].replace("$glbnet$", ""), worst[1]["achieved"], worst[1]["constraint"]))
    print(f"{'seed':>6s}  {'check':6s}  tightest clock")
    for seed, ok, clock, achieved, constraint in rows:
        mark = " (committed)" if seed == committed else ""
        print(f"{seed:>6s}  {'pass' if ok else 'FAIL':6s}  {clock} {achieved:.2f} / {constraint:.2f} MHz{mark}")
    others = [s for s in passing if s != committed]
    if not passing.get(committed, False):
        print("committed seed fails")
        return 1
    if not any(passing[s] for s in others):
        print("no other seed passes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
