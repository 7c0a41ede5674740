#!/usr/bin/env python3
# ============================================================================
# placement_png.py : placement picture from a routed nextpnr design
# ============================================================================
"""Draw every placed cell as a dot coloured by the top-level unit that owns
it, and write a small PNG with a legend strip. The placement is read from the
dump of flow/placement_dump.py (one "bel type name" line per cell).

usage: placement_png.py PLACEMENT.txt OUT.png
"""

import re
import struct
import sys
import zlib

COLUMNS = 128
ROWS = 97
SCALE = 4
LEGEND = 150

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
    (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]
GLYPHS = {
    # 3 x 5 font, rows top to bottom, bits left to right
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011",
    "d": "110101101101110", "e": "111100110100111", "f": "111100110100100",
    "g": "011100101101011", "h": "101101111101101", "i": "111010010010111",
    "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010",
    "p": "110101110100100", "q": "010101101110011", "r": "110101110101101",
    "s": "011100010001110", "t": "111010010010010", "u": "101101101101111",
    "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", "_": "000000000000111",
    "0": "111101101101111", "1": "010110010010111", "2": "110001010100111",
    "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100110101010", "7": "111001010010010", "8": "010101010101010",
    "9": "010101011001110", " ": "000000000000000",
}


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if parts[0] in ("u_chain_a", "u_chain_b") and len(parts) > 2:
        side = parts[0][-1]
        unit = parts[1] if parts[1] in ("compressor", "focuser", "link") else "chain"
        return f"{side} {unit}"
    for part in parts:
        if part.startswith("u_"):
            return part[2:]
    return "top"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(source, target):
    placed = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=2)
            match = re.match(r"X(\d+)/Y(\d+)/", fields[0]) if len(fields) == 3 else None
            if not match:
                print(f"placement_png: {source}:{number}: unparsed line")
                return 1
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(fields[2])))
    if not placed:
        print(f"placement_png: no placed cells in {source}")
        return 1

    units = sorted({unit for _, _, unit in placed})
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    width = COLUMNS * SCALE + LEGEND
    height = max(ROWS * SCALE, 12 * len(units) + 8)
    pixels = [[255, 255, 255] * width for _ in range(height)]

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            pixels[y][3 * x:3 * x + 3] = rgb

    for x, y, unit in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                put(x * SCALE + dx, y * SCALE + dy, colour[unit])

    for index, unit in enumerate(units):
        top_edge = 6 + 12 * index
        for dy in range(8):
            for dx in range(8):
                put(COLUMNS * SCALE + 6 + dx, top_edge + dy, colour[unit])
        for position, character in enumerate(unit[:22].lower()):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    put(COLUMNS * SCALE + 18 + 4 * position + bit % 3,
                        top_edge + 1 + bit // 3, (0, 0, 0))

    write_png(target, width, height, pixels)
    print(f"placement_png: {len(placed)} cells, {len(units)} units, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
