#!/usr/bin/env python3
"""Static drop maps of VDD and VSS from a sign-off run's ir outputs, with the macros outlined.

Usage: drop_map.py SIGNOFF_RUN_DIR FINAL_DEF OUTPUT_PNG
Each pixel is one micron; its colour is the largest drop of the pins in it, from blue (none)
through green and yellow to red at the limit of 3% of 0.7 V (21 mV) and white above it.
"""

import csv
import pathlib
import re
import struct
import sys
import zlib

LIMIT_MV = 21.0
MACRO_SIZES = {}


def colour(drop_mv):
    if drop_mv is None:
        return (40, 40, 40)
    if drop_mv > LIMIT_MV:
        return (255, 255, 255)
    t = drop_mv / LIMIT_MV
    stops = [(0.0, (20, 40, 160)), (0.33, (0, 170, 90)), (0.66, (230, 210, 0)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(round(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def drops(path, supply):
    grid = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (int(float(row["X location"])), int(float(row["Y location"])))
            drop = abs(supply - float(row["Voltage"])) * 1000
            grid[key] = max(drop, grid.get(key, 0.0))
    if not grid:
        raise SystemExit(f"no pin read from {path}")
    return grid


def macros(def_path):
    text = pathlib.Path(def_path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    boxes = []
    lef_dir = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
    for name, master, x, y in re.findall(r"- (\S+) (fake\S+|frc_pll) \+ FIXED \( (\d+) (\d+) \)", text):
        if master not in MACRO_SIZES:
            lef = lef_dir / f"{master}.lef"
            if not lef.exists():
                lef = pathlib.Path("macros") / f"{master}.lef"
            w, h = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read_text()).groups()
            MACRO_SIZES[master] = (float(w), float(h))
        w, h = MACRO_SIZES[master]
        boxes.append((int(x) / scale, int(y) / scale, w, h))
    if not boxes:
        raise SystemExit("no macro read from the DEF")
    return max(die[0::2]), max(die[1::2]), boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    run, def_path, out = sys.argv[1:4]
    die_w, die_h, boxes = macros(def_path)
    w, h, gap = int(die_w) + 1, int(die_h) + 1, 6
    panels = [drops(pathlib.Path(run) / "ir" / "VDD.voltage.csv", 0.7), drops(pathlib.Path(run) / "ir" / "VSS.voltage.csv", 0.0)]
    width = 2 * w + gap
    pixels = [[(0, 0, 0)] * width for _ in range(h)]
    for index, grid in enumerate(panels):
        x0 = index * (w + gap)
        for y in range(h):
            for x in range(w):
                pixels[h - 1 - y][x0 + x] = colour(grid.get((x, y)))
        for bx, by, bw, bh in boxes:
            for x in range(int(bx), int(bx + bw) + 1):
                for y in (int(by), int(by + bh)):
                    if 0 <= y < h and 0 <= x < w:
                        pixels[h - 1 - y][x0 + x] = (255, 255, 255)
            for y in range(int(by), int(by + bh) + 1):
                for x in (int(bx), int(bx + bw)):
                    if 0 <= y < h and 0 <= x < w:
                        pixels[h - 1 - y][x0 + x] = (255, 255, 255)
    scale = 3
    big = [[p for p in row for _ in range(scale)] for row in pixels for _ in range(scale)]
    write_png(out, width * scale, h * scale, big)
    print(f"drop map: {out}, worst VDD {max(panels[0].values()):.1f} mV, worst VSS {max(panels[1].values()):.1f} mV")


main()
