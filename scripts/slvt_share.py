#!/usr/bin/env python3
"""SLVT share of a netlist or DEF against the specification's limit."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def say(message):
    print(f"slvt_share: {message}", flush=True)


def cell_types(path):
    """Yields the type of every instance in a DEF's COMPONENTS or a flat Verilog netlist."""
    if path.endswith(".def"):
        inside = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "COMPONENTS":
                    inside = True
                elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                    return
                elif inside and words[0] == "-":
                    yield words[2]
    else:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in VERILOG_INSTANCE.finditer(text):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                yield match.group(1)


def count(path):
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    others = {}
    for cell_type in cell_types(path):
        match = CELL_NAME.match(cell_type)
        if not match:
            others[cell_type] = others.get(cell_type, 0) + 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", metavar="FILE[:COPIES]",
                        help="netlist (.v) or DEF (.def); a partition placed N times is given as FILE:N")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent of cells")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the share is over the limit")
    args = parser.parse_args()

    totals = {flavour: 0 for flavour in FLAVOURS}
    failures = []
    for entry in args.inputs:
        path, copies = entry, 1
        match = re.match(r"^(.*):(\d+)$", entry)
        if match:
            path, copies = match.group(1), int(match.group(2))
        try:
            counts, physical, others = count(path)
        except OSError as error:
            failures.append(f"cannot read {path}: {error.strerror}")
            continue
        cells = sum(counts.values())
        if cells == 0:
            failures.append(f"{path} holds no standard cell")
            continue
        shares = ", ".join(f"{FLAVOURS[flavour]} {counts[flavour]} ({100.0 * counts[flavour] / cells:.1f}%)"
                           for flavour in FLAVOURS)
        say(f"{path}{f' x {copies}' if copies > 1 else ''}: {cells} cells, {shares}")
        if physical:
            say(f"  {physical} tap, filler and decap cells left out of the count")
        for cell_type, number in sorted(others.items()):
            say(f"  {number} x {cell_type} (macro or block, no threshold flavour) left out")
        for flavour in FLAVOURS:
            totals[flavour] += copies * counts[flavour]

    cells = sum(totals.values())
    if cells:
        share = 100.0 * totals["SL"] / cells
        say(f"SLVT share {share:.2f}% of {cells} cells, limit {args.limit:.0f}%")
        if share > args.limit:
            failures.append(f"SLVT share {share:.2f}% is over the limit of {args.limit:.0f}%")

    for failure in failures:
        say(f"error: {failure}")
    if args.expect_fail:
        if failures:
            say("PASS: the check failed as expected")
            return 0
        say("FAIL: the check passed where it should have failed")
        return 1
    say(f"FAIL: {len(failures)} failures" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
