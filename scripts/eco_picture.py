#!/usr/bin/env python3
"""Draws the wiring that a change in metal changed, as a PNG picture from the base's and the change's final DEFs.

usage: eco_picture.py BASE_DEF CHANGE_DEF TOUCHED_NETS OUT.png WIDTH_PX LEF...

The window is the touched nets' wiring in either DEF with 4 um around it. Cells are light grey outlines (sized from
the LEF files given), the spare cells that the change uses are orange, and the registers that its nets reach are
green. The touched nets' wiring of the base is drawn in light red, and their wiring after the change in blue, darker
on higher layers. Every other net is left out. The picture is generated; it is committed with this script.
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


def read_def(path, names):
    """Units, the placed components, and the named nets' pins and wire segments in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        components[name] = (master, float(x) / units, float(y) / units, orient)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in re.split(r"\n\s*(?=- )", section.group(1)):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        segments = []
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+([^\n]*)", entry):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            if len(points) >= 2:
                (x1, y1), (x2, y2) = points[0], points[1]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                segments.append((int(layer[1:]), float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units))
        nets[match.group(1)] = (pins, segments)
    return components, nets


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    base_path, change_path, touched_path, out_path, width_px = sys.argv[1:6]
    width_px = int(width_px)
    sizes = lef_sizes(sys.argv[6:])
    names = set(open(touched_path).read().split())
    names |= {name.replace("[", "\\[").replace("]", "\\]") for name in names}
    _, base_nets = read_def(base_path, names)
    components, change_nets = read_def(change_path, names)
    if not change_nets:
        sys.exit("change picture: no touched net found in " + change_path)

    # the window around every touched wire
    xs = [x for nets in (base_nets, change_nets) for _, segments in nets.values() for s in segments for x in (s[1], s[3])]
    ys = [y for nets in (base_nets, change_nets) for _, segments in nets.values() for s in segments for y in (s[2], s[4])]
    x0, x1, y0, y1 = min(xs) - 4, max(xs) + 4, min(ys) - 4, max(ys) + 4
    scale = width_px / (x1 - x0)
    width = width_px
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def plot(x, y, colour):
        px = int((x - x0) * scale)
        py = height - 1 - int((y - y0) * scale)
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def box(bx0, by0, bx1, by1, colour, solid):
        steps_x = max(1, int((bx1 - bx0) * scale * 2))
        steps_y = max(1, int((by1 - by0) * scale * 2))
        for i in range(steps_x + 1):
            x = bx0 + (bx1 - bx0) * i / steps_x
            if solid:
                for j in range(steps_y + 1):
                    plot(x, by0 + (by1 - by0) * j / steps_y, colour)
            else:
                plot(x, by0, colour)
                plot(x, by1, colour)
        if not solid:
            for j in range(steps_y + 1):
                y = by0 + (by1 - by0) * j / steps_y
                plot(bx0, y, colour)
                plot(bx1, y, colour)

    def line(segment, colour, thickness):
        _, ax, ay, bx, by = segment
        steps = max(1, int(max(abs(bx - ax), abs(by - ay)) * scale * 2))
        for i in range(steps + 1):
            x = ax + (bx - ax) * i / steps
            y = ay + (by - ay) * i / steps
            for dx in range(-thickness, thickness + 1):
                for dy in range(-thickness, thickness + 1):
                    plot(x + dx / scale, y + dy / scale, colour)

    # cells in the window, and those that the change uses or reaches
    used = {pin[0] for net, (pins, _) in change_nets.items() if not re.match(r"spare_c\d+_tie", net)
            for pin in pins if pin[0].startswith("spare_c")}
    registers = {pin[0] for pins, _ in change_nets.values() for pin in pins if "$" in pin[0]}
    marked = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or x > x1 or y > y1:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or y + h < y0 or master.startswith(("FILLER", "TAPCELL")):
            continue
        if name in used:
            marked.append((x, y, w, h, (240, 140, 20)))
        elif name in registers:
            marked.append((x, y, w, h, (40, 170, 60)))
        else:
            box(x, y, x + w, y + h, (215, 215, 215), False)

    for _, segments in base_nets.values():
        for segment in segments:
            line(segment, (250, 150, 150), 1)
    shades = {1: (120, 170, 250), 2: (90, 140, 240), 3: (60, 110, 220), 4: (30, 70, 190), 5: (10, 40, 150)}
    for _, segments in change_nets.values():
        for segment in sorted(segments):
            line(segment, shades.get(segment[0], (0, 20, 110)), 1)

    # marked cells on top, at least 5 pixels wide
    least = 5 / scale
    for x, y, w, h, colour in marked:
        cx, cy = x + w / 2, y + h / 2
        w, h = max(w, least), max(h, least)
        box(cx - w / 2, cy - h / 2, cx + w / 2, cy + h / 2, colour, True)

    write_png(out_path, width, height, pixels)
    print("wrote %s, %d x %d px, window %.1f..%.1f x %.1f..%.1f um, %d touched nets" %
          (out_path, width, height, x0, x1, y0, y1, len(change_nets)))


main()
