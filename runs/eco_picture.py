#!/usr/bin/env python3
"""Picture of the peak floor ECO: the cells that the ECO added, over the 1.0 layout.

Usage: eco_picture.py START.def ECO.def OUT.png
Every component of the ECO's DEF that the start DEF lacks is drawn in red, enlarged so that it
shows; start cells are grey dots, macros grey outlines. Fill and decap cells are left out.
"""

import os
import re
import struct
import sys
import zlib

WIDTH = 800
MARGIN = 10
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fakeram|fakeregfile|frc_pll)")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


def macro_size(master):
    """Width and height in microns from the macro's LEF."""
    path = os.path.join(PROJECT, "macros", master + ".lef")
    if not os.path.exists(path):
        path = os.path.join(PLATFORM_LEF, master + ".lef")
    with open(path) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(size.group(1)), float(size.group(2))


def read_def(path):
    """Die polygon, units and placed components (name, master, x, y) of a DEF."""
    units = 1000
    die = []
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place is None:
                    place = re.search(r"\( (-?\d+) (-?\d+) \)", next(handle))
                orient = re.search(r"\) (N|S|E|W|FN|FS|FE|FW) ;", line)
                components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)),
                                        orient.group(1) if orient else "N")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, die, components


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    start_def, eco_def, out = sys.argv[1:4]
    units, die, start = read_def(start_def)
    _, _, eco = read_def(eco_def)
    added = {name: value for name, value in eco.items() if name not in start and not FILL.match(value[0])}
    moved = [name for name, value in start.items() if not FILL.match(value[0])
             and (name not in eco or eco[name] != value)]

    x_max = max(x for x, _ in die)
    y_max = max(y for _, y in die)
    scale = (WIDTH - 2 * MARGIN) / x_max
    height = int(y_max * scale) + 2 * MARGIN
    pixels = [[255] * (3 * WIDTH) for _ in range(height)]

    def put(x, y, colour, size=0):
        column = MARGIN + int(x * scale)
        row = height - 1 - (MARGIN + int(y * scale))
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= row + dy < height and 0 <= column + dx < WIDTH:
                    pixels[row + dy][3 * (column + dx):3 * (column + dx) + 3] = colour

    def line(x0, y0, x1, y1, colour):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            put(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, colour)

    for name, (master, x, y, orient) in start.items():
        if not FILL.match(master) and not MACRO.match(master):
            put(x, y, (200, 200, 200))
    for name, (master, x, y, orient) in start.items():
        if MACRO.match(master):
            width, height_um = macro_size(master)
            if orient in ("E", "W", "FE", "FW"):
                width, height_um = height_um, width
            x1 = x + width * units
            y1 = y + height_um * units
            for corners in ((x, y, x1, y), (x1, y, x1, y1), (x1, y1, x, y1), (x, y1, x, y)):
                line(*corners, (90, 90, 90))
    for index in range(len(die)):
        (x0, y0), (x1, y1) = die[index], die[(index + 1) % len(die)]
        line(x0, y0, x1, y1, (0, 0, 0))
    for name, (master, x, y, orient) in added.items():
        put(x, y, (220, 20, 20), 2)

    png(out, pixels, WIDTH, height)
    print(f"{len(added)} cells added, {len(moved)} start cells moved or removed; {out}")


if __name__ == "__main__":
    main()
