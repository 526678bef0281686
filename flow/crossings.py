# nextpnr post-route script: every path between two clocks into a register
# or a hard cell, and every path into a pin that acts without a clock edge,
# with its routed delay, written as JSON to $CROSSINGS_OUT.

import json
import os
import re

# Enable and local set/reset are sampled on the clock edge like the data pins
DATA_PORTS = {"DI", "M", "CE", "LSR"}

# Cells that pass a clock on unchanged, with their clock input
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0"}

CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}

# Pins of each hard cell that act without a clock edge. Every other input
# pin is a clock, a pad, or is sampled by a clock that pin_class finds.
ASYNC_PINS = {
    "CLKDIVF": {"RST", "ALIGNWD"},
    "ECLKSYNCB": {"STOP"},
    "ECLKBRIDGECS": {"SEL"},
    "DCCA": {"CE"},
    "DCSC": {"SEL0", "SEL1", "MODESEL"},
    "EHXPLLL": {"RST", "STDBY", "PLLWAKESYNC", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                "PHASELOADREG", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"},
    "IOLOGIC": {"LSR", "LOADN", "MOVE", "DIRECTION"},
    "SIOLOGIC": {"LSR"},
    "DELAYF": {"LOADN", "MOVE", "DIRECTION"},
    "USRMCLK": {"USRMCLKI", "USRMCLKTS", "PADDO", "PADDT"},
}
CLOCK_PINS = {
    "CLKDIVF": {"CLKI"}, "ECLKSYNCB": {"ECLKI"}, "ECLKBRIDGECS": {"CLK0", "CLK1"}, "DCCA": {"CLKI"},
    "DCSC": {"CLK0", "CLK1"}, "EHXPLLL": {"CLKI", "CLKFB"}, "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"}, "DP16KD": {"CLKA", "CLKB"}, "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "TRELLIS_COMB": {"WCK"},
}
PAD_PINS = {"IOLOGIC": {"PADDI", "DI"}, "SIOLOGIC": {"PADDI", "DI"}, "TRELLIS_IO": {"I", "T"},
            "DELAYF": {"A"}}

# Input pins of the I/O logic sampled by its fabric clock CLK
IOLOGIC_CLOCKED = re.compile(r"(TXDATA|TSDATA)\d+$|SLIP$|CE$")

# DPRAM write pins, sampled by WCK and never passed on to F
DPRAM_WRITE = re.compile(r"WRE$|WAD\d$|WD\d?$")


def param(cell, name, default=""):
    if name not in cell.params:
        return default
    value = str(cell.params[name]).strip()
    # Integer parameters come back as 32-digit binary strings
    if len(value) == 32 and set(value) <= {"0", "1"}:
        return str(int(value, 2))
    return value


def clock_net(net):
    """The clock a net carries, traced back through buffers and gates."""
    while net is not None and net.driver.cell is not None and net.driver.cell.type in CLOCK_BUFFERS:
        port = net.driver.cell.ports[CLOCK_BUFFERS[net.driver.cell.type]]
        if port.net is None:
            break
        net = port.net
    return None if net is None else net.name


def pin_clock(cell, pin):
    port = cell.ports[pin] if pin in cell.ports else None
    return clock_net(port.net) if port is not None else None


def ff_clock(cell):
    return pin_clock(cell, "CLK")


def multiplier_clock(cell, pin):
    """MULT18X18D: an operand pin takes the first register stage it meets."""
    operand = {"A": "A", "B": "B", "C": "C", "SIGNEDA": "A", "SIGNEDB": "B", "SOURCEA": "A", "SOURCEB": "B"}
    stem = re.sub(r"\d+$", "", pin)
    if stem in operand:
        for stage in (f"REG_INPUT{operand[stem]}_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
            choice = param(cell, stage, "NONE")
            if choice != "NONE":
                return ("clocked", pin_clock(cell, choice))
        return ("unknown", "multiplier without registers")
    match = re.fullmatch(r"(CE|RST)([0-3])", pin)
    if match:
        if match.group(1) == "RST" and param(cell, "RESETMODE", "SYNC") == "ASYNC":
            return ("async", None)
        return ("clocked", pin_clock(cell, "CLK" + match.group(2)))
    return ("unknown", "pin not classified")


def ram_clock(cell, pin):
    """DP16KD: port A pins on CLKA, port B pins on CLKB. In the 36-bit mode
    port A writes all 36 bits, so DIB is on CLKA as well."""
    match = re.fullmatch(r"(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*", pin)
    if not match:
        return ("unknown", "pin not classified")
    side = match.group(2)
    if match.group(1) == "DI" and param(cell, "DATA_WIDTH_A") == "36":
        side = "A"
    if match.group(1) == "RST" and param(cell, "RESETMODE", "SYNC") == "ASYNC":
        return ("async", None)
    return ("clocked", pin_clock(cell, "CLK" + side))


def ramw_clock(cell):
    """TRELLIS_RAMW carries the write address and data of a LUT RAM, on the
    WCK of the DPRAM cells it feeds."""
    for port_name, port in cell.ports:
        if port.type == PortType.PORT_OUT and port.net is not None:
            for user in port.net.users:
                if "WCK" in user.cell.ports:
                    return pin_clock(user.cell, "WCK")
    return None


def pin_class(cell, pin):
    """('clocked', clock), ('async', None), ('clock' | 'pad', None) or
    ('unknown', why) for an input pin of a cell other than a plain LUT."""
    kind = cell.type
    if kind == "TRELLIS_FF":
        if pin == "LSR" and param(cell, "SRMODE") == "ASYNC":
            return ("async", None)
        return ("clocked", ff_clock(cell)) if pin in DATA_PORTS else ("clock", None)
    if pin in CLOCK_PINS.get(kind, ()):
        return ("clock", None)
    if pin in PAD_PINS.get(kind, ()):
        return ("pad", None)
    if pin in ASYNC_PINS.get(kind, ()):
        return ("async", None)
    if kind == "TRELLIS_COMB":
        return ("clocked", pin_clock(cell, "WCK"))
    if kind in ("IOLOGIC", "SIOLOGIC") and IOLOGIC_CLOCKED.match(pin):
        return ("clocked", pin_clock(cell, "CLK"))
    if kind == "DP16KD":
        return ram_clock(cell, pin)
    if kind == "MULT18X18D":
        return multiplier_clock(cell, pin)
    if kind == "TRELLIS_RAMW":
        return ("clocked", ramw_clock(cell))
    return ("unknown", "cell or pin not classified")


def output_clock(cell, pin):
    """Clock of a hard cell's registered output, or None where the output is
    not a register (PLL lock, clocks) or is not traced (multipliers)."""
    if cell.type == "DP16KD":
        match = re.fullmatch(r"DO([AB])\d+", pin)
        if not match:
            return None
        side = "B" if param(cell, "DATA_WIDTH_B") == "36" else match.group(1)
        return pin_clock(cell, "CLK" + side)
    if cell.type in ("IOLOGIC", "SIOLOGIC") and re.fullmatch(r"RXDATA\d+", pin):
        return pin_clock(cell, "CLK")
    return None


def is_lut_input(cell, pin):
    if cell.type != "TRELLIS_COMB":
        return False
    return not (param(cell, "MODE") == "DPRAM" and (DPRAM_WRITE.match(pin) or pin == "WCK"))


def q_name(cell):
    if "Q" in cell.ports and cell.ports["Q"].net is not None:
        return cell.ports["Q"].net.name
    return cell.name


def route_delay(net, user):
    # ECP5 delays are in picoseconds
    return ctx.getNetinfoRouteDelay(net, user) / 1000.0


def user_of(net, cell, pin):
    # nextpnr's containers cannot be walked by a generator expression
    for user in net.users:
        if user.cell.name == cell.name and user.port == pin:
            return user
    raise SystemExit(f"{cell.name}.{pin} is not a user of {net.name}")


def sinks(net, depth, delay, path):
    """Register and hard-cell pins reached from a net through at most depth LUT levels."""
    for user in net.users:
        cell = user.cell
        step = route_delay(net, user)
        if is_lut_input(cell, user.port):
            if depth > 0:
                for port_name, port in cell.ports:
                    if port.type == PortType.PORT_OUT and port.net is not None:
                        yield from sinks(port.net, depth - 1, delay + step, path + [cell.name])
        else:
            yield cell, user.port, delay + step, path


def drivers(net, depth, path):
    """Registers behind a net through at most depth LUT levels, with the
    routed delay to the net's end. Anything else ends the walk as it is."""
    cell = net.driver.cell
    if cell is None or net.name in CONSTANT_NETS:
        return
    if cell.type == "TRELLIS_FF" or cell.type != "TRELLIS_COMB" or depth == 0:
        yield cell, net, 0.0, path
        return
    found = False
    for port_name, port in cell.ports:
        if port.type != PortType.PORT_IN or port.net is None or port.net.name in CONSTANT_NETS:
            continue
        if not is_lut_input(cell, port_name):
            continue
        step = route_delay(port.net, user_of(port.net, cell, port_name))
        for source, source_net, delay, deeper in drivers(port.net, depth - 1, [cell.name] + path):
            found = True
            yield source, source_net, delay + step, deeper
    if not found:
        yield cell, net, 0.0, path


def record(source_clock, sink_clock, source, sink, delay, path, **extra):
    entry = {"from_clock": source_clock, "to_clock": sink_clock, "source": source, "sink": sink,
             "delay_ns": round(delay, 3), "logic": path}
    entry.update(extra)
    return entry


def sources():
    """Every register output: flip-flops, and the registered outputs of hard cells."""
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            q = cell.ports["Q"].net if "Q" in cell.ports else None
            clock = ff_clock(cell)
            if clock is not None and q is not None:
                yield clock, q, q.name
        elif cell.type in ("DP16KD", "IOLOGIC", "SIOLOGIC"):
            for pin, port in cell.ports:
                if port.type == PortType.PORT_OUT and port.net is not None:
                    clock = output_clock(cell, pin)
                    if clock is not None:
                        yield clock, port.net, f"{cell.name}.{pin}"


crossings = []

# Clocked pins: from every register to a register or hard-cell pin of another clock
for source_clock, q, source_name in sources():
    for sink, pin, delay, path in sinks(q, 2, 0.0, []):
        kind, detail = pin_class(sink, pin)
        if kind in ("clock", "pad", "async"):
            continue
        hard = sink.type != "TRELLIS_FF"
        sink_name = f"{sink.name}.{pin}" if hard else q_name(sink)
        if kind == "unknown":
            crossings.append(record(source_clock, None, source_name, sink_name, delay, path,
                                    cell=sink.type, unclassified=detail))
            continue
        if detail is None or detail == source_clock:
            continue
        extra = {"cell": sink.type} if hard else {}
        crossings.append(record(source_clock, detail, source_name, sink_name, delay, path, **extra))

# Pins that act without a clock edge: whatever drives each of them
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB":
        continue
    for pin, port in cell.ports:
        if port.type != PortType.PORT_IN or port.net is None or port.net.name in CONSTANT_NETS:
            continue
        if pin_class(cell, pin)[0] != "async":
            continue
        last = route_delay(port.net, user_of(port.net, cell, pin))
        for source, source_net, delay, path in drivers(port.net, 2, []):
            register = source.type == "TRELLIS_FF"
            crossings.append(record(ff_clock(source) if register else None, None,
                                    source_net.name if register else f"{source.name} ({source.type})",
                                    f"{cell.name}.{pin}", delay + last, path, cell=cell.type, asynchronous=True))

with open(os.environ.get("CROSSINGS_OUT", "crossings.json"), "w") as handle:
    json.dump(crossings, handle, indent=1)
