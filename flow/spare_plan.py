#!/usr/bin/env python3
"""Spare cluster sites."""

import argparse
import fnmatch
import math
import sys


def say(message):
    print(f"spare_plan: {message}", flush=True)


def read_placement(path):
    registers, macros, ports, pin_cells, rows = [], [], [], {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "REG":
                registers.append((fields[1], float(fields[2]), float(fields[3]), fields[4] == "1"))
            elif kind == "MACRO":
                macros.append((fields[1], *map(float, fields[2:6])))
            elif kind == "PORT":
                ports.append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == "ROW":
                rows.append(tuple(map(float, fields[1:5])))
            elif kind == "PINCELL":
                pin_cells.setdefault(fields[1], []).append((float(fields[2]), float(fields[3])))
            else:
                sys.exit(f"spare_plan: {path}:{number}: unknown line '{line.strip()}'")
    if not registers or not rows:
        sys.exit(f"spare_plan: {path} lists no register or no row")

    # Move registers that global placement left off the rows onto the nearest row, as legalization will
    bands = {}
    for left, bottom, right, top in rows:
        bands.setdefault(round(bottom / (top - bottom)), []).append((left, right))
    height = rows[0][3] - rows[0][1]
    placed = []
    moved = 0
    for r in registers:
        if any(left <= r[1] <= right for left, right in bands.get(int(r[2] // height), [])):
            placed.append(r)
            continue
        left, bottom, right, top = min(rows, key=lambda row: max(row[0] - r[1], 0, r[1] - row[2]) +
                                       max(row[1] - r[2], 0, r[2] - row[3]))
        placed.append((r[0], min(max(r[1], left), right), (bottom + top) / 2, r[3]))
        moved += 1
    return placed, moved, macros, ports, pin_cells


# An L-shaped route in either order must miss every macro
def crosses(x0, y0, x1, y1, box):
    _, left, bottom, right, top = box
    if x0 == x1:
        return left < x0 < right and min(y0, y1) < top and max(y0, y1) > bottom
    return bottom < y0 < top and min(x0, x1) < right and max(x0, x1) > left


def inside(point, box):
    return box[1] < point[0] < box[3] and box[2] < point[1] < box[4]


# Cells over a macro before legalization are let through it
def reaches(a, b, macros, bound):
    if abs(a[0] - b[0]) + abs(a[1] - b[1]) > bound:
        return False
    boxes = [m for m in macros if not inside(a, m) and not inside(b, m)
             and m[1] < max(a[0], b[0]) and m[3] > min(a[0], b[0])
             and m[2] < max(a[1], b[1]) and m[4] > min(a[1], b[1])]
    for corner in ((b[0], a[1]), (a[0], b[1])):
        if not any(crosses(a[0], a[1], corner[0], corner[1], box) or
                   crosses(corner[0], corner[1], b[0], b[1], box) for box in boxes):
            return True
    return False


def nearest(point, candidates):
    return min(candidates, key=lambda c: abs(c[1] - point[0]) + abs(c[2] - point[1]))


def kmeans(points, count):
    points = sorted(points)
    centres = [points[int((i + 0.5) * len(points) / count)] for i in range(count)]
    for _ in range(20):
        groups = [[] for _ in centres]
        for p in points:
            index = min(range(len(centres)), key=lambda i: abs(p[0] - centres[i][0]) + abs(p[1] - centres[i][1]))
            groups[index].append(p)
        centres = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else c
                   for g, c in zip(groups, centres)]
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("sites")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--grid", help="COLUMNSxROWS of a regular grid over --core")
    parser.add_argument("--core", help="x0,y0,x1,y1 in um")
    parser.add_argument("--unit", action="append", default=[],
                        help="NAME=COUNT=PATTERN[,PATTERN]: COUNT clusters over the unit's registers")
    parser.add_argument("--pin-unit", action="append", default=[],
                        help="NAME=PATTERN: one cluster at the cells on each matching macro's pins")
    parser.add_argument("--port-group", action="append", default=[],
                        help="NAME=PATTERN: one cluster at the mean of the matching ports")
    parser.add_argument("--tile", action="append", default=[],
                        help="NAME=MACRO,MACRO: one cluster midway between the two macros")
    args = parser.parse_args()

    registers, off_rows, macros, ports, pin_cells = read_placement(args.placement)
    core_registers = [r for r in registers if r[3]]
    if not core_registers:
        sys.exit("spare_plan: no register on the core clock")
    say(f"{len(registers)} registers, {len(core_registers)} of them on the core clock, "
        f"{off_rows} of them moved onto the nearest row, {len(macros)} macros")
    sites = []

    # Snap each site onto the nearest core-clock register, so that the spare flops sit beside a leaf of the core tree
    def add(name, x, y, pool=None):
        register = nearest((x, y), pool or core_registers)
        sites.append((name, register[1], register[2]))
        say(f"site {name} at ({register[1]:.1f}, {register[2]:.1f}) by {register[0]}, "
            f"{abs(register[1] - x) + abs(register[2] - y):.1f} um from its aim")

    if args.grid:
        columns, rows = map(int, args.grid.split("x"))
        x0, y0, x1, y1 = map(float, args.core.split(","))
        for row in range(rows):
            for column in range(columns):
                x = x0 + (column + 0.5) * (x1 - x0) / columns
                y = y0 + (row + 0.5) * (y1 - y0) / rows
                add(f"c{row * columns + column:02d}", x, y)

    for entry in args.tile:
        name, pair = entry.split("=")
        boxes = [m for m in macros if m[0] in pair.split(",")]
        if len(boxes) != 2:
            sys.exit(f"spare_plan: tile {name} matches {len(boxes)} macros")
        x = (boxes[0][1] + boxes[0][3] + boxes[1][1] + boxes[1][3]) / 4
        y = (boxes[0][2] + boxes[0][4] + boxes[1][2] + boxes[1][4]) / 4
        inside = [r for r in core_registers if min(b[3] for b in boxes) <= r[1] <= max(b[1] for b in boxes)
                  and min(b[2] for b in boxes) <= r[2] <= max(b[4] for b in boxes)]
        add(name, x, y, inside)

    for entry in args.unit:
        name, count, patterns = entry.split("=", 2)
        members = [r for r in core_registers
                   if any(fnmatch.fnmatchcase(r[0], p) for p in patterns.split(","))]
        if len(members) < int(count):
            sys.exit(f"spare_plan: unit {name} has {len(members)} core registers")
        for index, (x, y) in enumerate(kmeans([(r[1], r[2]) for r in members], int(count))):
            add(f"{name}{index}", x, y, members)

    for entry in args.pin_unit:
        name, pattern = entry.split("=")
        matched = sorted(m for m in pin_cells if fnmatch.fnmatchcase(m, pattern))
        if not matched:
            sys.exit(f"spare_plan: pin unit {name} matches no macro")
        for index, macro in enumerate(matched):
            cells = pin_cells[macro]
            add(f"{name}{index}", sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells))

    for entry in args.port_group:
        name, pattern = entry.split("=")
        matched = [p for p in ports if fnmatch.fnmatchcase(p[0], pattern)]
        if not matched:
            sys.exit(f"spare_plan: port group {name} matches no port")
        add(name, sum(p[1] for p in matched) / len(matched), sum(p[2] for p in matched) / len(matched))

    # Cover what is left, taking each time the register site that reaches the most uncovered registers
    uncovered = [r for r in registers
                 if not any(reaches((r[1], r[2]), (s[1], s[2]), macros, args.bound) for s in sites)]
    say(f"{len(uncovered)} registers beyond {args.bound} um of the placed sites")
    # A line clock's flops at the edge may need a site of their own domain
    candidates = {}
    for r in core_registers + [r for r in registers if not r[3]]:
        candidates.setdefault((int(r[1] // 5), int(r[2] // 5)), r)
    reach = {}
    for key, candidate in candidates.items():
        reach[key] = set(index for index, r in enumerate(uncovered)
                         if reaches((r[1], r[2]), (candidate[1], candidate[2]), macros, args.bound))
    left = set(range(len(uncovered)))
    cover = 0
    while left:
        key = max(reach, key=lambda k: (len(reach[k] & left), k))
        gained = reach[key] & left
        if not gained:
            stranded = uncovered[min(left)]
            sys.exit(f"spare_plan: no site reaches {stranded[0]} at ({stranded[1]:.1f}, {stranded[2]:.1f})")
        best = candidates[key]
        sites.append((f"cover{cover:02d}", best[1], best[2]))
        say(f"site cover{cover:02d} at ({best[1]:.1f}, {best[2]:.1f}) by {best[0]} reaches {len(gained)} registers")
        cover += 1
        left -= gained

    with open(args.sites, "w") as handle:
        for name, x, y in sites:
            handle.write(f"{name} {x:.3f} {y:.3f}\n")
    say(f"{len(sites)} sites written to {args.sites}")


if __name__ == "__main__":
    main()
