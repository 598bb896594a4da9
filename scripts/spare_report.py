#!/usr/bin/env python3
"""Spare cell report of a placed level."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import time

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACE_WORDS = ("PLACED", "FIXED", "FIRM", "COVER")
SWAPPED = ("E", "W", "FE", "FW")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_PREFIX = "spare_"


def base_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, message):
        self.say("FAIL: " + message)
        self.failures.append(message)

    def check(self, condition, message):
        if condition:
            self.say("pass: " + message)
        else:
            self.fail(message)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("-" * width for width in widths)
        self.say(rule)
        self.say("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.say(rule)
        for row in rows:
            self.say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.say(rule)


# LEF views: class, size and signal pin directions
def read_lef(paths, macros):
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "inputs": [], "outputs": [], "pin_points": []}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    direction = "INPUT"
                elif pin and words[0] == "RECT" and len(words) >= 5 and direction != "SUPPLY":
                    values = [float(v) for v in words[-5:-1]] if words[-1] == ";" else [float(v) for v in words[-4:]]
                    macros[name]["pin_points"].append(((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE" and words[1].upper() in ("POWER", "GROUND"):
                    direction = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT":
                        macros[name]["inputs"].append(pin)
                    elif direction in ("OUTPUT", "INOUT"):
                        macros[name]["outputs"].append(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF reader: one pass, components, pins and the connections of each net
class Design:
    def __init__(self):
        self.units = None
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.declared = {}
        self.parsed = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
        self.unread = []


def read_def(path):
    design = Design()
    section = None
    statement = []
    net = None
    connections = []
    in_connections = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue

            # Section headers and ends
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                    design.declared[section] = int(words[1])
                elif words[0] == "UNITS" and len(words) >= 4:
                    design.units = float(words[3])
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue

            # Components and pins, one statement each
            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if words[0] != "-" or len(words) < 3:
                    design.unread.append(" ".join(words)[:80])
                    continue
                name = words[1].replace("\\", "")
                design.parsed[section] += 1
                if section == "COMPONENTS":
                    design.masters[name] = words[2]
                    for index, word in enumerate(words):
                        if word in PLACE_WORDS and index + 5 < len(words):
                            design.places[name] = (float(words[index + 2]), float(words[index + 3]),
                                                   words[index + 5])
                else:
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    special = "SPECIAL" in words
                    design.ports[name] = (direction, special)
                continue

            # Nets: connections stand before the first '+', routes after it
            if stripped.startswith("- "):
                if net is not None:
                    design.unread.append(f"net {net} has no end")
                net = stripped.split()[1].replace("\\", "")
                body = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                connections = []
                in_connections = True
            else:
                body = stripped
            if in_connections:
                if body.startswith("+") or body.startswith("NEW"):
                    in_connections = False
                else:
                    cut = body.find(" + ")
                    if cut >= 0:
                        in_connections = False
                        body = body[:cut]
                    body = body.rstrip(";").strip()
                    found = CONNECTION.findall(body)
                    if CONNECTION.sub("", body).strip():
                        design.unread.append(f"net {net}: {body[:80]}")
                    connections += [(component.replace("\\", ""), pin) for component, pin in found]
            if stripped.endswith(";"):
                if net is None:
                    design.unread.append(stripped[:80])
                else:
                    design.nets[net] = connections
                    design.parsed["NETS"] += 1
                net = None
                in_connections = False
    return design


class Level:
    """Connectivity of one level with the LEF pin directions."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.clock_memo = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    direction = design.ports.get(pin, (None, False))[0]
                    if direction == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pins.setdefault(component, {})[pin] = net
                view = macros.get(design.masters.get(component), {})
                if pin in view.get("outputs", ()):
                    self.drivers[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return base_type(self.design.masters[component])

    def view(self, component):
        return self.macros[self.design.masters[component]]

    def tied(self, net):
        driver = self.drivers.get(net)
        return driver is not None and driver[0] != "PIN" and bool(TIE.match(self.master(driver[0])))

    def output_loads(self, component):
        return [(pin, len(self.loads.get(self.pins.get(component, {}).get(pin), [])))
                for pin in self.view(component)["outputs"]]

    def clock_port(self, net):
        """Port that a net traces back to through buffers, inverters and clock gates."""
        path = []
        port = None
        for _ in range(200):
            if net is None:
                break
            if net in self.clock_memo:
                port = self.clock_memo[net]
                break
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            component, pin = driver
            if component == "PIN":
                port = pin
                break
            master = self.master(component)
            if CLOCK_GATE.match(master):
                net = self.pins[component].get("CLK")
            elif BUFFER.match(master):
                net = self.pins[component].get("A")
            else:
                break
        for visited in path:
            self.clock_memo[visited] = port
        return port

    def scan_source(self, net):
        """Flop or scan_in port that drives a net through buffers, or None."""
        for _ in range(50):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin if pin.startswith("scan_in") else None
            master = self.master(component)
            if FLOP.match(master):
                return component
            if not BUFFER.match(master):
                return None
            net = self.pins[component].get("A")
        return None


def centre(design, macros, name):
    x, y, orient = design.places[name]
    width, height = macros[design.masters[name]]["size"] or (0.0, 0.0)
    if orient in SWAPPED:
        width, height = height, width
    return x / design.units + width / 2, y / design.units + height / 2


def rectangle(design, macros, name):
    x, y, orient = design.places[name]
    width, height = macros[design.masters[name]]["size"]
    if orient in SWAPPED:
        width, height = height, width
    x, y = x / design.units, y / design.units
    return (x, y, x + width, y + height)


# Just outside the edge of a placed macro that its signal pins lie on
def pin_side(design, macros, name):
    view = macros[design.masters[name]]
    x, y, orient = design.places[name]
    x, y = x / design.units, y / design.units
    width, height = view["size"]
    if not view["pin_points"] or orient not in ("N", "S", "FN", "FS"):
        return None
    px = sum(p[0] for p in view["pin_points"]) / len(view["pin_points"])
    py = sum(p[1] for p in view["pin_points"]) / len(view["pin_points"])
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    px, py = x + px, y + py
    edges = [(px - x, (x - 1.0, py)), (x + width - px, (x + width + 1.0, py)),
             (py - y, (px, y - 1.0)), (y + height - py, (px, y + height + 1.0))]
    return min(edges)[1]


# Routes between a point and a cluster
def segment_crosses(x0, y0, x1, y1, box):
    left, bottom, right, top = box
    if x0 == x1:
        return left < x0 < right and min(y0, y1) < top and max(y0, y1) > bottom
    return bottom < y0 < top and min(x0, x1) < right and max(x0, x1) > left


def route_clear(a, b, blocks):
    for corner in ((b[0], a[1]), (a[0], b[1])):
        if not any(segment_crosses(a[0], a[1], corner[0], corner[1], box) or
                   segment_crosses(corner[0], corner[1], b[0], b[1], box) for box in blocks):
            return True
    return False


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cluster_of(name, level, spares):
    if name.startswith(SPARE_PREFIX) and name.rfind("_") > len(SPARE_PREFIX):
        return name[len(SPARE_PREFIX):name.rfind("_")]
    for net in level.pins.get(name, {}).values():
        driver = level.drivers.get(net)
        if driver and driver[0] in spares and driver[0] != name:
            return cluster_of(driver[0], level, {})
    return "at " + name


def parse_units(entries, report, option):
    units = []
    for entry in entries:
        name, _, patterns = entry.partition("=")
        if not name or not patterns:
            report.fail(f"{option} {entry} is not NAME=PATTERN[,PATTERN]")
            continue
        units.append((name, [pattern.replace("\\", "") for pattern in patterns.split(",")]))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of one level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of macros and partitions (repeat); the kit's cell LEFs are always read")
    parser.add_argument("--bound-um", type=float, required=True,
                        help="largest distance from a register to its nearest serving cluster")
    parser.add_argument("--flop-sink-um", type=float, default=10.0,
                        help="largest distance from a spare flop to a core clock register")
    parser.add_argument("--core-clock", default="core_clk",
                        help="clock ports, comma separated, whose registers a spare flop must stand beside")
    parser.add_argument("--clock-ports", default=r"^(core_clk|rx\d*_clk|tx\d*_clk)$",
                        help="regular expression of the clock ports")
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="unit whose points are the registers matching the patterns")
    parser.add_argument("--unit-net", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="unit whose points are the cells on the nets of the matching macros")
    parser.add_argument("--unit-macro", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="a unit whose points lie beside the pin edge of each matching macro")
    parser.add_argument("--fix-logic", type=int, default=30, help="spare logic cells that each unit needs")
    parser.add_argument("--fix-flops", type=int, default=2, help="spare flops that each unit needs")
    parser.add_argument("--min-clusters", action="append", default=[], metavar="NAME=K",
                        help="fewest clusters that must serve a unit")
    parser.add_argument("--expect-none", action="store_true", help="the level holds no spare cells")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when the report fails with a message that holds TEXT")
    parser.add_argument("--out", help="write the report to this file as well")
    args = parser.parse_args()

    report = Report()
    run(args, report)
    if report.failures:
        report.say(f"spare report: FAIL ({len(report.failures)} items)")
    else:
        report.say("spare report: PASS")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    if args.expect_fail:
        caught = any(args.expect_fail in message for message in report.failures)
        print(f"{'PASS' if caught else 'FAIL'}: the bad input {'fails' if caught else 'does not fail'} "
              f"with '{args.expect_fail}'")
        return 0 if caught else 1
    return 1 if report.failures else 0


def run(args, report):
    started = time.time()

    # Read the LEF views and the DEF
    cell_lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not cell_lefs:
        report.fail("no cell LEF of the kit found")
        return
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            report.fail(f"{path} is missing")
            return
    units = parse_units(args.unit, report, "--unit")
    net_units = parse_units(args.unit_net, report, "--unit-net")
    macro_units = parse_units(args.unit_macro, report, "--unit-macro")
    least_clusters = {}
    for entry in args.min_clusters:
        name, _, count = entry.partition("=")
        if not count.isdigit():
            report.fail(f"--min-clusters {entry} is not NAME=K")
            continue
        least_clusters[name] = int(count)
    unit_names = {name for name, _ in units + net_units + macro_units}
    for name in least_clusters:
        if name not in unit_names:
            report.fail(f"--min-clusters names {name}, which is no unit")
    clock_ports = re.compile(args.clock_ports)

    macros = read_lef(cell_lefs + args.lef, {})
    report.say(f"spare_report: reading {args.def_file}")
    design = read_def(args.def_file)
    report.say(f"spare_report: {len(design.masters)} components, {len(design.ports)} pins, "
               f"{len(design.nets)} nets read in {time.time() - started:.1f} s")

    # Reject a DEF that was not read in full
    if design.units is None:
        report.fail("the DEF gives no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.declared:
            report.fail(f"the DEF has no {section} section")
        elif design.declared[section] != design.parsed[section]:
            report.fail(f"the DEF declares {design.declared[section]} {section} and {design.parsed[section]} were read")
    if design.unread:
        report.fail(f"{len(design.unread)} DEF statements not read, the first: {design.unread[0]}")
    unknown = sorted({master for master in design.masters.values() if master not in macros})
    if unknown:
        report.fail(f"{len(unknown)} masters have no LEF view: {', '.join(unknown[:5])}")
    if report.failures:
        return
    level = Level(design, macros)

    # Find the spares by structure
    structural = set()
    ties = []
    for name, master in design.masters.items():
        view = macros[master]
        if view["class"] == "BLOCK":
            continue
        if TIE.match(base_type(master)):
            ties.append(name)
            continue
        if not view["inputs"] or not view["outputs"]:
            continue
        pins = level.pins.get(name, {})
        if not all(level.tied(pins.get(pin)) for pin in view["inputs"]):
            continue
        if any(count for _, count in level.output_loads(name)):
            continue
        structural.add(name)
    named = {name for name in design.masters if name.startswith(SPARE_PREFIX)}
    candidates = structural | named
    tie_spares = set()
    for name in ties:
        loads = [load for pin in macros[design.masters[name]]["outputs"]
                 for load in level.loads.get(level.pins.get(name, {}).get(pin), [])]
        if loads and all(component in candidates for component, _ in loads):
            tie_spares.add(name)
    spares = structural | tie_spares
    broken = sorted(named - spares)

    # Spare cells by master
    report.say()
    report.say("Spare cells")
    by_master = {}
    for name in spares:
        by_master.setdefault(design.masters[name], []).append(name)
    rows = []
    total_area = 0.0
    for master in sorted(by_master):
        width, height = macros[master]["size"] or (0.0, 0.0)
        area = width * height * len(by_master[master])
        total_area += area
        rows.append((master, len(by_master[master]), f"{width * height:.4f}", f"{area:.3f}"))
    rows.append(("total", len(spares), "", f"{total_area:.3f}"))
    report.table(("master", "cells", "um2 each", "um2"), rows)
    unnamed = sorted(spares - named)
    if unnamed:
        report.say(f"note: {len(unnamed)} spares by structure carry no spare name, {unnamed[0]} first")
    if args.expect_none:
        report.check(not spares and not named, f"the level holds no spare cells ({len(spares)} found, "
                     f"{len(named)} named)")
    else:
        report.check(bool(spares), f"{len(spares)} spare cells found")
    report.check(not broken, f"every cell named {SPARE_PREFIX}* has the spare structure ({len(broken)} not"
                 + (f": {', '.join(broken[:5])}" if broken else "") + ")")

    # Integrity of every spare, and of every cell that carries the name
    report.say()
    report.say("Integrity")
    untied, loaded, clocked, chained = [], [], [], []
    for name in sorted(candidates):
        master = base_type(design.masters[name])
        pins = level.pins.get(name, {})
        if TIE.match(master):
            for pin in macros[design.masters[name]]["outputs"]:
                others = [component for component, _ in level.loads.get(pins.get(pin), [])
                          if component not in candidates]
                if others:
                    loaded.append(f"{name} {pin} drives {len(others)} pins of other cells, {others[0]} first")
            continue
        for pin in macros[design.masters[name]]["inputs"]:
            if not level.tied(pins.get(pin)):
                untied.append(f"{name} {pin}")
        for pin, count in level.output_loads(name):
            if count:
                loaded.append(f"{name} {pin} drives {count} pins")
        if FLOP.match(master):
            port = level.clock_port(pins.get("CLK"))
            if port and clock_ports.match(port):
                clocked.append(f"{name} on {port}")
            source = level.scan_source(pins.get("SI"))
            if source:
                chained.append(f"{name} after {source}")
    report.check(not untied, f"every input of every spare is tied ({len(untied)} not"
                 + (f": {', '.join(untied[:5])}" if untied else "") + ")")
    report.check(not loaded, f"no spare output is loaded ({len(loaded)} are"
                 + (f": {'; '.join(loaded[:5])}" if loaded else "") + ")")
    report.check(not clocked, f"no spare flop is on a clock net ({len(clocked)} are"
                 + (f": {', '.join(clocked[:5])}" if clocked else "") + ")")
    report.check(not chained, f"no spare flop is on a scan chain ({len(chained)} are"
                 + (f": {', '.join(chained[:5])}" if chained else "") + ")")

    # Clusters and their centres
    report.say()
    report.say("Clusters")
    unplaced = sorted(name for name in spares if name not in design.places)
    report.check(not unplaced, f"every spare is placed ({len(unplaced)} not)")
    members = {}
    for name in spares:
        if name in design.places:
            members.setdefault(cluster_of(name, level, spares), []).append(name)
    clusters = {}
    rows = []
    for key in sorted(members):
        points = [centre(design, macros, name) for name in members[key]]
        location = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        flops = [n for n in members[key] if FLOP.match(level.master(n))]
        logic = [n for n in members[key] if not FLOP.match(level.master(n)) and not TIE.match(level.master(n))]
        spread = max(distance(p, location) for p in points)
        clusters[key] = {"location": location, "logic": len(logic), "flops": flops}
        rows.append((key, len(members[key]), len(logic), len(flops), f"{location[0]:.2f}", f"{location[1]:.2f}",
                     f"{spread:.1f}"))
    if rows:
        report.table(("cluster", "cells", "logic", "flops", "x um", "y um", "spread um"), rows)
    report.say(f"{len(clusters)} clusters, {len(spares)} spare cells, {total_area:.2f} um2")

    # Registers and macros
    spare_or_named = spares | named
    registers = {}
    for name, master in design.masters.items():
        if name in spare_or_named or not FLOP.match(base_type(master)) or name not in design.places:
            continue
        registers[name] = centre(design, macros, name)
    blocks = [rectangle(design, macros, name) for name, master in design.masters.items()
              if macros[master]["class"] == "BLOCK" and name in design.places and macros[master]["size"]]
    report.say(f"{len(registers)} registers, {len(blocks)} macros that routes must go round")
    if not registers:
        report.fail("the level holds no register")
        return
    judged = not args.expect_none

    def serving(point):
        """Clusters by distance, each with whether a route to it is clear."""
        ranked = sorted((distance(point, info["location"]), key) for key, info in clusters.items())
        for gap, key in ranked:
            yield gap, key, not blocks or route_clear(point, clusters[key]["location"], blocks)

    # Distance from every register to its nearest serving cluster
    report.say()
    report.say(f"Distance to the nearest serving cluster (bound {args.bound_um:g} um)")
    worst = []
    for name, point in registers.items():
        nearest = None
        for gap, key, clear in serving(point):
            if nearest is None:
                nearest = (gap, key)
            if clear:
                worst.append((gap, name, key, nearest))
                break
        else:
            worst.append((float("inf"), name, None, nearest))
    worst.sort(reverse=True)
    if not clusters:
        report.say(f"no cluster, so no register is served ({len(registers)} registers)")
        if judged:
            report.fail("no cluster serves the registers")
    else:
        rows = []
        for gap, name, key, nearest in worst[:5]:
            x, y = registers[name]
            rows.append((name, f"{x:.2f}", f"{y:.2f}", key or "none", "-" if key is None else f"{gap:.1f}"))
        report.table(("register", "x um", "y um", "cluster", "um"), rows)
        beyond = sum(1 for gap, *_ in worst if gap > args.bound_um)
        gap, name, key, nearest = worst[0]
        x, y = registers[name]
        message = (f"largest register distance {gap:.1f} um ({name} at {x:.2f}, {y:.2f}"
                   + (f", cluster {key}" if key else ", no cluster reachable") + f"), bound {args.bound_um:g} um, "
                   f"{beyond} registers beyond it")
        if nearest and nearest[1] != key and nearest[0] <= args.bound_um:
            message += f"; the nearer cluster {nearest[1]} at {nearest[0]:.1f} um is cut off by macros"
        report.check(gap <= args.bound_um, message)

    # Spare flops beside core clock registers
    report.say()
    report.say(f"Spare flops near {args.core_clock} registers (bound {args.flop_sink_um:g} um)")
    sink_clocks = set(args.core_clock.split(","))
    sinks = [point for name, point in registers.items()
             if level.clock_port(level.pins.get(name, {}).get("CLK")) in sink_clocks]
    spare_flops = [(name, key) for key, info in clusters.items() for name in info["flops"]]
    report.say(f"{len(sinks)} registers on {args.core_clock}, {len(spare_flops)} spare flops")
    if not sinks:
        report.fail(f"no register is clocked from {args.core_clock}")
    elif spare_flops:
        farthest = []
        for name, key in spare_flops:
            point = centre(design, macros, name)
            farthest.append((min(distance(point, sink) for sink in sinks), name, key))
        farthest.sort(reverse=True)
        report.table(("spare flop", "cluster", "um"), [(name, key, f"{gap:.1f}") for gap, name, key in farthest[:5]])
        gap, name, key = farthest[0]
        report.check(gap <= args.flop_sink_um, f"largest spare flop distance to a {args.core_clock} register "
                     f"{gap:.1f} um ({name}), bound {args.flop_sink_um:g} um")
    elif judged:
        report.fail("no spare flop found")

    # Points of each unit
    if not units and not net_units and not macro_units:
        report.say()
        report.say("no units given")
        report.say(f"spare_report: done in {time.time() - started:.1f} s")
        return
    report.say()
    report.say(f"Units (fix class {args.fix_logic} logic cells and {args.fix_flops} flops within "
               f"{args.bound_um:g} um)")
    unit_points = {}
    for name, patterns in units:
        unit_points[name] = [point for register, point in registers.items()
                             if any(fnmatch.fnmatchcase(register, pattern) for pattern in patterns)]
    for name, patterns in net_units:
        owners = [component for component in design.masters
                  if any(fnmatch.fnmatchcase(component, pattern) for pattern in patterns)]
        cells = set()
        for owner in owners:
            for net in level.pins.get(owner, {}).values():
                # Leave the clock and tie nets out, because they reach the whole level
                if level.tied(net) or clock_ports.match(level.clock_port(net) or ""):
                    continue
                driver = level.drivers.get(net)
                for component, _ in level.loads.get(net, []) + ([driver] if driver else []):
                    if component in ("PIN", owner) or component in spare_or_named or component not in design.places:
                        continue
                    view = macros[design.masters[component]]
                    if view["class"] != "BLOCK" and not PHYSICAL.match(level.master(component)):
                        cells.add(component)
        if not owners:
            report.fail(f"unit {name}: no instance matches {','.join(patterns)}")
        unit_points[name] = [centre(design, macros, cell) for cell in sorted(cells)]

    for name, patterns in macro_units:
        owners = sorted(component for component in design.masters
                        if any(fnmatch.fnmatchcase(component, pattern) for pattern in patterns))
        if not owners:
            report.fail(f"unit {name}: no instance matches {','.join(patterns)}")
        unit_points[name] = []
        for owner in owners:
            point = pin_side(design, macros, owner)
            if point is None:
                report.fail(f"unit {name}: {owner} has no pin shapes in its LEF or is turned")
            else:
                unit_points[name].append(point)

    # Clusters that serve each unit, and their capacity
    rows = []
    for name, _ in units + net_units + macro_units:
        points = unit_points[name]
        served = set()
        for point in points:
            for gap, key, clear in serving(point):
                if gap > args.bound_um:
                    break
                if key not in served and clear:
                    served.add(key)
        logic = sum(clusters[key]["logic"] for key in served)
        flops = sum(len(clusters[key]["flops"]) for key in served)
        least = least_clusters.get(name, 0)
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            extent = f"{min(xs):.0f}-{max(xs):.0f}, {min(ys):.0f}-{max(ys):.0f}"
        else:
            extent = "-"
        rows.append((name, len(points), extent, len(served), logic, flops, least or "-"))
        if not points:
            report.fail(f"unit {name} has no points")
            continue
        if not judged:
            continue
        report.check(logic >= args.fix_logic and flops >= args.fix_flops,
                     f"unit {name} is served by {len(served)} clusters with {logic} logic cells and {flops} flops"
                     + ("" if logic >= args.fix_logic and flops >= args.fix_flops else ", short of the fix class"))
        if least:
            report.check(len(served) >= least, f"unit {name} is served by {len(served)} clusters, "
                         f"{'at least' if len(served) >= least else 'fewer than'} {least}")
    report.table(("unit", "points", "x, y um", "clusters", "logic", "flops", "least clusters"), rows)
    if not judged:
        report.say("note: no spares expected, so the distances and units are reported, not judged")
    report.say(f"spare_report: done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
