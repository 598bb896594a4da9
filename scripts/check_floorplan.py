#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition."""

import argparse
import glob
import os
import re
import sys

# Pin sides of seg_port, by port name
EDGE_RULES = [
    (r"^(rx|tx)_", "west"),
    (r"^fab_", "south"),
    (r"^(buf_|hist_|reg_|tod|core_|scan_)", "east"),
]
CHAIN_CLOCKS = ["core_clk", "rx_clk", "tx_clk"]
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(path):
    """Yields (section, words) for each statement ending in ';'."""
    sections = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
    section = None
    words = []
    closing = False
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if closing:
                    closing = False
                    if word == section:
                        section = None
                    continue
                if not words and word == "END":
                    closing = True
                    continue
                if not words and section is None and word in sections:
                    section = word
                    continue
                words.append(word)
                if word == ";":
                    yield section, words
                    words = []


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, y))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            location = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (float(words[i + 2]), float(words[i + 3]))
            design["components"][name] = {"master": master, "location": location}
        elif section == "PINS" and words[0] == "-":
            pin = {"layer": None, "location": None, "direction": None}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[i + 1]
                elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    pin["location"] = (float(words[i + 2]), float(words[i + 3]))
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "NET":
                    pin["net"] = words[i + 1]
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            layers = set(words[j + 1] for j, w in enumerate(words) if w in ("ROUTED", "NEW") and j + 1 < len(words))
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, info in design["nets"].items():
            for component, pin in info["connections"]:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = design["components"][component]["master"]
                direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def clock_port(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(50):
            if net is None or net not in self.drivers:
                return None
            component, pin = self.drivers[net]
            if component == "PIN":
                return pin
            through = "CLK" if self.master(component).startswith("ICG") else "A"
            net = self.pin_net.get((component, through))
        return None

    def tied(self, net):
        driver = self.drivers.get(net)
        return driver is not None and driver[0] != "PIN" and bool(TIE_CELL.match(self.master(driver[0])))

    def spare_flop(self, flop):
        if not all(self.tied(self.pin_net.get((flop, pin))) for pin in ("CLK", "SE", "SI", "D")):
            return False
        return not self.loads.get(self.pin_net.get((flop, "QN")))

    def source_flop(self, net):
        for _ in range(20):
            if net is None or net not in self.drivers:
                return None
            component, pin = self.drivers[net]
            if component == "PIN":
                return None
            if SCAN_FLOP.match(self.master(component)):
                return component
            if not REPEATER.match(self.master(component)):
                return None
            net = self.pin_net.get((component, "A"))
        return None

    def scan_loads(self, net):
        """Scan inputs and ports reached from a net through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif SCAN_FLOP.match(self.master(component)) and pin == "SI":
                    found.append((component, pin))
                elif REPEATER.match(self.master(component)):
                    output = self.pin_net.get((component, "Y"))
                    if output:
                        pending.append(output)
        return found


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's three thresholds)")
    parser.add_argument("--utilization", type=float, default=56.0, help="utilization target, percent")
    parser.add_argument("--least-utilization", type=float, default=52.0, help="lowest utilization taken as sized right")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only where a failed check's message starts with TEXT (a bad input)")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            failures.append(message)

    for path in (arguments.def_file, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    lefs = arguments.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lefs:
        print("FAIL: no cell LEF found")
        return 1

    print(f"Reading {arguments.def_file}")
    macros = read_lef_macros(lefs)
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    units = design["units"]
    die = design["die"]
    check(die is not None and design["rows"], "the DEF has a die and rows")
    if failures:
        return 1

    # Utilization of the core by standard cells
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = min((r[1] - design["rows"][0][1] for r in design["rows"] if r[1] > design["rows"][0][1]), default=270)
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1]) / units ** 2
    cell_area = 0.0
    block_macros = []
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master not in macros:
            unknown.add(master)
            continue
        if macros[master]["class"] == "BLOCK":
            block_macros.append(name)
        if NOT_COUNTED.match(master):
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
    check(not unknown, f"every cell has a LEF view ({len(unknown)} without: {sorted(unknown)[:5]})")
    utilization = 100.0 * cell_area / core_area
    check(arguments.least_utilization <= utilization <= arguments.utilization,
          f"utilization {utilization:.1f} % lies within {arguments.least_utilization:.0f} to "
          f"{arguments.utilization:.0f} % ({cell_area:.0f} um2 of cells in {core_area:.0f} um2)")
    unplaced = [n for n, c in design["components"].items() if c["location"] is None]
    check(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")

    # Macros
    if block_macros:
        print(f"note: {len(block_macros)} macros found, whose orientation and keep-outs this check does not cover")
        failures.append("macros present")
    else:
        print("note: no macros, so no orientation or keep-out to check")

    # Pin sides and order
    wrong_side = []
    sides = {}
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        edge = edge_of(pin["location"], die)
        sides[name] = edge
        wanted = next((side for pattern, side in EDGE_RULES if re.search(pattern, name)), None)
        if wanted is None:
            if pin.get("net") not in ("VDD", "VSS") and name not in ("VDD", "VSS"):
                wrong_side.append(f"{name} has no rule")
        elif edge != wanted:
            wrong_side.append(f"{name} on the {edge} edge, not {wanted}")
    check(not wrong_side, f"every signal pin is on its edge ({len(wrong_side)} not: {wrong_side[:5]})")

    def y_of(name):
        return design["pins"][name]["location"][1]

    rx_bus = [n for n in design["pins"] if re.match(r"^rx_(data|valid|parity)", n)]
    tx_bus = [n for n in design["pins"] if re.match(r"^tx_(data|valid|parity)", n)]
    if rx_bus and tx_bus and "rx_clk" in design["pins"] and "tx_clk_fwd" in design["pins"]:
        check(min(y_of(n) for n in rx_bus) > max(y_of(n) for n in tx_bus), "the RX group lies above the TX group")
        for clock, bus in (("rx_clk", rx_bus), ("tx_clk_fwd", tx_bus)):
            above = sum(1 for n in bus if y_of(n) > y_of(clock))
            check(abs(2 * above - len(bus)) <= 2, f"{clock} lies in the middle of its bus ({above} of {len(bus)} above)")
        for bus_name in ("rx_data", "tx_data"):
            bits = sorted((bus_order(n)[1], y_of(n)) for n in design["pins"] if bus_order(n)[0] == bus_name)
            check(all(a[1] < b[1] for a, b in zip(bits, bits[1:])), f"{bus_name} runs in the framer's order, bit 0 to the south")
    else:
        check(False, "the line buses and their clocks have pins")

    # Routing layers
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    check((lowest, highest) == ("M2", "M6"), f"the flow routes signals on {lowest} to {highest} (wanted M2 to M6)")
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 99
    high_pins = [n for n, p in design["pins"].items() if not 2 <= layer_number(p["layer"]) <= 6]
    check(not high_pins, f"every pin lies on M2 to M6 ({len(high_pins)} not: {high_pins[:5]})")
    high_wires = [n for n, info in design["nets"].items() if any(layer_number(l) > 6 for l in info["layers"])]
    check(not high_wires, f"no signal wire above M6 ({len(high_wires)} nets)")
    supply_pins = {p["layer"] for n, p in design["pins"].items() if n.startswith(("VDD", "VSS"))}
    check(supply_pins == {"M6"}, f"the supply pins lie on M6 (found {sorted(supply_pins)})")

    # Scan chains
    netlist = Netlist(design, macros)
    flops = [n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])]

    # Leave out spare flops, told by their tied inputs and open output
    spares = {flop for flop in flops if netlist.spare_flop(flop)}
    flops = [flop for flop in flops if flop not in spares]
    print(f"note: spare flops: {len(spares)} (clock, scan enable, scan input and data tied, output unloaded)")
    plain = [n for n, c in design["components"].items() if re.match(r"^DFFHQN", c["master"])]
    check(not plain, f"every flop with a scan twin is a scan flop ({len(plain)} are not)")
    domain = {flop: netlist.clock_port(flop) for flop in flops}
    first_stages = set()
    for flop in flops:
        source = netlist.source_flop(netlist.pin_net.get((flop, "D")))
        if source and domain[source] != domain[flop]:
            first_stages.add(flop)
    print(f"note: {len(flops)} scan flops, {len(first_stages)} synchroniser first stages")

    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{index}]"
        start = next((net for net, info in design["nets"].items() if ("PIN", port) in info["connections"]), None)
        chain = []
        problems = []
        net = start
        while net is not None and len(chain) <= len(flops):
            targets = netlist.scan_loads(net)
            scan_inputs = [t for t in targets if t[1] == "SI"]
            ports = [t[1] for t in targets if t[0] == "PIN"]
            if f"scan_out[{index}]" in ports and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                problems.append(f"after {chain[-1] if chain else port} the chain reaches {len(scan_inputs)} scan inputs")
                break
            flop = scan_inputs[0][0]
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
        else:
            problems.append("the chain does not reach its scan output")
        foreign = [f for f in chain if domain[f] != clock]
        if foreign:
            problems.append(f"{len(foreign)} flops of other clocks")
        if chain and chain[-1] in first_stages:
            problems.append(f"it ends on a synchroniser's first stage, {chain[-1]}")
        chained.update(chain)
        check(chain and not problems,
              f"chain {index} ({clock}) runs from {port} to scan_out[{index}] through {len(chain)} flops"
              + (": " + "; ".join(problems) if problems else ""))
    left_out = [f for f in flops if f not in chained]
    check(not left_out, f"every scan flop is in a chain ({len(left_out)} are not)")

    print(f"{len(failures) == 0 and 'PASS' or 'FAIL'}: {len(failures)} checks failed")
    if arguments.expect_fail:
        caught = any(message.startswith(arguments.expect_fail) for message in failures)
        print(f"{'PASS' if caught else 'FAIL'}: the bad input {'fails' if caught else 'does not fail'} "
              f"'{arguments.expect_fail}'")
        return 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
