#!/usr/bin/env python3
"""Check a nextpnr run of the image: clock constraints applied, edge clocks
where the clock plan puts them, every timed clock at or above its target,
no hold violation in the log, every clock crossing synchronized and within
its bound, and every pin that acts without a clock edge driven straight
from a declared register."""

import argparse
import fnmatch
import json
import os
import re
import sys

# Edge clock of each net, as in the clock and reset plan: (net pattern, bank, index)
EDGE_CLOCKS = [
    ("g_link[[]0[]].*", 6, 0),
    ("g_link[[]1[]].*", 7, 1),
    ("g_link[[]2[]].*", 2, 1),
    ("g_link[[]3[]].*", 3, 0),
    ("tx_eclk", 2, 0),
]

UTILISATION = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
               "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA"]


def clock_name(net):
    """Plan name of a clock net as nextpnr reports it."""
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_clocks(path):
    clocks = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if fields:
            if len(fields) != 3 or fields[2] not in ("yes", "no"):
                raise SystemExit(f"{path}: bad clock line '{line.strip()}'")
            clocks[fields[0]] = (float(fields[1]), fields[2] == "yes")
    return clocks


def read_patterns(path):
    """Sink patterns, source patterns of words held under a handshake ("from
    PATTERN"), and registers that may drive a pin without a clock edge
    ("control PATTERN")."""
    sinks, sources, controls = [], [], []
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 2 and fields[0] == "from":
            sources.append(fields[1])
        elif len(fields) == 2 and fields[0] == "control":
            controls.append(fields[1])
        elif len(fields) == 1:
            sinks.append(fields[0])
        elif fields:
            raise SystemExit(f"{path}: bad line '{line.strip()}'")
    return sinks, sources, controls


def check_log(text, clocks, full, errors):
    applied = set(re.findall(r"constraining clock net '([^']+)' to", text))
    ignored = set(re.findall(r"net '([^']+)' does not exist in design, ignoring clock constraint", text))
    for clock in clocks:
        if clock in applied:
            state = "applied"
        elif clock in ignored:
            state = "not in the netlist"
            if full:
                errors.append(f"{clock}: FREQUENCY ignored, net not in the netlist")
        else:
            state = "missing"
            errors.append(f"{clock}: no FREQUENCY constraint seen in the log")
        print(f"constraint {clock:14s} {clocks[clock][0]:7.2f} MHz  {state}")

    promoted = re.findall(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)", text)
    for pattern, bank, index in EDGE_CLOCKS:
        found = [(net, int(b), int(i)) for net, b, i in promoted if fnmatch.fnmatchcase(net, pattern)]
        if not found:
            print(f"edge clock {pattern:20s} bank {bank} ECLK{index}  not in the netlist")
            if full:
                errors.append(f"edge clock {pattern}: not promoted")
            continue
        for net, got_bank, got_index in found:
            state = "ok" if (got_bank, got_index) == (bank, index) else "WRONG"
            print(f"edge clock {net:40s} bank {got_bank} ECLK{got_index}  {state}")
            if state != "ok":
                errors.append(f"edge clock {net}: bank {got_bank} ECLK{got_index}, plan says bank {bank} ECLK{index}")

    section = re.search(r"Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+.*\n)+)", text)
    if not section:
        errors.append("no device utilisation in the log")
    else:
        for name, used, total in re.findall(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", section.group(1)):
            if name in UTILISATION:
                print(f"utilisation {name:14s} {int(used):6d} / {int(total):6d}")
            if int(used) > int(total):
                errors.append(f"{name}: {used} used, the device has {total}")


def check_timing(text, report, clocks, errors):
    fmax = {clock_name(name): value for name, value in report["fmax"].items()}
    for clock, (mhz, timed) in clocks.items():
        if clock not in fmax:
            if timed:
                errors.append(f"{clock}: not in nextpnr's fmax table")
                print(f"fmax {clock:14s} target {mhz:7.2f} MHz  MISSING")
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        state = "ok" if achieved >= mhz else "MISS"
        if abs(constraint - mhz) > 0.01 * mhz:
            errors.append(f"{clock}: timed at {constraint:.2f} MHz, plan says {mhz:.2f} MHz")
        if state != "ok":
            errors.append(f"{clock}: {achieved:.2f} MHz, target {mhz:.2f} MHz")
        print(f"fmax {clock:14s} target {mhz:7.2f} MHz  achieved {achieved:8.2f} MHz  {state}")
    for clock, value in fmax.items():
        if clock not in clocks:
            state = "ok" if value["achieved"] >= value["constraint"] else "MISS"
            print(f"fmax {clock:14s} (not in plan) constraint {value['constraint']:.2f} achieved {value['achieved']:.2f}  {state}")
            errors.append(f"{clock}: clock not in the clock plan")

    # nextpnr prints hold only when it finds a violation
    if "Max frequency for clock" not in text:
        errors.append("no timing summary in the log")
    holds = re.findall(r"(\d+) Hold/min time violations", text)
    if holds:
        errors.append(f"hold: {holds[-1]} violations reported")
        print(f"hold {holds[-1]} violations reported")
    else:
        print("hold: no violation reported by nextpnr")

    util = report["utilization"]
    for name in UTILISATION:
        if name in util:
            print(f"utilisation {name:14s} {util[name]['used']:6d} / {util[name]['available']:6d}")


def read_aliases(path):
    """Every name of each net bit of the synthesized netlist, keyed by each of
    those names. nextpnr reports one of them, and Yosys's automatic names can
    win over the register's own, so a register is matched by all of them."""
    design = json.load(open(path))
    module = next(m for m in design["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2))
    names_of_bit, bit_of = {}, {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 and offset == 0 else f"{name}[{offset + index}]"
            names_of_bit.setdefault(bit, []).append(label)
            bit_of[label] = bit
    return lambda label: names_of_bit.get(bit_of[label], [label]) if label in bit_of else [label]


def matches(names, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns)


def check_control(crossing, periods, controls, aliases):
    """A pin that acts without a clock edge must hang straight off a
    declared register, and see its changes within a period of that clock."""
    if crossing["from_clock"] is None:
        return "NOT FROM A REGISTER"
    if crossing["logic"]:
        return "LOGIC BEFORE THE PIN"
    if not matches(aliases(crossing["source"]), controls):
        return "UNDECLARED CONTROL"
    bound = periods.get(clock_name(crossing["from_clock"]))
    if bound is None:
        return "UNKNOWN CLOCK"
    return "OVER BOUND" if crossing["delay_ns"] > bound else "ok"


def check_crossing(crossing, periods, sinks, sources, aliases):
    if "unclassified" in crossing:
        return f"UNCLASSIFIED PIN ({crossing['unclassified']})"
    bound = periods.get(clock_name(crossing["to_clock"]))
    if not (matches(aliases(crossing["sink"]), sinks) or matches(aliases(crossing["source"]), sources)):
        return "NOT A SYNCHRONIZER"
    if bound is None:
        return "UNKNOWN CLOCK"
    return "OVER BOUND" if crossing["delay_ns"] > bound else "ok"


def check_crossings(crossings, clocks, synchronizers, errors, aliases=lambda name: [name]):
    sinks, sources, controls = synchronizers
    periods = {name: 1000.0 / mhz for name, (mhz, _) in clocks.items()}
    controlled = [c for c in crossings if c.get("asynchronous")]
    clocked = [c for c in crossings if not c.get("asynchronous")]
    hard = [c for c in clocked if "cell" in c]
    print(f"crossings: {len(clocked)} paths between clocks, {len(hard)} of them into hard cells; "
          f"{len(controlled)} paths into pins without a clock edge")
    for crossing in sorted(crossings, key=lambda c: (c["to_clock"] or "", c["sink"], c["source"])):
        source_clock = clock_name(crossing["from_clock"] or "no clock")
        sink_clock = clock_name(crossing["to_clock"] or "no clock")
        if crossing.get("asynchronous"):
            state = check_control(crossing, periods, controls, aliases)
        else:
            state = check_crossing(crossing, periods, sinks, sources, aliases)
        via = " via " + str(len(crossing["logic"])) + " LUT" if crossing["logic"] else ""
        cell = f" [{crossing['cell']}]" if "cell" in crossing else ""
        print(f"crossing {source_clock} -> {sink_clock}: {crossing['source']} -> {crossing['sink']}{cell}"
              f"  {crossing['delay_ns']:.3f} ns{via}  {state}")
        if state != "ok":
            errors.append(f"crossing {crossing['source']} -> {crossing['sink']}: {state}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report")
    parser.add_argument("--crossings")
    parser.add_argument("--synchronizers", default=os.path.join(os.path.dirname(__file__), "synchronizers.txt"))
    parser.add_argument("--netlist", help="synthesized JSON netlist, for the other names of each net")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--crossings-only", action="store_true", help="check the crossings of a small test design")
    args = parser.parse_args()
    full = not args.pack_only
    if args.crossings_only and not args.crossings:
        parser.error("--crossings-only needs --crossings")
    if not args.crossings_only and not args.log:
        parser.error("the check needs --log")
    if full and not args.crossings_only and not (args.report and args.crossings):
        parser.error("a full run needs --report and --crossings")

    errors = []
    clocks = read_clocks(args.clocks)
    if not args.crossings_only:
        text = open(args.log).read()
        check_log(text, clocks, full, errors)
        if full:
            check_timing(text, json.load(open(args.report)), clocks, errors)
    if full:
        aliases = read_aliases(args.netlist) if args.netlist else (lambda name: [name])
        check_crossings(json.load(open(args.crossings)), clocks, read_patterns(args.synchronizers), errors, aliases)

    for error in errors:
        print(f"ERROR: {error}")
    print(f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
