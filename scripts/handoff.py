#!/usr/bin/env python3
"""Hand-off views of both levels."""

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ("seg_port", "seg_top")
CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))


def say(message):
    print(f"handoff: {message}", flush=True)


def level_folders(pairs, default):
    folders = {level: default(level) for level in LEVELS}
    for pair in pairs or []:
        level, _, folder = pair.partition("=")
        if level not in folders or not folder:
            sys.exit(f"handoff: expected LEVEL=FOLDER with a level of {', '.join(LEVELS)}, got {pair}")
        folders[level] = os.path.abspath(folder)
    return folders


def parasitics(level, views, extraction):
    """Picks each corner's SPEF: sign-off's own extraction where it is newer than the netlist."""
    netlist = os.path.join(views, f"{level}.v")
    chosen = []
    for _, corner in CORNERS:
        name = f"{level}_{corner}.spef"
        signed = os.path.join(extraction, f"{corner}.spef")
        flow = os.path.join(views, f"{level}.spef")
        if not os.path.isfile(signed) or os.path.getsize(signed) == 0:
            chosen.append((name, flow, "flow extraction, no sign-off extraction"))
        elif not os.path.isfile(netlist):
            chosen.append((name, flow, "flow extraction, no netlist to date sign-off's against"))
        elif os.path.getmtime(signed) <= os.path.getmtime(netlist):
            chosen.append((name, flow, "flow extraction, sign-off's is older than the netlist"))
        else:
            chosen.append((name, signed, "sign-off extraction"))
    return chosen


def block_instances(netlist, blocks):
    """Counts the instances of each hardened block in a flat netlist."""
    counts = {block: 0 for block in blocks}
    pattern = re.compile(r"^\s*(%s)\s+\S+\s*\(" % "|".join(re.escape(block) for block in blocks))
    with open(netlist, errors="replace") as source:
        for line in source:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def gds_instances(path, top, blocks):
    """Counts the instances of each block's cell in the top cell of a GDS."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        return None
    counts = {block: 0 for block in blocks}
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff"), help="folder to fill")
    parser.add_argument("--views", action="append", metavar="LEVEL=FOLDER",
                        help="views folder of a level (default build/LEVEL/abstract)")
    parser.add_argument("--parasitics", action="append", metavar="LEVEL=FOLDER",
                        help="sign-off's extraction of a level (default build/signoff/LEVEL/parasitics)")
    arguments = parser.parse_args()
    views = level_folders(arguments.views, lambda level: os.path.join(ROOT, "build", level, "abstract"))
    extraction = level_folders(arguments.parasitics,
                               lambda level: os.path.join(ROOT, "build", "signoff", level, "parasitics"))

    failures = []
    listing = []
    for level in LEVELS:
        source = views[level]
        say(f"{level} from {source}")
        files = [
            (f"{level}.gds", os.path.join(source, f"{level}.gds"), "layout"),
            (f"{level}.lef", os.path.join(source, f"{level}.lef"), "abstract"),
        ]
        files += [(f"{level}_{corner}.lib", os.path.join(source, f"{level}_{corner}.lib"), f"Liberty, {code}")
                  for corner, code in CORNERS]
        files.append((f"{level}.v", os.path.join(source, f"{level}.v"), "final netlist"))
        files += parasitics(level, source, extraction[level])
        files += [(f"{level}{mode}.sdc", os.path.join(ROOT, "constraints", f"{level}{mode}.sdc"), note)
                  for mode, note in (("", "functional mode"), ("_shift", "scan shift mode"))]

        # Copy into a fresh folder so that no file of an earlier run stays
        target = os.path.join(arguments.out, level)
        shutil.rmtree(target, ignore_errors=True)
        os.makedirs(target)
        for name, path, note in files:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"{level}: {path} is missing or empty")
                say(f"  FAIL {name}: {path} is missing or empty")
                continue
            copy = os.path.join(target, name)
            shutil.copy2(path, copy)
            size = os.path.getsize(copy)
            line = f"{level}/{name:<22} {size:>13,} bytes  {note} ({os.path.relpath(path, ROOT)})"
            listing.append(line)
            say(f"  {line}")

        # Check that the GDS holds the hardened blocks that the netlist places
        blocks = [block for block in LEVELS if block != level]
        netlist = os.path.join(target, f"{level}.v")
        layout = os.path.join(target, f"{level}.gds")
        if not (os.path.isfile(netlist) and os.path.isfile(layout)):
            continue
        placed = {block: count for block, count in block_instances(netlist, blocks).items() if count}
        if not placed:
            continue
        try:
            found = gds_instances(layout, level, placed)
        except ImportError:
            failures.append(f"{level}: no GDS reader (the klayout module) to count its blocks")
            continue
        if found is None:
            failures.append(f"{level}: its GDS has no cell {level}")
            continue
        for block, count in placed.items():
            say(f"  {level}.gds holds {found[block]} instances of {block}, the netlist {count}")
            if found[block] != count:
                failures.append(f"{level}: its GDS holds {found[block]} of the netlist's {count} {block} instances")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "files.txt"), "w") as record:
        record.write("\n".join(listing) + "\n")
    say(f"listing in {os.path.join(arguments.out, 'files.txt')}")
    for failure in failures:
        say(f"error: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} problems, {len(listing)} files written")
        return 1
    say(f"PASS, {len(listing)} files in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
