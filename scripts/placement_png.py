#!/usr/bin/env python3
"""Placement picture from a placed or routed nextpnr netlist, with router2 congestion if given"""
import csv
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "TRELLIS_SLICE": (90, 90, 90), "TRELLIS_COMB": (90, 90, 90), "TRELLIS_FF": (90, 90, 90),
    "DP16KD": (220, 40, 40), "TRELLIS_IO": (40, 90, 220), "MULT18X18D": (40, 170, 60),
    "EHXPLLL": (230, 160, 0), "DCCA": (230, 160, 0), "IDDRX2F": (150, 60, 200),
    "ODDRX1F": (150, 60, 200), "CLKDIVF": (230, 160, 0), "ECLKSYNCB": (230, 160, 0),
}


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    congestion_csv = sys.argv[3] if len(sys.argv) > 3 else None
    modules = json.load(open(netlist))["modules"]
    top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    places = []
    logic = {}
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            x, y = int(match[1]), int(match[2])
            places.append((x, y, cell["type"]))
            if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                logic[(x, y)] = logic.get((x, y), 0) + 1
    if not places:
        sys.exit("placement_png: no placed cell in the netlist")
    width = (max(p[0] for p in places) + 2) * SCALE
    height = (max(p[1] for p in places) + 2) * SCALE
    pixels = bytearray([255] * width * height * 3)

    # shade logic tiles by their fill, darker when fuller, and mark congestion in red
    overuse = {}
    if congestion_csv:
        for x, row in enumerate(csv.reader(open(congestion_csv))):
            for y, value in enumerate(row):
                if value.strip() and int(value) > 0:
                    overuse[(x, y)] = int(value)
    for x, y, kind in sorted(places, key=lambda p: p[2] == "DP16KD"):
        colour = COLOURS.get(kind, (120, 120, 120))
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            level = 220 - 20 * min(logic.get((x, y), 0), 8)
            colour = (level, level, level)
            if (x, y) in overuse:
                colour = (255, max(0, 160 - 16 * overuse[(x, y)]), max(0, 160 - 16 * overuse[(x, y)]))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    png(out, width, height, pixels)
    print(f"placement_png: {len(places)} cells drawn into {out}, {len(overuse)} congested tiles")

main()
