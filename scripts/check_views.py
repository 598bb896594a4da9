#!/usr/bin/env python3
"""Read-back check of a level's hand-off views."""

import argparse
import re
import sys

TOLERANCE = 0.0005
SHOWN = 10
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_views: {message}", flush=True)


def read_text(path, what):
    try:
        with open(path, errors="replace") as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {what} {path}: {error.strerror}")
    if not text.strip():
        raise Unreadable(f"{what} {path} is empty")
    return text


class Checker:
    """Counts checks and prints each failure."""

    def __init__(self):
        self.passes = 0
        self.failures = []

    def check(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures.append(message)
            say(f"FAIL {message}")
        return ok

    def compare(self, label, expected, found):
        """Compares pin names and directions of a view with the netlist's ports."""
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        flipped = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
        self.check(len(found) == len(expected), f"{label}: {len(found)} pins, the netlist has {len(expected)} ports")
        for name in missing[:SHOWN]:
            self.check(False, f"{label}: port {name} has no pin")
        for name in extra[:SHOWN]:
            self.check(False, f"{label}: pin {name} is no port of the netlist")
        for name in flipped[:SHOWN]:
            self.check(False, f"{label}: {name} is {found[name]}, the netlist has it {expected[name]}")
        hidden = max(0, len(missing) - SHOWN) + max(0, len(extra) - SHOWN) + max(0, len(flipped) - SHOWN)
        if hidden:
            self.check(False, f"{label}: {hidden} more pins differ")
        if not (missing or extra or flipped):
            self.passes += 1
            say(f"  {label}: {len(found)} pins, names and directions as in the netlist")


# Netlist

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_ports(path, top):
    """Returns {bit name: direction} of the module's ports."""
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise Unreadable(f"netlist {path} has no module {top}")
    body = match.group(1)
    header_end = body.find(";")
    header = body[:header_end]
    declarations = re.findall(r"\b(input|output|inout)\b([^;]*);", body[header_end:])

    # Take ANSI-style declarations from the header as well
    if re.search(r"\b(input|output|inout)\b", header):
        inner = header[header.find("(") + 1:header.rfind(")")]
        for part in re.split(r"(?=\b(?:input|output|inout)\b)", inner):
            part = part.strip().rstrip(",")
            words = part.split(None, 1)
            if words and words[0] in ("input", "output", "inout"):
                declarations.append((words[0], words[1] if len(words) > 1 else ""))

    ports = {}
    for direction, rest in declarations:
        rest = re.sub(r"\b(wire|reg|logic|signed|unsigned|tri)\b", " ", rest)
        bus = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", rest)
        msb = lsb = None
        if bus:
            msb, lsb = int(bus.group(1)), int(bus.group(2))
            rest = rest[bus.end():]
        for name in rest.split(","):
            name = name.strip().lstrip("\\").strip()
            if name:
                for bit in expand(name, msb, lsb):
                    ports[bit] = direction
    if not ports:
        raise Unreadable(f"module {top} in {path} declares no port")
    return ports


# Die outline

def read_die(path):
    """Returns the DIEAREA vertices of a DEF in microns, read from its header alone."""
    units = None
    statement = None
    try:
        with open(path, errors="replace") as source:
            for line in source:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if words[:1] == ["DIEAREA"]:
                    statement = ""
                if statement is not None:
                    statement += line
                    if ";" in line:
                        break
                if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    break
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    if units is None or statement is None:
        raise Unreadable(f"DEF {path} has no UNITS or DIEAREA")
    numbers = [float(n) / units for n in re.findall(r"-?\d+", statement.split(";")[0])]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise Unreadable(f"DEF {path} has a DIEAREA of {len(points)} points")
    return points


def inside(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def decompose(points):
    """Splits a rectilinear polygon into rectangles, and its bounding box's rest into more."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    solid, cut = [], []
    for y0, y1 in zip(ys, ys[1:]):
        for x0, x1 in zip(xs, xs[1:]):
            cell = (x0, y0, x1, y1)
            (solid if inside((x0 + x1) / 2, (y0 + y1) / 2, points) else cut).append(cell)
    return solid, cut


def subtract(piece, hole):
    x0, y0, x1, y1 = piece
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 - TOLERANCE or hx1 <= x0 + TOLERANCE or hy0 >= y1 - TOLERANCE or hy1 <= y0 + TOLERANCE:
        return [piece]
    rest = []
    if hy0 > y0 + TOLERANCE:
        rest.append((x0, y0, x1, hy0))
    if hy1 < y1 - TOLERANCE:
        rest.append((x0, hy1, x1, y1))
    low, high = max(y0, hy0), min(y1, hy1)
    if hx0 > x0 + TOLERANCE:
        rest.append((x0, low, hx0, high))
    if hx1 < x1 - TOLERANCE:
        rest.append((hx1, low, x1, high))
    return rest


def uncovered(target, rectangles):
    """Returns the parts of target that no rectangle covers."""
    pieces = [target]
    for rectangle in rectangles:
        pieces = [rest for piece in pieces for rest in subtract(piece, rectangle)]
        if not pieces:
            break
    return pieces


def access_strip(rectangle, points, solid):
    """Returns the gap from a rectangle to the nearest outline edge that it faces, and the strip across it.

    Only an edge that spans the whole rectangle counts, and the strip must stay inside the outline.
    """
    x0, y0, x1, y1 = rectangle
    best = None
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= y0 + TOLERANCE and max(ay, by) >= y1 - TOLERANCE:
            if ax >= x1 - TOLERANCE:
                gap, strip = ax - x1, (x1, y0, ax, y1)
            elif ax <= x0 + TOLERANCE:
                gap, strip = x0 - ax, (ax, y0, x0, y1)
            else:
                continue
        elif ay == by and min(ax, bx) <= x0 + TOLERANCE and max(ax, bx) >= x1 - TOLERANCE:
            if ay >= y1 - TOLERANCE:
                gap, strip = ay - y1, (x0, y1, x1, ay)
            elif ay <= y0 + TOLERANCE:
                gap, strip = y0 - ay, (x0, ay, x1, y0)
            else:
                continue
        else:
            continue
        gap = max(gap, 0.0)
        if gap > TOLERANCE and area(uncovered(strip, solid)) > TOLERANCE * TOLERANCE:
            continue
        if best is None or gap < best[0]:
            best = (gap, strip)
    return best


def overlap(rectangle, rectangles):
    return area([rectangle]) - area(uncovered(rectangle, rectangles))


def area(rectangles):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rectangles)


# LEF

BLOCK_KEYWORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER")


def lef_statements(text):
    """Yields the words of each LEF statement. A block keyword on a line of its own is one too."""
    pending = []
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not pending and words and words[0] in BLOCK_KEYWORDS and ";" not in words:
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)


def shape(words):
    """Returns the rectangles of a RECT or POLYGON statement."""
    if words and words[0] in ("RECT", "POLYGON"):
        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
        if words[1:2] == ["MASK"]:
            numbers = numbers[1:]
        if words[0] == "RECT" and len(numbers) == 4:
            x0, y0, x1, y1 = numbers
            return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
        if words[0] == "POLYGON" and len(numbers) >= 6:
            return decompose(list(zip(numbers[0::2], numbers[1::2])))[0]
    return []


def read_lef(path, top):
    text = read_text(path, "LEF")
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obstructions": {}}
    found = False
    section = None
    pin = None
    layer = None
    for words in lef_statements(text):
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and len(words) > 1:
            found = words[1] == top
            section = "macro" if found else None
        elif not found:
            continue
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section == "obs":
                section = "macro"
            elif section == "pin" and words[1:2] == [pin["name"]]:
                section = "macro"
            elif section == "macro" and words[1:2] == [top]:
                break
        elif section == "macro":
            if keyword == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) >= 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
                layer = None
        elif section == "pin":
            if keyword == "DIRECTION" and len(words) > 1:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and len(words) > 1:
                pin["use"] = words[1].upper()
            elif keyword == "PORT":
                section = "port"
                layer = None
        elif section in ("port", "obs"):
            if keyword == "LAYER" and len(words) > 1:
                layer = words[1]
            elif layer:
                rectangles = shape(words)
                if section == "port":
                    pin["shapes"] += [(layer, rectangle) for rectangle in rectangles]
                else:
                    macro["obstructions"].setdefault(layer, []).extend(rectangles)
    if not found:
        raise Unreadable(f"LEF {path} has no macro {top}")
    return macro


def check_lef(checker, path, top, ports, die, blocked_layers, free_layers):
    say(f"LEF {path}")
    macro = read_lef(path, top)
    pins = macro["pins"]
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supplies = sorted(f"{name} ({pin['use'].lower()})" for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    say(f"  macro {top}, class {macro['class']}, {len(signals)} signal pins, supply pins: {', '.join(supplies) or 'none'}")
    checker.check(any(pin["use"] == "POWER" for pin in pins.values()), f"LEF: {top} has no power pin")
    checker.check(any(pin["use"] == "GROUND" for pin in pins.values()), f"LEF: {top} has no ground pin")
    checker.compare("LEF", ports, signals)

    # Outline against the die, in the macro's own coordinates
    x_low = min(x for x, _ in die)
    y_low = min(y for _, y in die)
    outline = [(x - x_low, y - y_low) for x, y in die]
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    solid, cut = decompose(outline)
    size = macro["size"]
    if checker.check(size is not None, f"LEF: {top} has no SIZE"):
        say(f"  SIZE {size[0]:.3f} BY {size[1]:.3f}, die box {width:.3f} x {height:.3f} um")
        checker.check(abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                      f"LEF: SIZE {size[0]:.3f} BY {size[1]:.3f} differs from the die's {width:.3f} x {height:.3f}")
    checker.check(macro["origin"] == (0.0, 0.0), f"LEF: ORIGIN {macro['origin']} is not 0 0")

    # Pin shapes inside the die
    outside = []
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            checker.check(False, f"LEF: pin {name} has no shape")
        for _, rectangle in pin["shapes"]:
            if area(uncovered(rectangle, solid)) > TOLERANCE * TOLERANCE:
                outside.append(name)
                break
    for name in outside[:SHOWN]:
        checker.check(False, f"LEF: pin {name} reaches outside the die outline")
    if not outside:
        checker.passes += 1
        say("  every pin shape lies inside the die outline")

    # Reach every pin from outside the block
    # A pin is reached where one of its shapes touches the outline, where a
    # supply pin lies under a free layer, or else through the strip from its
    # nearest shape to the outline, which must be free on that shape's layer.
    obstructions = macro["obstructions"]
    say("  obstructions on " + (", ".join(obstructions) or "no layer"))
    stack = blocked_layers + free_layers
    strips = {}
    ways = {}
    enclosed = []
    for name, pin in sorted(pins.items()):
        touching = False
        above = None
        nearest = None
        for layer, rectangle in pin["shapes"]:
            found = access_strip(rectangle, outline, solid)
            if found and found[0] <= TOLERANCE:
                touching = True
            elif found and (nearest is None or found[0] < nearest[1]):
                nearest = (layer, *found)
            if pin["use"] in SUPPLY_USES and layer in stack[:-1] and stack[stack.index(layer) + 1] in free_layers:
                above = (layer, stack[stack.index(layer) + 1])
        way = None
        if touching:
            way = "on the outline"
        elif above:
            way = f"on {above[0]} under the free {above[1]}"
        elif nearest:
            layer, gap, strip = nearest
            strips.setdefault(layer, []).append(strip)
            if overlap(strip, obstructions.get(layer, [])) <= TOLERANCE * TOLERANCE:
                way = f"{gap:.3f} um inside the outline with a free strip on {layer}"
        if way:
            ways[way] = ways.get(way, 0) + 1
        else:
            enclosed.append(name)
    for way, count in sorted(ways.items(), key=lambda item: -item[1]):
        say(f"  {count} {'pin' if count == 1 else 'pins'} {way}")
    for name in enclosed[:SHOWN]:
        checker.check(False, f"LEF: pin {name} cannot be reached from outside the block")
    if len(enclosed) > SHOWN:
        checker.check(False, f"LEF: {len(enclosed) - SHOWN} more pins cannot be reached from outside the block")
    if not enclosed:
        checker.passes += 1
        say(f"  all {len(pins)} pins can be reached from outside the block")

    # Block the outline on the level's layers, all but the access strips
    for layer in blocked_layers or list(obstructions):
        open_area = sum(area(uncovered(piece, obstructions.get(layer, []) + strips.get(layer, [])))
                        for piece in solid)
        if checker.check(open_area < TOLERANCE, f"LEF: {open_area:.3f} um2 inside the outline are open on {layer}"):
            opened = len(strips.get(layer, []))
            say(f"  outline blocked on {layer}" + (f" but for {opened} access strip{'s' * (opened > 1)}" if opened else ""))

    # Leave the cut-away parts open on every layer
    if cut:
        for x0, y0, x1, y1 in cut:
            say(f"  outside the die outline: {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f} um "
                f"({(x1 - x0) * (y1 - y0):.0f} um2, {100 * (x1 - x0) * (y1 - y0) / (width * height):.1f}% of the box)")
        clear = True
        for layer, rectangles in obstructions.items():
            blocked_area = sum(overlap(piece, rectangles) for piece in cut)
            clear &= checker.check(blocked_area < TOLERANCE,
                                   f"LEF: {blocked_area:.3f} um2 outside the outline are blocked on {layer}")
        if clear:
            say(f"  cut-away part free on all {len(obstructions)} layers with obstructions")
    else:
        say("  the die is a rectangle")
    for layer in free_layers:
        on_layer = [name for name, pin in pins.items() if any(used == layer for used, _ in pin["shapes"])]
        free = checker.check(layer not in obstructions, f"LEF: {layer} carries obstructions and must be free")
        free &= checker.check(not on_layer, f"LEF: {len(on_layer)} pins on {layer}, which must be free")
        if free:
            say(f"  {layer} free of obstructions and pins")


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*([{;])'
    r'|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
    r'|(\})')


def bit_range(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if match:
        return expand(match.group(1), int(match.group(2)), int(match.group(3)))
    return [name]


def read_liberty(path):
    """Returns the library's name, nominal conditions, and per cell its pins and timing groups."""
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    library = {"name": None, "nominal": {}, "cells": {}, "types": {}}
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, opener, attribute, value, closer = match.groups()
        if group and opener == "{":
            name = arguments.strip().strip('"')
            node = {"kind": group, "name": name, "attributes": {}, "pins": [], "timing": 0}
            stack.append(node)
            if group == "library":
                library["name"] = name
        elif attribute and stack:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
            if stack[-1]["kind"] == "library" and attribute.startswith("nom_"):
                library["nominal"][attribute] = value.strip()
        elif closer and stack:
            node = stack.pop()
            parent = stack[-1] if stack else None
            kind = node["kind"]
            if kind == "type" and parent:
                attributes = node["attributes"]
                if "bit_from" in attributes and "bit_to" in attributes:
                    library["types"][node["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif kind == "timing" and parent:
                parent["timing"] += 1
            elif kind in ("pin", "bus", "bundle") and parent:
                direction = node["attributes"].get("direction")
                bits = []
                for inner_name, inner_direction in node["pins"]:
                    bits.append((inner_name, inner_direction or direction))
                if kind == "pin":
                    bits = [(bit, direction) for bit in bit_range(node["name"])]
                elif kind == "bus" and not bits:
                    span = library["types"].get(node["attributes"].get("bus_type"))
                    if span:
                        bits = [(bit, direction) for bit in expand(node["name"], span[0], span[1])]
                parent["pins"] += bits
                parent["timing"] += node["timing"]
            elif kind == "cell":
                library["cells"][node["name"]] = node
    if stack:
        raise Unreadable(f"Liberty {path} ends inside a {stack[-1]['kind']} group")
    if library["name"] is None:
        raise Unreadable(f"Liberty {path} has no library group")
    return library


def check_liberty(checker, path, top, ports):
    say(f"Liberty {path}")
    library = read_liberty(path)
    nominal = library["nominal"]
    say(f"  library {library['name']}, process {nominal.get('nom_process', '?')}, "
        f"{nominal.get('nom_voltage', '?')} V, {nominal.get('nom_temperature', '?')} C")
    if not checker.check(top in library["cells"], f"Liberty {path}: no cell {top}"):
        return None
    cell = library["cells"][top]
    found = {name: direction for name, direction in cell["pins"]}
    checker.check(len(found) == len(cell["pins"]), f"Liberty {path}: a pin is given twice")
    checker.compare(f"Liberty {library['name']}", ports, found)
    say(f"  {cell['timing']} timing groups")
    checker.check(cell["timing"] > 0, f"Liberty {path}: {top} has no timing arc")
    return (nominal.get("nom_voltage"), nominal.get("nom_temperature"))


def layer_list(value):
    return [layer for layer in re.split(r"[,\s]+", value) if layer]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist, whose port list is the reference")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose DIEAREA is the outline")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty view of each corner")
    parser.add_argument("--blocked-layers", type=layer_list, default=[],
                        help="layers, from the bottom up, that must be blocked inside the outline "
                             "but for the pins' access strips (default: every layer with obstructions)")
    parser.add_argument("--free-layers", type=layer_list, default=[],
                        help="layers above the level, from the bottom up, which carry no obstruction and no pin")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when a failure whose message holds TEXT is found")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        ports = read_ports(arguments.netlist, arguments.top)
        directions = {direction: list(ports.values()).count(direction) for direction in ("input", "output", "inout")}
        say(f"netlist {arguments.netlist}: module {arguments.top}, {len(ports)} port bits "
            f"({directions['input']} in, {directions['output']} out, {directions['inout']} inout)")
        die = read_die(arguments.def_file)
        say(f"DEF {arguments.def_file}: die outline of {len(die)} vertices, "
            + " ".join(f"({x:.3f} {y:.3f})" for x, y in die))
    except Unreadable as error:
        checker.check(False, str(error))
        ports = die = None

    if ports and die:
        try:
            check_lef(checker, arguments.lef, arguments.top, ports, die,
                      arguments.blocked_layers, arguments.free_layers)
        except Unreadable as error:
            checker.check(False, str(error))
        conditions = []
        for path in arguments.liberty:
            try:
                conditions.append(check_liberty(checker, path, arguments.top, ports))
            except Unreadable as error:
                checker.check(False, str(error))
        conditions = [condition for condition in conditions if condition]
        if len(conditions) > 1:
            checker.check(len(set(conditions)) == len(conditions),
                          "two Liberty views share one voltage and temperature")

    total = checker.passes + len(checker.failures)
    if arguments.expect_fail:
        if any(arguments.expect_fail in failure for failure in checker.failures):
            say(f"PASS: fails on '{arguments.expect_fail}' as it must on this input")
            return 0
        say(f"FAIL: no failure on '{arguments.expect_fail}' on an input that must fail it")
        return 1
    if checker.failures:
        say(f"FAIL, {len(checker.failures)} of {total} checks")
        return 1
    say(f"PASS, {total} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
