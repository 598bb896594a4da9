#!/usr/bin/env python3
"""Spare cluster picture."""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def say(message):
    print(f"spare_picture: {message}", flush=True)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = (float(fields[1]), float(fields[3]))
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
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the macros")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, cells, spares, macros = 1000, None, [], [], []
    in_components = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(v) for v in re.findall(r"-?\d+", line)]
            die = (min(points[0::2]) / units, min(points[1::2]) / units,
                   max(points[0::2]) / units, max(points[1::2]) / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master in sizes and sizes[master][0] * sizes[master][1] > 100:
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif name.startswith("spare_"):
                spares.append((x, y))
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                cells.append((x, y))
    if die is None or not cells:
        sys.exit(f"spare_picture: {args.def_file} has no die area or no placed cell")

    # Shade cell density, outline the macros and mark each spare
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int((die[3] - die[1]) * scale) + 1
    density = [0] * (width * height)
    for x, y in cells:
        column, row = int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row * width + column] += 1
    peak = max(density) or 1
    pixels = bytearray(width * height * 3)
    for index, count in enumerate(density):
        shade = 255 - int(150 * min(1.0, count / peak * 2))
        pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))
    for left, bottom, right, top in macros:
        for column in range(int((left - die[0]) * scale), int((right - die[0]) * scale) + 1):
            for row in range(height - 1 - int((top - die[1]) * scale), height - int((bottom - die[1]) * scale)):
                if 0 <= column < width and 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((70, 90, 140))
    for x, y in spares:
        centre_column, centre_row = int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)
        for column in range(centre_column - 2, centre_column + 3):
            for row in range(centre_row - 2, centre_row + 3):
                if 0 <= column < width and 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes((220, 20, 20))
    write_png(args.png, width, height, pixels)
    say(f"{len(spares)} spares, {len(cells)} cells and {len(macros)} macros drawn into {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
