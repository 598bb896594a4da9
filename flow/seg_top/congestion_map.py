#!/usr/bin/env python3
"""Congestion map of the top's global route, drawn over its outline and macros."""

import argparse
import re
import struct
import sys
import zlib

# Colour by used share of the routing capacity, M2 to M7 together
SCALE = [
    (0.50, (40, 60, 150)),
    (0.70, (40, 150, 90)),
    (0.85, (230, 210, 60)),
    (1.00, (240, 130, 40)),
    (9.99, (220, 30, 30)),
]
OUTSIDE = (0, 0, 0)
OUTLINE = (255, 255, 255)
MACRO = (110, 110, 110)


def read_usage(path):
    with open(path) as text:
        _, x0, y0, step, columns, rows = text.readline().split()
        capacity = [[0] * int(rows) for _ in range(int(columns))]
        usage = [[0] * int(rows) for _ in range(int(columns))]
        for line in text:
            words = line.split()
            column = int(words[1])
            values = [int(v) for v in words[2:]]
            for row in range(int(rows)):
                capacity[column][row] += values[2 * row]
                usage[column][row] += values[2 * row + 1]
    return int(x0), int(y0), int(step), capacity, usage


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    outline = list(zip(numbers[0::2], numbers[1::2]))
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                           text, re.M):
        if master in sizes:
            width, height = (int(v * units) for v in sizes[master])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((int(x), int(y), int(x) + width, int(y) + height))
    return units, outline, macros


def inside(outline, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def colour(share):
    for limit, rgb in SCALE:
        if share <= limit:
            return rgb
    return SCALE[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(path, area, pixel, x0, y0, step, capacity, usage, outline, macros):
    """Draws the window area = (x_min, y_min, x_max, y_max) in database units, pixel units a pixel."""
    width = int((area[2] - area[0]) / pixel)
    height = int((area[3] - area[1]) / pixel)
    pixels = []
    for j in range(height):
        y = area[3] - (j + 0.5) * pixel
        row = []
        for i in range(width):
            x = area[0] + (i + 0.5) * pixel
            if not inside(outline, x, y):
                row.append(OUTSIDE)
                continue
            # The blocks own the layers under the top's, which the router counts as used.
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in macros):
                row.append(MACRO)
                continue
            column = min(int((x - x0) // step), len(capacity) - 1)
            line = min(int((y - y0) // step), len(capacity[0]) - 1)
            total = capacity[column][line]
            row.append(colour(usage[column][line] / total) if total else SCALE[-1][1])
        pixels.append(row)

    def plot(x, y, rgb):
        i = int((x - area[0]) / pixel)
        j = height - 1 - int((y - area[1]) / pixel)
        if 0 <= i < width and 0 <= j < height:
            pixels[j][i] = rgb

    def segment(a, b, rgb):
        count = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) / pixel) + 1
        for k in range(count + 1):
            plot(a[0] + (b[0] - a[0]) * k / count, a[1] + (b[1] - a[1]) * k / count, rgb)

    for a, b in zip(outline, outline[1:] + outline[:1]):
        segment(a, b, OUTLINE)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--usage", required=True, help="capacity and usage written after the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (repeat)")
    parser.add_argument("--out", required=True, help="PNG of the whole die; the corner cut goes beside it")
    args = parser.parse_args()

    x0, y0, step, capacity, usage = read_usage(args.usage)
    units, outline, macros = read_layout(args.def_file, args.lef)
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    whole = (xs[0], ys[0], xs[-1], ys[-1])
    draw(args.out, whole, units * 1.0, x0, y0, step, capacity, usage, outline, macros)
    corner = (xs[0], ys[1] - 140 * units, xs[1] + 60 * units, ys[1] + 80 * units)
    corner_path = re.sub(r"\.png$", "", args.out) + "_corner.png"
    draw(corner_path, corner, units * 0.4, x0, y0, step, capacity, usage, outline, macros)
    def open_area(c, r):
        x = x0 + (c + 0.5) * step
        y = y0 + (r + 0.5) * step
        return inside(outline, x, y) and not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in macros)

    worst = max((usage[c][r] / capacity[c][r], c, r) for c in range(len(capacity))
                for r in range(len(capacity[0])) if capacity[c][r] and open_area(c, r))
    print("congestion_map: %s and %s; fullest block %.0f %% at (%.1f, %.1f) um" %
          (args.out, corner_path, 100 * worst[0], (x0 + worst[1] * step) / units, (y0 + worst[2] * step) / units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
