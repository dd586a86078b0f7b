#!/usr/bin/env python3
"""Draw a level's spare islands over its floorplan as a PNG picture.

usage: spares_map.py DEF OUT.png LEF...

The picture shows the die, the macros and hardened blocks (grey, sizes from
the LEF files given), every spare cell (red) and, around the centre of each
island, a circle of the 30 um reach that the layout check allows. It reads
only the DEF's die area and components; it draws, and checks nothing.
"""
import math
import re
import struct
import sys
import zlib

REACH_UM = 30.0
WIDTH_PX = 1000
BLACK = (0, 0, 0)
GREY = (200, 200, 200)
RED = (208, 0, 0)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    dbu = 1000.0
    die = None
    components = []
    in_components = False
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / dbu for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                text += line
                if line.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, float(x) / dbu, float(y) / dbu, orient))
                    text = ""
    if die is None:
        sys.exit(f"spares_map: no DIEAREA in {path}")
    return die, components


class Canvas:
    """An RGB raster written as PNG with the standard library alone."""

    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def dot(self, x, y, colour):
        x, y = int(round(x)), int(round(y))
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def box(self, left, top, right, bottom, colour):
        for y in range(int(top), int(bottom) + 1):
            for x in range(int(left), int(right) + 1):
                self.dot(x, y, colour)

    def circle(self, cx, cy, radius, colour):
        steps = max(64, int(8 * radius))
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            self.dot(cx + radius * math.cos(angle), cy + radius * math.sin(angle), colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, components = read_def(sys.argv[1])
    sizes = read_sizes(sys.argv[3:])
    x0, y0, x1, y1 = die
    scale = WIDTH_PX / (x1 - x0)
    height_px = int(round((y1 - y0) * scale))
    canvas = Canvas(WIDTH_PX, height_px)

    def px(x, y):
        return (x - x0) * scale, height_px - 1 - (y - y0) * scale

    canvas.box(0, 0, WIDTH_PX - 1, 0, BLACK)
    canvas.box(0, height_px - 1, WIDTH_PX - 1, height_px - 1, BLACK)
    canvas.box(0, 0, 0, height_px - 1, BLACK)
    canvas.box(WIDTH_PX - 1, 0, WIDTH_PX - 1, height_px - 1, BLACK)
    islands = {}
    for name, master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            left, top = px(x, y + h)
            right, bottom = px(x + w, y)
            canvas.box(left, top, right, bottom, GREY)
        elif name.startswith("spare_"):
            islands.setdefault(name.split("_")[1], []).append((x, y))
    if not islands:
        sys.exit(f"spares_map: no spare_* component in {sys.argv[1]}")
    for points in islands.values():
        for x, y in points:
            cx, cy = px(x, y)
            canvas.box(cx - 1, cy - 1, cx + 1, cy + 1, RED)
        mx = sum(p[0] for p in points) / len(points)
        my = sum(p[1] for p in points) / len(points)
        cx, cy = px(mx, my)
        canvas.circle(cx, cy, REACH_UM * scale, RED)
    canvas.write(sys.argv[2])
    print(f"spares_map: {sum(len(p) for p in islands.values())} spares in {len(islands)} islands, "
          f"{' '.join(sorted(islands))}")


if __name__ == "__main__":
    main()
