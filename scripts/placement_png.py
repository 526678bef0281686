#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr netlist as a small PNG, one
colour for each top-level unit, and print the legend."""

import json
import re
import struct
import sys
import zlib

SCALE = 4
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
BACKGROUND = (24, 24, 24)


def unit_of(name):
    """Top-level instance of a cell: u_buffer, g_engine[3], g_link[0] and so on."""
    head = re.split(r"\.", name, maxsplit=1)[0]
    if head.startswith("$") or "." not in name:
        return "top"
    return head


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement_png.py ROUTED_JSON OUT_PNG", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        top = next(iter(design["modules"].values()))

    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name)))
    if not placed:
        print(f"{sys.argv[1]}: no placed cells", file=sys.stderr)
        return 1

    units = sorted({unit for _, _, unit in placed})
    groups = sorted({re.sub(r"\[\d+\]$", "", unit) for unit in units})
    colour = {}
    for unit in units:
        colour[unit] = PALETTE[groups.index(re.sub(r"\[\d+\]$", "", unit)) % len(PALETTE)]
    width = (max(x for x, _, _ in placed) + 1) * SCALE
    height = (max(y for _, y, _ in placed) + 1) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, unit in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    write_png(sys.argv[2], width, height, pixels)

    count = {}
    for _, _, unit in placed:
        group = re.sub(r"\[\d+\]$", "", unit)
        count[group] = count.get(group, 0) + 1
    print(f"{sys.argv[2]}: {width} x {height} pixels, {len(placed)} cells")
    for group in groups:
        red, green, blue = PALETTE[groups.index(group) % len(PALETTE)]
        print(f"  #{red:02x}{green:02x}{blue:02x}  {group:16s} {count[group]:7d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
