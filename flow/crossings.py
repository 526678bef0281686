# nextpnr post-route script: every register-to-register path between two
# clocks, with its routed delay, written as JSON to $CROSSINGS_OUT.

import json
import os

SEQUENTIAL = {"TRELLIS_FF"}

# Enable and local set/reset are sampled on the clock edge like the data pins
DATA_PORTS = {"DI", "M", "CE", "LSR"}


def clock_of(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    if port is None or port.net is None:
        return None
    return port.net.name


def q_name(cell):
    if "Q" in cell.ports and cell.ports["Q"].net is not None:
        return cell.ports["Q"].net.name
    return cell.name


def sinks(net, depth, delay, path):
    """Registers reached from a net through at most depth LUT levels."""
    for user in net.users:
        cell = user.cell
        # ECP5 delays are in picoseconds
        step = ctx.getNetinfoRouteDelay(net, user) / 1000.0
        if cell.type in SEQUENTIAL and user.port in DATA_PORTS:
            yield cell, delay + step, path
        elif cell.type == "TRELLIS_COMB" and depth > 0:
            for port_name, port in cell.ports:
                if port.type == PortType.PORT_OUT and port.net is not None:
                    yield from sinks(port.net, depth - 1, delay + step, path + [cell.name])


crossings = []
for name, cell in ctx.cells:
    if cell.type not in SEQUENTIAL:
        continue
    source_clock = clock_of(cell)
    q = cell.ports["Q"].net if "Q" in cell.ports else None
    if source_clock is None or q is None:
        continue
    for sink, delay, path in sinks(q, 2, 0.0, []):
        sink_clock = clock_of(sink)
        if sink_clock is None or sink_clock == source_clock:
            continue
        crossings.append({
            "from_clock": source_clock,
            "to_clock": sink_clock,
            "source": q.name,
            "sink": q_name(sink),
            "delay_ns": round(delay, 3),
            "logic": path,
        })

with open(os.environ.get("CROSSINGS_OUT", "crossings.json"), "w") as handle:
    json.dump(crossings, handle, indent=1)
