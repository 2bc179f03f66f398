#!/usr/bin/env python3
# Placement picture from nextpnr's placed SVG
"""Usage: placement_png.py PLACED.svg OUT.png [WIDTH]

Shades each small block of the die by the share of its sites that nextpnr's
--placed-svg render shows as used, scaled down to WIDTH pixels.
"""
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"')
VIEW = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 960
    text = open(source).read()
    view = VIEW.search(text)
    if not view:
        sys.exit(f"placement_png: no viewBox in {source}")
    scale = width / float(view.group(1))
    height = int(float(view.group(2)) * scale) + 1
    block = 6
    columns, lines = width // block + 1, height // block + 1
    sites = [[0] * columns for _ in range(lines)]
    cells = [[0] * columns for _ in range(lines)]

    # Count sites and used cells in each block of pixels
    for match in RECT.finditer(text):
        x, y, w, h = (float(match.group(i)) for i in range(1, 5))
        if w * h > 1e5:
            continue
        column = int((x + w / 2) * scale) // block
        line = int((y + h / 2) * scale) // block
        if match.group(6) in ("none", "#fff"):
            sites[line][column] += 1
        else:
            cells[line][column] += 1
    used = sum(map(sum, cells))
    tiles = sum(map(sum, sites))
    if used == 0:
        sys.exit(f"placement_png: no used cells in {source}")

    # Shade each block from white to dark red by its use
    rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    for line in range(lines):
        for column in range(columns):
            total = sites[line][column] + cells[line][column]
            if total == 0:
                continue
            share = cells[line][column] / total
            colour = bytes((int(255 - 115 * share), int(235 - 235 * share), int(235 - 235 * share)))
            for row in range(line * block, min((line + 1) * block - 1, height)):
                for pixel in range(column * block, min((column + 1) * block - 1, width)):
                    rows[row][3 * pixel:3 * pixel + 3] = colour
    write_png(target, width, height, rows)
    print(f"placement_png: {used} used cells over {tiles} sites, {width} x {height} pixels, {target}")


if __name__ == "__main__":
    main()
