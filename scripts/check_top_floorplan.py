#!/usr/bin/env python3
"""Floorplan check of the placed top level."""

import argparse
import os
import re
import sys

CHANNEL_MAX = 12.0
TILE_STRIP = 12.0
ASPECT = 1.4
NOTCH_SHARE = (0.25, 0.35)
PORTS = range(8)
TOLERANCE = 0.01
NOTCH_SETBACK = 0.12


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip().startswith("-")]


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    outline = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    numbers = [float(n) / units for n in re.findall(r"-?\d+", outline)]
    die = list(zip(numbers[0::2], numbers[1::2]))
    components = {}
    for words in statements(text, "COMPONENTS"):
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                components[words[1]] = {
                    "master": words[2],
                    "x": float(words[i + 2]) / units,
                    "y": float(words[i + 3]) / units,
                    "orient": words[i + 5],
                }
    pins = {}
    for words in statements(text, "PINS"):
        pin = {"layer": None, "x": None, "y": None, "box": None}
        shape = (0.0, 0.0, 0.0, 0.0)
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[i + 1]
                shape = tuple(float(words[i + k]) / units for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x = float(words[i + 2]) / units
                y = float(words[i + 3]) / units
                pin["box"] = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                pin["x"] = (pin["box"][0] + pin["box"][2]) / 2
                pin["y"] = (pin["box"][1] + pin["box"][3]) / 2
        pins[words[1]] = pin
    nets = {}
    for words in statements(text, "NETS"):
        head = " ".join(words[2:]).split(" + ")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return die, components, pins, nets


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    """Counts checks and prints the first failures of each section."""

    SHOWN = 10

    def __init__(self):
        self.failures = 0
        self.passes = 0
        self.in_section = 0
        self.messages = []

    def section(self, name):
        self.close()
        print("check_top_floorplan: " + name)

    def close(self):
        if self.in_section > self.SHOWN:
            print("FAIL ... and %d more" % (self.in_section - self.SHOWN))
        self.in_section = 0

    def check(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures += 1
            self.in_section += 1
            self.messages.append(message)
            if self.in_section <= self.SHOWN:
                print("FAIL " + message)
        return ok


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap_x(left, right):
    return right[0] - left[2]


def gap_y(lower, upper):
    return upper[1] - lower[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of seg_top")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (repeat)")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if a check fails with TEXT in its message")
    args = parser.parse_args()

    checker = Checker()
    check = checker.check
    for path in [args.def_file, args.config] + args.lef:
        if not os.path.exists(path):
            print("FAIL missing input " + path)
            return 1
    die, components, pins, nets = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    settings = read_config(args.config)

    # Outline: an L whose north-east corner is cut away
    checker.section("outline")
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if not check(len(die) == 6 and len(xs) == 3 and len(ys) == 3, "outline is not an L: %s" % die):
        return 1
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    check((notch_x, notch_y) in die and (width, height) not in die,
          "the cut-away corner is not the north-east one")
    check(abs(height / width - ASPECT) < 0.02, "bounding box %.2f x %.2f um is not %.1f:1 tall" % (width, height, ASPECT))
    share = (width - notch_x) * (height - notch_y) / (width * height)
    check(NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1], "notch takes %.1f %% of the box" % (100 * share))
    print("  box %.2f x %.2f um, notch %.2f x %.2f um (%.1f %%)" %
          (width, height, width - notch_x, height - notch_y, 100 * share))

    # Find the blocks by name
    partition, histogram, buffer = {}, {}, {}
    for name, component in components.items():
        match = re.search(r"u_port(\d)$", name)
        if match and component["master"] == "seg_port":
            partition[int(match.group(1))] = name
        match = re.search(r"u_hist(\d)\W+u_ram$", name)
        if match:
            histogram[int(match.group(1))] = name
        match = re.search(r"u_bank(\d)_(\d)\W+u_ram$", name)
        if match:
            buffer[(int(match.group(1)), int(match.group(2)))] = name
    if not check(len(partition) == 8 and len(histogram) == 8 and len(buffer) == 16,
                 "found %d partitions, %d histogram and %d buffer SRAMs" % (len(partition), len(histogram), len(buffer))):
        return 1
    missing = {components[n]["master"] for n in list(partition.values()) + list(histogram.values()) +
               list(buffer.values())} - set(sizes)
    if not check(not missing, "no LEF size for %s" % sorted(missing)):
        return 1
    boxes = {name: box(components[name], sizes) for name in components if components[name]["master"] in sizes}

    # Partition column
    checker.section("partitions")
    for port in PORTS:
        name = partition[port]
        check(components[name]["orient"] == "N", "%s is %s, not R0" % (name, components[name]["orient"]))
        check(abs(boxes[name][0] - boxes[partition[0]][0]) < TOLERANCE, "%s is out of the column" % name)
        check(boxes[name][0] <= CHANNEL_MAX, "%s stands %.2f um off the west edge" % (name, boxes[name][0]))
    for port in PORTS:
        if port == 7:
            continue
        channel = gap_y(boxes[partition[port + 1]], boxes[partition[port]])
        check(0 < channel <= CHANNEL_MAX + TOLERANCE,
              "channel between u_port%d and u_port%d is %.2f um" % (port, port + 1, channel))

    # Histogram SRAMs beside their partitions, pins facing west
    checker.section("histogram SRAMs")
    for port in PORTS:
        name, owner = histogram[port], boxes[partition[port]]
        check(components[name]["orient"] == "N", "%s is %s, so its pins do not face west" % (name, components[name]["orient"]))
        channel = gap_x(owner, boxes[name])
        check(0 < channel <= CHANNEL_MAX + TOLERANCE, "%s stands %.2f um from its partition" % (name, channel))
        check(boxes[name][1] >= owner[1] - TOLERANCE and boxes[name][3] <= owner[3] + 1.1,
              "%s is not level with its partition" % name)

    # Bank tiles: bank 0 mirrored, bank 1 upright, pin edges facing across the strip
    checker.section("bank tiles")
    tiles = {}
    for port in PORTS:
        west, east = buffer[(port, 0)], buffer[(port, 1)]
        check(components[west]["orient"] == "FN", "%s is %s, not mirrored" % (west, components[west]["orient"]))
        check(components[east]["orient"] == "N", "%s is %s, not R0" % (east, components[east]["orient"]))
        check(abs(boxes[west][1] - boxes[east][1]) < TOLERANCE, "the SRAMs of tile %d are not level" % port)
        strip = gap_x(boxes[west], boxes[east])
        check(abs(strip - TILE_STRIP) < 0.1, "tile %d has a %.2f um strip" % (port, strip))
        check(boxes[east][3] <= notch_y + TOLERANCE, "tile %d is not in the lower arm" % port)
        tiles[port] = (boxes[west][0], boxes[west][1], boxes[east][2], boxes[east][3])
    columns = sorted({round(tile[0], 2) for tile in tiles.values()})
    rows = sorted({round(tile[1], 2) for tile in tiles.values()})
    check(len(columns) == 4 and len(rows) == 2, "tiles stand in %d columns and %d rows, not 4 and 2" % (len(columns), len(rows)))
    for port, tile in tiles.items():
        for other, neighbour in tiles.items():
            if other == port:
                continue
            overlap_y = min(tile[3], neighbour[3]) - max(tile[1], neighbour[1])
            overlap_x = min(tile[2], neighbour[2]) - max(tile[0], neighbour[0])
            if overlap_y > 0 and 0 < gap_x(tile, neighbour) < 60.0:
                check(gap_x(tile, neighbour) <= CHANNEL_MAX + TOLERANCE,
                      "channel between tiles %d and %d is %.2f um" % (port, other, gap_x(tile, neighbour)))
            if overlap_x > 0 and 0 < gap_y(tile, neighbour) < 60.0:
                check(gap_y(tile, neighbour) <= CHANNEL_MAX + TOLERANCE,
                      "channel between tile rows at %d and %d is %.2f um" % (port, other, gap_y(tile, neighbour)))
    first_column = min(tile[0] for tile in tiles.values())
    for port in (5, 6, 7):
        channel = first_column - boxes[histogram[port]][2]
        check(0 < channel <= CHANNEL_MAX + TOLERANCE, "%.2f um between u_hist%d and the first tile column" % (channel, port))

    # Line pins on the west edge, in the framer's order
    checker.section("pins")
    for port in PORTS:
        owner = boxes[partition[port]]
        rx = {n: p for n, p in pins.items() if n.startswith("rx%d_" % port)}
        tx = {n: p for n, p in pins.items() if n.startswith("tx%d_" % port)}
        check(len(rx) == 133 and len(tx) == 134, "port %d has %d RX and %d TX pins" % (port, len(rx), len(tx)))
        for name, pin in list(rx.items()) + list(tx.items()):
            check(pin["box"] is not None and pin["box"][0] < TOLERANCE, "%s is not on the west edge" % name)
            check(pin["y"] is not None and owner[1] <= pin["y"] <= owner[3], "%s is not level with u_port%d" % (name, port))
        if rx and tx and all(p["y"] is not None for p in list(rx.values()) + list(tx.values())):
            check(min(p["y"] for p in rx.values()) > max(p["y"] for p in tx.values()),
                  "port %d's RX group is not above its TX group" % port)
            for group, clock in ((rx, "rx%d_clk" % port), (tx, "tx%d_clk_fwd" % port)):
                data = sorted(p["y"] for n, p in group.items() if "_data" in n)
                if clock in group and data:
                    rank = sum(1 for y in data if y < group[clock]["y"]) / len(data)
                    check(0.4 <= rank <= 0.6, "%s is not in the middle of its bus" % clock)

    # Fabric pins on the south edge below each port's tile, port 7 in the west
    spans = {}
    for port in PORTS:
        fabric = [p for n, p in pins.items() if n.startswith("fab%d_" % port)]
        check(len(fabric) == 268, "port %d has %d fabric pins" % (port, len(fabric)))
        placed = [p for p in fabric if p["y"] is not None]
        for pin in placed:
            check(pin["box"][1] < TOLERANCE, "a fabric pin of port %d is not on the south edge" % port)
        if placed:
            spans[port] = (min(p["x"] for p in placed), max(p["x"] for p in placed))
            tile = tiles[port]
            check(spans[port][0] >= tile[0] - CHANNEL_MAX and spans[port][1] <= tile[2] + CHANNEL_MAX,
                  "the fabric pins of port %d are not below its tile" % port)
    for port in PORTS:
        if port < 7 and port in spans and port + 1 in spans:
            check(spans[port + 1][1] < spans[port][0], "fabric pins of ports %d and %d are out of order" % (port + 1, port))

    # Synchronisation unit and core clock on the notch, AHB-Lite and scan on the north edge
    for name, pin in pins.items():
        if pin["x"] is None:
            check(False, "%s has no place" % name)
            continue
        edges = pin["box"]
        if name.startswith("sync_") or name.startswith("core_"):
            on_notch = (-TOLERANCE < notch_x - edges[2] < NOTCH_SETBACK and edges[1] >= notch_y) or \
                       (-TOLERANCE < notch_y - edges[3] < NOTCH_SETBACK and edges[0] >= notch_x)
            check(on_notch, "%s is not on a notch edge" % name)
        elif name.startswith("ahb_") or name.startswith("scan_"):
            check(abs(edges[3] - height) < TOLERANCE and edges[2] <= notch_x, "%s is not on the north edge" % name)

    # Scan flops, with the spare flops told apart by their tied inputs and open output
    checker.section("scan flops")
    pin_net = {}
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            master = components.get(component, {}).get("master", "")
            if component == "PIN":
                continue
            if re.match(r"^TIE(HI|LO)", master) or (pin in OUTPUT_PINS and master not in sizes):
                drivers[net] = master
            else:
                loads.setdefault(net, []).append(component)

    def tied(component, pin):
        return re.match(r"^TIE(HI|LO)", drivers.get(pin_net.get((component, pin)), "")) is not None

    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    spares = [name for name in scan_flops if all(tied(name, pin) for pin in ("CLK", "SE", "SI", "D"))
              and not loads.get(pin_net.get((name, "QN")))]
    print("check_top_floorplan: spare flops: %d (clock, scan enable, scan input and data tied, output unloaded)"
          % len(spares))
    if nets:
        loose = [name for name in scan_flops if name not in spares and
                 (tied(name, "CLK") or tied(name, "SI") or (name, "SI") not in pin_net)]
        check(not loose, "%d scan flops are neither stitched nor spare: %s" % (len(loose), ", ".join(loose[:5])))
    else:
        check(False, "the DEF has no nets, so the scan flops cannot be told apart")

    # Routing layers
    checker.section("settings")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "the top does not route to M7")
    check(settings.get("MIN_ROUTING_LAYER") == "M2", "the top's lowest routing layer is not M2")

    checker.close()
    total = checker.passes + checker.failures
    if args.expect_fail is not None:
        if any(args.expect_fail in message for message in checker.messages):
            print("check_top_floorplan: PASS, the bad input fails with '%s'" % args.expect_fail)
            return 0
        print("check_top_floorplan: FAIL, no check failed with '%s'" % args.expect_fail)
        return 1
    if checker.failures:
        print("check_top_floorplan: FAIL, %d of %d checks" % (checker.failures, total))
        return 1
    print("check_top_floorplan: PASS, %d checks" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
