#!/usr/bin/env python3
"""Hard-cell pins that act without a clock edge, each driven straight from a flip-flop."""

import argparse
import json
import sys

# Pins of the ECP5 cells in Yosys's cells_bb.v that act without a clock edge
ASYNC_PINS = {
    "CLKDIVF": ["RST"],
    "PCSCLKDIV": ["RST", "SEL0", "SEL1", "SEL2"],
    "ECLKSYNCB": ["STOP"],
    "ECLKBRIDGECS": ["SEL"],
    "DCCA": ["CE"],
    "DCSC": ["SEL0", "SEL1", "MODESEL"],
    "DELAYF": ["LOADN", "MOVE"],
    "DLLDELD": ["LOADN", "MOVE"],
    "DDRDLLA": ["RST", "UDDCNTLN", "FREEZE"],
    "DQSBUFM": ["RST", "PAUSE", "RDLOADN", "RDMOVE", "WRLOADN", "WRMOVE"],
    "IDDRX1F": ["RST"],
    "IDDRX2F": ["RST"],
    "IDDR71B": ["RST"],
    "IDDRX2DQA": ["RST"],
    "ODDRX1F": ["RST"],
    "ODDRX2F": ["RST"],
    "ODDR71B": ["RST"],
    "OSHX2A": ["RST"],
    "TSHX2DQA": ["RST"],
    "TSHX2DQSA": ["RST"],
    "ODDRX2DQA": ["RST"],
    "ODDRX2DQSB": ["RST"],
    "EHXPLLL": ["RST", "STDBY", "PHASESTEP", "PHASELOADREG", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"],
    "GSR": ["GSR"],
}

# Block RAM resets act without a clock only with RESETMODE set to ASYNC
RAM_PINS = {"DP16KD": ["RSTA", "RSTB"], "PDPW16KD": ["RST"]}

FLIP_FLOP = ("TRELLIS_FF", "Q")


def is_async_ram(cell):
    return str(cell.get("parameters", {}).get("RESETMODE", "")).strip() == "ASYNC"


def pins_of(cell):
    if cell["type"] in ASYNC_PINS:
        return ASYNC_PINS[cell["type"]]
    if cell["type"] in RAM_PINS and is_async_ram(cell):
        return RAM_PINS[cell["type"]]
    return []


def net_names(module):
    """A readable net name for each bit, public names first."""
    names = {}
    for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net["bits"]:
            names.setdefault(bit, name)
    return names


def drivers(module):
    found = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                found[bit] = ("module port", name, name)
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) in ("output", "inout"):
                for bit in bits:
                    found[bit] = (cell["type"], name, port)
    return found


def check_module(module_name, module, failures, passes, tied, seen):
    driver_of = None
    names = None
    for cell_name, cell in module.get("cells", {}).items():
        for pin in pins_of(cell):
            key = f"{cell['type']}.{pin}"
            where = f"{key} of {cell_name}"
            bits = cell.get("connections", {}).get(pin)
            if not bits:
                tied[f"{key} (unconnected)"] = tied.get(f"{key} (unconnected)", 0) + 1
                continue
            seen.setdefault(key, 0)
            if len(bits) != 1:
                failures.append(f"{where}: {len(bits)} bits, expected one")
                continue
            bit = bits[0]

            # A constant cannot glitch, so a tied pin passes
            if bit in ("0", "1"):
                tied[key] = tied.get(key, 0) + 1
                continue
            if isinstance(bit, str):
                failures.append(f"{where}: undriven ('{bit}')")
                continue
            if driver_of is None:
                driver_of = drivers(module)
                names = net_names(module)
            net = names.get(bit, f"bit {bit}")
            driver = driver_of.get(bit)
            if driver is None:
                failures.append(f"{where}: net {net} has no driver")
            elif driver[0] == "module port":
                failures.append(f"{where}: net {net} comes from port {driver[1]} of module {module_name}, "
                                "which this check cannot follow")
            elif (driver[0], driver[2]) != FLIP_FLOP:
                failures.append(f"{where}: net {net} is driven by {driver[0]} {driver[1]} ({driver[2]}), "
                                "not by a flip-flop output")
            else:
                seen[key] += 1
                passes.append(f"{where}: from {driver[0]} {driver[1]} (net {net})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--require", action="append", default=[], metavar="CELL.PIN",
                        help="a pin that must be found at least once, driven by a signal")
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            design = json.load(stream)
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1

    failures, passes, tied, seen = [], [], {}, {}
    try:
        for name, module in sorted(modules.items()):
            if module.get("attributes", {}).get("blackbox"):
                continue
            check_module(name, module, failures, passes, tied, seen)
    except (KeyError, TypeError, AttributeError) as error:
        print(f"FAIL: {args.netlist} is not a netlist this check can read: {error}")
        return 1

    for line in passes:
        print(f"ok: {line}")
    for key, count in sorted(tied.items()):
        print(f"tied: {key} on {count} cells")
    pins = len(passes) + sum(tied.values()) + len(failures)
    for key in args.require:
        if seen.get(key, 0) == 0 and not any(line.startswith(f"{key} ") for line in failures):
            failures.append(f"{key}: not found driven by a signal")
    if not seen:
        failures.append("no pin that acts without a clock edge was found")
    for line in failures:
        print(f"FAIL: {line}")

    print(f"{pins} pins: {len(passes)} from flip-flops, {sum(tied.values())} tied, {len(failures)} failing checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
