#!/usr/bin/env python3
"""Check the constraints file against the top-level ports and the Trellis
pin database: pins, banks, I/O standards, PCLK pins and LVDS pairs."""

import argparse
import json
import re
import sys

PACKAGE = "CABGA381"

# Bank of each port group, as in the pin and bank plan
LINK_BANKS = [6, 7, 2, 3]
VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
LVDS_BANKS = {2, 3, 6, 7}

# Flash pins and the configuration function they must sit on
FLASH_FUNCTIONS = {
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
    "flash_wp_n": "D2",
    "flash_hold_n": "D3",
}

# Ports that must sit on a PCLK input of their bank
PCLK_PORTS = re.compile(r"^(link_clk\[\d\]|ref_clk|eth_rxc)$")


def expected_bank(port):
    match = re.match(r"^link_(clk|throttle)\[(\d)\]$", port)
    if match:
        return {LINK_BANKS[int(match.group(2))]}
    match = re.match(r"^link_data\[(\d+)\]$", port)
    if match:
        return {LINK_BANKS[int(match.group(1)) // 4]}
    if port.startswith("out_") or port == "farm_throttle":
        return {2}
    if port.startswith("eth_") or port == "ref_clk":
        return {0, 1}
    if port.startswith("flash_"):
        return {8}
    return None


def expected_type(port):
    if port.startswith(("link_clk", "link_data", "out_data", "out_clk")):
        return "LVDS"
    if port in ("farm_throttle",) or port.startswith("link_throttle"):
        return "LVCMOS25"
    return "LVCMOS33"


def read_ports(path):
    """Top-level ports, bit by bit, from the ANSI port list."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+trkfit_top\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no trkfit_top port list found")
    ports = {}
    for decl in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", decl)
        if not match:
            raise SystemExit(f"{path}: cannot parse port declaration '{decl.strip()}'")
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    text = re.sub(r"#.*", "", open(path).read())
    for number, statement in enumerate(text.split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            port = words[2].strip('"')
            if port in locate:
                raise SystemExit(f"{path}: port {port} located twice")
            locate[port] = words[4].strip('"')
        elif words[0] == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            port = words[2].strip('"')
            settings = {}
            for word in words[3:]:
                if "=" not in word:
                    raise SystemExit(f"{path}: bad IOBUF setting '{word}' for {port}")
                key, value = word.split("=", 1)
                settings[key] = value
            iobuf.setdefault(port, {}).update(settings)
        elif words[0] == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            frequency[words[2].strip('"')] = float(words[3])
        else:
            raise SystemExit(f"{path}: statement not understood: '{' '.join(words)}'")
    return locate, iobuf, frequency


def read_pins(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = metadata.get(key, {})
        pins[name] = dict(site=key, bank=info.get("bank"), function=info.get("function", ""))
    by_site = {info["site"]: name for name, info in pins.items()}
    return pins, by_site


def complement(site):
    row, col, pio = site
    partner = {"A": "B", "C": "D"}.get(pio)
    return (row, col, partner) if partner else None


def check(ports, locate, iobuf, frequency, pins, by_site, clocks):
    errors = []
    used_sites = {}

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top-level port")

    for port, direction in sorted(ports.items()):
        pin = locate.get(port)
        settings = iobuf.get(port, {})
        if pin is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if "IO_TYPE" not in settings:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not a user I/O of {PACKAGE}")
            continue
        info = pins[pin]
        iotype = settings["IO_TYPE"]
        if iotype != expected_type(port):
            errors.append(f"{port}: IO_TYPE {iotype}, expected {expected_type(port)}")
        bank = info["bank"]
        banks = expected_bank(port)
        if banks is None:
            errors.append(f"{port}: no bank rule for this port")
        elif bank not in banks:
            errors.append(f"{port}: pin {pin} is in bank {bank}, expected {sorted(banks)}")

        sites = [info["site"]]
        if iotype == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append(f"{port}: LVDS on bank {bank}, which is not a left or right bank")
            pair = complement(info["site"])
            if pair is None:
                errors.append(f"{port}: pin {pin} is the complement side of its pair")
            elif pair not in by_site:
                errors.append(f"{port}: pin {pin} has no bonded complement")
            else:
                sites.append(pair)
            if direction == "output" and info["site"][2] != "A":
                errors.append(f"{port}: LVDS output on pin {pin}, true LVDS outputs need an A/B pair")
            if direction == "input" and settings.get("DIFFRESISTOR") != "100":
                errors.append(f"{port}: LVDS input without DIFFRESISTOR=100")
            if direction == "output" and "DIFFRESISTOR" in settings:
                errors.append(f"{port}: DIFFRESISTOR on an output")
        for site in sites:
            if site in used_sites:
                errors.append(f"{port}: pin {by_site.get(site, site)} already used by {used_sites[site]}")
            used_sites[site] = port

        if PCLK_PORTS.match(port) and not info["function"].startswith(f"PCLKT{bank}_"):
            errors.append(f"{port}: pin {pin} is not a PCLK input of bank {bank}")
        if port in FLASH_FUNCTIONS and FLASH_FUNCTIONS[port] not in info["function"].split("/"):
            errors.append(f"{port}: pin {pin} ({info['function']}) is not the {FLASH_FUNCTIONS[port]} pin")

    # One VCCIO for each bank
    bank_voltage = {}
    for port, pin in locate.items():
        if pin not in pins or port not in iobuf or "IO_TYPE" not in iobuf[port]:
            continue
        bank = pins[pin]["bank"]
        voltage = VCCIO.get(iobuf[port]["IO_TYPE"])
        if voltage is None:
            errors.append(f"{port}: unknown IO_TYPE {iobuf[port]['IO_TYPE']}")
            continue
        if bank_voltage.setdefault(bank, (voltage, port))[0] != voltage:
            errors.append(f"{port}: bank {bank} needs {voltage} V, {bank_voltage[bank][1]} needs {bank_voltage[bank][0]} V")

    for clock, mhz in clocks.items():
        if clock not in frequency:
            errors.append(f"{clock}: no FREQUENCY")
        elif abs(frequency[clock] - mhz) > 1e-6:
            errors.append(f"{clock}: FREQUENCY {frequency[clock]} MHz, plan says {mhz} MHz")
    return errors, bank_voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--top", required=True, help="top-level SystemVerilog file")
    parser.add_argument("--iodb", required=True, help="Trellis iodb.json of the device")
    parser.add_argument("--clocks", required=True, help="clock table: name, MHz, kind")
    args = parser.parse_args()

    clocks = {}
    for line in open(args.clocks):
        fields = line.split("#")[0].split()
        if fields:
            clocks[fields[0]] = float(fields[1])

    ports = read_ports(args.top)
    locate, iobuf, frequency = read_lpf(args.lpf)
    pins, by_site = read_pins(args.iodb)
    errors, bank_voltage = check(ports, locate, iobuf, frequency, pins, by_site, clocks)

    for bank in sorted(bank_voltage):
        users = sum(1 for port, pin in locate.items() if pin in pins and pins[pin]["bank"] == bank)
        print(f"bank {bank}: {bank_voltage[bank][0]} V, {users} ports")
    for error in errors:
        print(f"ERROR: {error}")
    print(f"{len(ports)} ports, {len(frequency)} clocks, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
