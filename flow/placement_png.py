#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

COLUMNS, ROWS = 126, 95       # LFE5U-85F tile grid
SCALE = 6
BACKGROUND = (235, 235, 235)

# UNIT COLOURS
# Banks 0 to 7 in shades from red to blue, then the rest of the design.
BANK_COLOURS = [(200, 30, 30), (230, 110, 20), (220, 180, 0), (120, 170, 30),
                (20, 150, 110), (20, 150, 200), (40, 80, 200), (120, 60, 190)]
UNITS = [
    (r"^engine\.bank\[(\d)\]", None),
    (r"^engine\.", (90, 90, 90)),
    (r"^packet\[", (240, 120, 200)),
    (r"^sequencer\[", (140, 200, 140)),
    (r"^trace\.", (150, 100, 50)),
    (r"^bridge\.", (0, 200, 220)),
    (r"", (0, 0, 0)),
]


def colour_of(name):
    for pattern, colour in UNITS:
        match = re.match(pattern, name)
        if match:
            return BANK_COLOURS[int(match.group(1))] if colour is None else colour
    return UNITS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    routed_path, png_path = sys.argv[1], sys.argv[2]
    cells = json.load(open(routed_path))["modules"]["top"]["cells"]

    tiles = defaultdict(Counter)
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][colour_of(name.lstrip("\\"))] += 1

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), use in tiles.items():
        colour = use.most_common(1)[0][0]
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                if row < height and column < width:
                    pixels[row][column] = colour
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main()
