#!/usr/bin/env python3
"""Draws a routed level's spare clusters as a PNG picture from its final DEF.

usage: spare_picture.py DEF OUT.png WIDTH_PX LEF...

Hardened blocks and macros (sized from the LEF files given) are grey, the design's own cells light grey dots, and each
spare cell a square in the colour of its cluster's kind: blue on the tiles of the standard-cell area, red beside the
logic most likely to change, green where a register was otherwise out of reach. Fill and tap cells are left out. The
picture is generated; it is committed with this script.
"""
import re
import struct
import sys
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("spare picture: no COMPONENTS in " + def_path)

    scale = width_px / (die[2] - die[0])
    width = width_px
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, int((x1 - die[0]) * scale) + 1)
        top = max(0, height - int((y1 - die[1]) * scale) - 1)
        bottom = min(height, height - int((y0 - die[1]) * scale))
        for y in range(top, bottom):
            row = y * width * 3
            for x in range(left, right):
                pixels[row + 3 * x:row + 3 * x + 3] = colour

    def dot(x, y, size, colour):
        cx = int((x - die[0]) * scale)
        cy = height - 1 - int((y - die[1]) * scale)
        for py in range(max(0, cy - size), min(height, cy + size + 1)):
            for px in range(max(0, cx - size), min(width, cx + size + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour

    blocks = []
    cells = []
    spares = {}
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, master, x, y in re.findall(pattern, section.group(1)):
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            blocks.append((x, y) + sizes[master])
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        else:
            match = re.match(r"spare_c(\d+)_([a-z0-9]+)_", name)
            if match:
                spares.setdefault((int(match.group(1)), match.group(2)), []).append((x, y))
            else:
                cells.append((x, y))
    if not spares:
        sys.exit("spare picture: no spare cell in " + def_path)

    fill(die[0], die[1], die[2], die[3], (250, 250, 250))
    for x, y, w, h in blocks:
        fill(x, y, x + w, y + h, (200, 205, 212))
    for x, y in cells:
        dot(x, y, 0, (190, 190, 190))
    colours = {"grid": (31, 119, 180), "reach": (44, 160, 44)}
    size = max(1, int(round(width_px / 450)))
    for (number, label), members in sorted(spares.items()):
        for x, y in members:
            dot(x, y, size, colours.get(label, (214, 39, 40)))
    write_png(out_path, width, height, pixels)
    count = sum(len(members) for members in spares.values())
    print(f"{count} spare cells in {len(spares)} clusters drawn to {out_path} ({width} x {height} px)")


if __name__ == "__main__":
    main()
