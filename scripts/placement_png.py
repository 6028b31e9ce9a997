#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON netlist as a small PNG.

Each logic tile is one pixel block, coloured by the unit that owns most of its
cells (from the cell's hierarchical name). Block RAM, multiplier and I/O sites
are drawn with the colour of their unit as well.
"""
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("finder", re.compile(r"g_engine"), (230, 80, 60)),
    ("lane", re.compile(r"g_lane"), (60, 120, 230)),
    ("frame", re.compile(r"processing\.(frames|frame_copy|sequencer)"), (240, 190, 40)),
    ("decision", re.compile(r"processing\.decisions|launch_buffer|timing"), (150, 70, 200)),
    ("link", re.compile(r"g_link|links\."), (40, 170, 90)),
    ("readout", re.compile(r"^readout"), (60, 200, 210)),
    ("ethernet", re.compile(r"^mac\.|^registers\."), (240, 130, 200)),
    ("other", re.compile(r""), (150, 150, 150)),
]
BACKGROUND = (20, 20, 24)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.search(name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no module in the netlist")
    top = next(iter(modules.values()))

    tiles = {}
    placed = 0
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"placement_png: unparsed bel {bel!r}")
        x, y = int(match.group(1)), int(match.group(2))
        counts = tiles.setdefault((x, y), [0] * len(UNITS))
        counts[unit_of(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell found (is this a routed netlist?)")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    scale = args.scale
    pixels = [[0] * (3 * width * scale) for _ in range(height * scale)]
    for y in range(height * scale):
        for x in range(width * scale):
            pixels[y][3 * x:3 * x + 3] = BACKGROUND
    for (x, y), counts in tiles.items():
        colour = UNITS[max(range(len(UNITS)), key=lambda index: counts[index])][2]
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                column = 3 * (x * scale + dx)
                row[column:column + 3] = colour
    write_png(args.png, width * scale, height * scale, pixels)

    totals = [0] * len(UNITS)
    for counts in tiles.values():
        for index, count in enumerate(counts):
            totals[index] += count
    legend = ", ".join(f"{UNITS[index][0]} {totals[index]}" for index in range(len(UNITS)))
    print(f"placement_png: {placed} cells on {len(tiles)} tiles ({legend})")


if __name__ == "__main__":
    main()
