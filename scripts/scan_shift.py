#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import time

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THRESHOLD_FLAVOURS = ["R", "L", "SL"]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SHIFT_PERIOD_NS = 10
CHECKED_BITS = 64


def say(message):
    print(f"scan_shift: {message}", flush=True)


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.assigns = []


def bit_names(name, netlist):
    if name in netlist.buses:
        high, low = netlist.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# Verilog netlist reader for flat structural netlists
def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


def read_verilog(path):
    netlist = Netlist()
    tokens = list(verilog_tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while tokens[position] != ";":
            words.append(take())
        take()
        return words

    def net_bits(words):
        # Bits from the most significant down: names, selects, constants and concatenations
        if not words:
            return [None]
        if words[0] == "{" and words[-1] == "}":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                depth += {"{": 1, "}": -1}.get(word, 0)
                if word == "," and depth == 0:
                    bits += net_bits(part)
                    part = []
                else:
                    part.append(word)
            return bits + net_bits(part)
        name = words[0]
        if name.startswith("\\"):
            name = name[1:]
        constant = re.match(r"^(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", name)
        if constant and len(words) == 1:
            width = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = format(int(constant.group(3).replace("_", ""), base), f"0{width}b")[-width:]
            return [f"1'b{bit}" for bit in value]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if len(words) == 1:
            return bit_names(name, netlist)
        raise ValueError(f"{path}: cannot read the connection {' '.join(words)}")

    while position < len(tokens):
        word = take()
        if word == "module":
            if netlist.name:
                raise ValueError(f"{path}: more than one module; give a flat netlist")
            netlist.name = take()
            statement()
        elif word in ("input", "output", "inout", "wire"):
            words = statement()
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in [w.lstrip("\\") for w in words if w != ","]:
                if width:
                    netlist.buses[name] = width
                if word != "wire":
                    netlist.ports[name] = word
        elif word == "assign":
            words = statement()
            split = words.index("=")
            lefts, rights = net_bits(words[:split]), net_bits(words[split + 1:])
            if len(lefts) != len(rights):
                raise ValueError(f"{path}: assign {' '.join(words)} has sides of unequal width")
            netlist.assigns += list(zip(lefts, rights))
        elif word == "endmodule":
            break
        else:
            cell_type = word
            name = take().lstrip("\\")
            pins = {}
            if take() != "(":
                raise ValueError(f"{path}: cannot read the statement of {cell_type} {name}")
            while tokens[position] != ")":
                if tokens[position] == ",":
                    take()
                    continue
                if take() != ".":
                    raise ValueError(f"{path}: {name} has a connection by order")
                pin = take().lstrip("\\")
                take()
                depth = 1
                words = []
                while True:
                    token = take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        break
                    words.append(token)
                # A bus pin is taken to run from width - 1 down to 0
                bits = net_bits(words)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            take()
            take()
            netlist.cells[name] = (cell_type, pins)
    return netlist


# DEF reader: components and signal nets only
def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    netlist = Netlist()
    section = None
    words = []
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if section is None and not words:
                    if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = word
                        words = ["header"]
                        continue
                    if word == "DESIGN":
                        words = ["design"]
                        continue
                if not words and word == "END":
                    words = ["end"]
                    continue
                if words == ["end"]:
                    section = None
                    words = []
                    continue
                words.append(word)
                if word != ";":
                    continue
                if words[0] == "design":
                    netlist.name = words[1]
                elif words[0] == "header":
                    pass
                elif section == "COMPONENTS":
                    netlist.cells[def_unescape(words[1])] = (words[2], {})
                elif section == "PINS" and "SPECIAL" not in words:
                    name = def_unescape(words[1])
                    direction = words[words.index("DIRECTION") + 1].lower()
                    netlist.ports[name] = direction
                elif section == "NETS":
                    net = def_unescape(words[1])
                    index = 2
                    while index < len(words) and words[index] == "(":
                        component, pin = def_unescape(words[index + 1]), words[index + 2]
                        if component == "PIN":
                            if pin != net:
                                netlist.assigns.append((pin, net) if netlist.ports.get(pin) == "output" else (net, pin))
                        else:
                            netlist.cells[component][1][pin] = net
                        index += 4
                words = []

    # Gather port bits into buses
    ports = {}
    for name, direction in netlist.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            high, low = netlist.buses.get(base, (index, index))
            netlist.buses[base] = (max(high, index), min(low, index))
            ports[base] = direction
        else:
            ports[name] = direction
    netlist.ports = ports

    # Physical cells have no signal pins
    netlist.cells = {name: cell for name, cell in netlist.cells.items() if cell[1]}
    return netlist


def identifier(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def verilog_name(name, netlist):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in netlist.buses:
        return name
    if name in ("1'b0", "1'b1"):
        return name
    return identifier(name)


def write_verilog(netlist, path):
    declared = set()
    lines = [f"module {netlist.name} ({', '.join(netlist.ports)});"]
    for name, direction in netlist.ports.items():
        width = f" [{netlist.buses[name][0]}:{netlist.buses[name][1]}]" if name in netlist.buses else ""
        lines.append(f"  {direction}{width} {verilog_name(name, netlist)};")
        declared.update(bit_names(name, netlist))
    for name, (high, low) in netlist.buses.items():
        if name not in netlist.ports:
            lines.append(f"  wire [{high}:{low}] {verilog_name(name, netlist)};")
            declared.update(bit_names(name, netlist))
    nets = set()
    for _, pins in netlist.cells.values():
        nets.update(net for net in pins.values() if net)
    for left, right in netlist.assigns:
        nets.update((left, right))
    for net in sorted(nets - declared):
        if net not in ("1'b0", "1'b1"):
            lines.append(f"  wire {verilog_name(net, netlist)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {verilog_name(left, netlist)} = {verilog_name(right, netlist)};")
    for name, (cell_type, pins) in netlist.cells.items():
        connections = ", ".join(f".{identifier(pin)}({verilog_name(net, netlist) if net else ''})"
                                for pin, net in pins.items())
        lines.append(f"  {cell_type} {verilog_name(name, netlist)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Partitions and macros
def flatten(netlist, partitions):
    """Replaces every instance of a partition by its cells, named instance/cell."""
    instances = {}
    for instance, (cell_type, pins) in list(netlist.cells.items()):
        if cell_type not in partitions:
            continue
        partition = partitions[cell_type]
        port_bits = {bit for name in partition.ports for bit in bit_names(name, partition)}
        strange = sorted(set(pins) - port_bits)
        if strange:
            raise ValueError(f"{instance}: pin {strange[0]} is no port of {cell_type}")

        def inner(net):
            if net is None or net in ("1'b0", "1'b1"):
                return net
            if net in port_bits:
                return pins.get(net) or f"{instance}/{net}"
            return f"{instance}/{net}"

        del netlist.cells[instance]
        for name, (inner_type, inner_pins) in partition.cells.items():
            netlist.cells[f"{instance}/{name}"] = (inner_type, {pin: inner(net) for pin, net in inner_pins.items()})
        netlist.assigns += [(inner(left), inner(right)) for left, right in partition.assigns]
        instances[instance] = cell_type
    return instances


def read_lef_pins(path):
    macros = {}
    macro = pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro[pin] = "input"
            elif words[0] == "DIRECTION" and pin:
                macro[pin] = words[1].lower()
            elif words[0] == "USE" and pin and words[1].upper() in ("POWER", "GROUND"):
                del macro[pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def write_stubs(netlist, outputs, lefs, path):
    """Writes a module for every macro type, with its outputs at 0, and returns their outputs."""
    macro_pins = {}
    for lef in lefs:
        macro_pins.update(read_lef_pins(lef))
    used = {}
    for name, (cell_type, pins) in list(netlist.cells.items()):
        if base_type(cell_type) in outputs:
            continue
        if not any(pins.values()):
            del netlist.cells[name]
            continue
        used.setdefault(cell_type, set()).update(pins)
    lines = []
    for cell_type in sorted(used):
        if cell_type not in macro_pins:
            raise ValueError(f"no LEF gives the pins of macro {cell_type} (give --macro-lef)")
        pins = macro_pins[cell_type]
        missing = sorted(used[cell_type] - set(pins))
        if missing:
            raise ValueError(f"macro {cell_type} has no pin {missing[0]} in its LEF")
        lines.append(f"module {cell_type} ({', '.join(identifier(pin) for pin in pins)});")
        lines += [f"  {direction} {identifier(pin)};" for pin, direction in pins.items()]
        lines += [f"  assign {identifier(pin)} = 1'b0;" for pin, direction in pins.items() if direction == "output"]
        lines.append("endmodule")
        lines.append("")
    if lines:
        with open(path, "w") as out:
            out.write("\n".join(lines))
    return {cell_type: {pin for pin, direction in macro_pins[cell_type].items() if direction == "output"}
            for cell_type in sorted(used)}


# Cell models in every threshold flavour
def cell_models(work):
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise FileNotFoundError(f"no cell models in {source}")
    text = "".join(open(path).read() for path in files)
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        pins = re.findall(r"^\s*output\s+([\w\s,]+);", match.group(2), flags=re.M)
        outputs[match.group(1)] = {pin.strip() for group in pins for pin in group.split(",")}

    # The flavours share their function, so the regular models are copied
    # under the low and super-low threshold names. The primitives are
    # guarded by defines and are compiled once.
    paths = []
    for flavour in THRESHOLD_FLAVOURS:
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as out:
            out.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
        paths.append(path)
    return paths, outputs


def read_netlist(path):
    return read_def(path) if path.endswith(".def") else read_verilog(path)


def base_type(cell_type):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell_type)


# Structure of the chains
def connectivity(netlist, outputs):
    drivers = {}
    for name, (cell_type, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net and pin in outputs.get(base_type(cell_type), ()):
                drivers[net] = (name, pin)
    aliases = {left: right for left, right in netlist.assigns}
    return drivers, aliases


def clock_source(netlist, drivers, aliases, net):
    for _ in range(100):
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return net
        cell, _ = drivers[net]
        cell_type, pins = netlist.cells[cell]
        if CLOCK_GATE.match(cell_type):
            net = pins.get("CLK")
        elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
            net = pins.get("A")
        else:
            return f"{cell} ({cell_type})"
    return net


def spare_flops(netlist, drivers, aliases, flops):
    """Flops whose clock, scan enable, scan input and data are tied and whose output is unloaded."""
    uses = {}
    for _, pins in netlist.cells.values():
        for net in pins.values():
            if net:
                uses[net] = uses.get(net, 0) + 1
    for left, right in netlist.assigns:
        uses[left] = uses.get(left, 0) + 1
        uses[right] = uses.get(right, 0) + 1
    for name, direction in netlist.ports.items():
        if direction != "input":
            for bit in bit_names(name, netlist):
                uses[bit] = uses.get(bit, 0) + 1

    def tied(net):
        for _ in range(100):
            if net not in aliases:
                break
            net = aliases[net]
        if net in ("1'b0", "1'b1"):
            return True
        return net in drivers and bool(TIE_CELL.match(netlist.cells[drivers[net][0]][0]))

    spares = []
    for name in flops:
        pins = netlist.cells[name][1]
        output = pins.get("QN")
        if all(tied(pins.get(pin)) for pin in ("CLK", "SE", "SI", "D")) and (not output or uses.get(output) == 1):
            spares.append(name)
    return spares


def trace_chain(netlist, drivers, aliases, chain):
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, f"loop at net {net}"
        seen.add(net)
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions, None
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        cell, pin = drivers[net]
        cell_type, pins = netlist.cells[cell]
        if SCAN_FLOP.match(cell_type):
            flops.append(cell)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif BUFFER.match(cell_type):
            net = pins.get("A")
        elif INVERTER.match(cell_type):
            inversions += 1
            net = pins.get("A")
        else:
            return flops, inversions, f"net {net} is driven by {cell} ({cell_type}), not a flop or repeater"
        if net is None:
            return flops, inversions, f"scan input of {cell} is open"


def placement(flops, instances):
    if not instances:
        return ""
    count = {}
    for name in flops:
        instance = name.split("/", 1)[0]
        place = instance if instance in instances and "/" in name else "top"
        count[place] = count.get(place, 0) + 1
    return " (" + ", ".join(f"{place} {number}" for place, number in count.items()) + ")"


# Bench and stimulus
def write_bench(netlist, work, chains, clocks, cycles):
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    lines = [
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  logic [{chains - 1}:0] stimulus [{cycles}];",
        "  logic shift_clock;",
    ]
    for name, direction in netlist.ports.items():
        width = f"[{netlist.buses[name][0]}:{netlist.buses[name][1]}] " if name in netlist.buses else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines.append("")
    lines.append("  // Tie the inputs for shift mode")
    for name in inputs:
        if name in clocks or name.endswith("_clk"):
            lines.append(f"  assign {name} = shift_clock;")
        elif name in ("scan_en", "scan_mode") or name.endswith("_rst_n"):
            lines.append(f"  assign {name} = '1;")
        elif name != "scan_in":
            lines.append(f"  assign {name} = '0;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    lines.append(f"  {netlist.name} dut (\n{connections}\n  );")
    lines += [
        "",
        "  // Sample the outputs and drive the inputs while the clock is low",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    shift_clock = 1'b0;",
        "    scan_in = '0;",
        f"    #({SHIFT_PERIOD_NS / 2});",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $display(\"scan_out %0d %b\", cycle, scan_out);",
        "      scan_in = stimulus[cycle];",
        f"      #({SHIFT_PERIOD_NS / 2}) shift_clock = 1'b1;",
        f"      #({SHIFT_PERIOD_NS / 2}) shift_clock = 1'b0;",
        "    end",
        "    $display(\"scan_shift_tb done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def compare(chain, observed, pattern, length, inversions):
    """Returns an error text, or None when the pattern came out after length cycles."""
    flip = inversions % 2
    expected = "".join(str(bit ^ flip) for bit in pattern)
    window = observed[length:length + CHECKED_BITS]
    if window == expected[:CHECKED_BITS]:
        return None
    unknown = sum(1 for bit in window if bit not in "01")
    # Look for the pattern at another delay or polarity to help the diagnosis
    for delay in range(len(observed) - CHECKED_BITS + 1):
        for polarity in (0, 1):
            shifted = "".join(str(bit ^ polarity) for bit in pattern[:CHECKED_BITS])
            if observed[delay:delay + CHECKED_BITS] == shifted:
                return (f"chain {chain}: the pattern came out after {delay} cycles"
                        f"{', inverted' if polarity else ''}, where it should come out after {length}"
                        f"{' and inverted' if flip else ''}")
    return f"chain {chain}: the pattern did not come out ({unknown} of {len(window)} bits unknown)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist, Verilog (.v) or DEF (.def)")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIM_COMMAND", ""),
                        help="simulator command, with {filelist} and {top} in it (default: $SCAN_SIM_COMMAND)")
    parser.add_argument("--chain-clocks", default="core_clk,rx_clk,tx_clk",
                        help="clock port of each chain, in chain order")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="flatten every instance of MODULE with its stitched netlist (Verilog or DEF)")
    parser.add_argument("--macro-lef", action="append", default=[], metavar="LEF",
                        help="LEF with the pins of macros that are no partition")
    parser.add_argument("--work", default=os.path.join(PROJECT_ROOT, "build/checks/scan_shift"))
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="open the scan input of the middle flop of this chain in the simulated copy")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check fails")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    args = parser.parse_args()

    failures = run(args)
    for failure in failures:
        say(f"error: {failure}")
    if args.expect_fail:
        if failures:
            say(f"PASS: the check failed as expected ({len(failures)} failures)")
            return 0
        say("FAIL: the check passed where it should have failed")
        return 1
    if failures:
        say(f"FAIL: {len(failures)} failures")
        return 1
    say("PASS")
    return 0


def run(args):
    failures = []
    chain_clocks = args.chain_clocks.split(",")
    if not args.simulator:
        return ["no simulator command (give --simulator or set SCAN_SIM_COMMAND)"]
    if not os.path.isfile(args.netlist):
        return [f"no netlist at {args.netlist}"]

    # Read the netlist and flatten the partitions into it
    started = time.time()
    say(f"reading {args.netlist}")
    try:
        netlist = read_netlist(args.netlist)
        partitions = {}
        for entry in args.partition:
            module, _, path = entry.partition("=")
            if not os.path.isfile(path):
                return [f"no netlist of {module} at {path}"]
            say(f"reading {path} for {module}")
            partitions[module] = read_netlist(path)
            if partitions[module].name != module:
                return [f"{path} holds {partitions[module].name}, not {module}"]
        instances = flatten(netlist, partitions)
    except ValueError as error:
        return [str(error)]
    for module in partitions:
        placed = [name for name, cell_type in instances.items() if cell_type == module]
        if not placed:
            return [f"{netlist.name} holds no instance of {module}"]
        say(f"flattened {len(placed)} instances of {module} ({len(partitions[module].cells)} cells each)")
    design = netlist.name + (f"_broken{args.break_chain}" if args.break_chain is not None else "")
    work = os.path.abspath(os.path.join(args.work, design))
    os.makedirs(work, exist_ok=True)
    models, outputs = cell_models(work)

    # Stand in for the other macros
    stubs = os.path.join(work, "macros.v")
    try:
        macros = write_stubs(netlist, outputs, args.macro_lef, stubs)
    except (ValueError, OSError) as error:
        return [str(error)]
    if macros:
        say(f"macros {', '.join(macros)} are simulated with their outputs at 0")
        models.append(stubs)
        outputs.update(macros)
    drivers, aliases = connectivity(netlist, outputs)
    scan_flops = [name for name, (cell_type, _) in netlist.cells.items() if SCAN_FLOP.match(cell_type)]
    plain_flops = [name for name, (cell_type, _) in netlist.cells.items() if PLAIN_FLOP.match(cell_type)]
    say(f"{netlist.name}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, "
        f"{len(plain_flops)} other sequential cells")

    # Leave the spare flops out of the domains and chains
    spares = set(spare_flops(netlist, drivers, aliases, scan_flops))
    scan_flops = [name for name in scan_flops if name not in spares]
    say(f"spare flops: {len(spares)} (clock, scan enable, scan input and data tied, output unloaded)")

    # Count each clock domain's scan flops
    domain_count = {clock: 0 for clock in chain_clocks}
    strays = {}
    for name in scan_flops:
        source = clock_source(netlist, drivers, aliases, netlist.cells[name][1].get("CLK"))
        if source in domain_count:
            domain_count[source] += 1
        else:
            strays.setdefault(source, []).append(name)
    for source, names in strays.items():
        failures.append(f"{len(names)} scan flops are clocked from {source}, which has no chain, {names[0]} first")

    # Break one connection in the copy
    if args.break_chain is not None:
        flops, _, problem = trace_chain(netlist, drivers, aliases, args.break_chain)
        if problem or not flops:
            return [f"cannot break chain {args.break_chain}: {problem or 'it holds no flop'}"]
        victim = flops[len(flops) // 2]
        netlist.cells[victim][1]["SI"] = None
        say(f"opened the scan input of {victim}, flop {len(flops) // 2} of chain {args.break_chain}")
        drivers, aliases = connectivity(netlist, outputs)

    # Trace every chain back from its scan output
    # A clock with several chains is checked on their sum, and each of its
    # chains is shifted for the length that was traced.
    shared = [clock for clock in domain_count if chain_clocks.count(clock) > 1]
    traced = {clock: 0 for clock in shared}
    chains = []
    chained = set()
    for chain, clock in enumerate(chain_clocks):
        flops, inversions, problem = trace_chain(netlist, drivers, aliases, chain)
        chained.update(flops)
        length = len(flops) if clock in shared else domain_count[clock]
        if problem:
            failures.append(f"chain {chain} ({clock}): {problem}")
        elif len(flops) != length:
            failures.append(f"chain {chain} ({clock}): {len(flops)} flops, but the domain holds {length}")
        else:
            wrong = [name for name in flops
                     if clock_source(netlist, drivers, aliases, netlist.cells[name][1].get("CLK")) != clock]
            if wrong:
                failures.append(f"chain {chain} ({clock}): {len(wrong)} flops of another clock, {wrong[0]} first")
        parity = "inverts" if inversions % 2 else "keeps the polarity"
        found = f"{len(flops)} traced{'' if problem else f', {parity}'}{placement(flops, instances)}"
        if clock in shared:
            traced[clock] += len(flops)
            say(f"chain {chain} ({clock}): {found}")
        else:
            say(f"chain {chain} ({clock}): {length} scan flops in the domain, {found}")
        chains.append((chain, length, None if problem else inversions))
    for clock in shared:
        numbers = ",".join(str(chain) for chain, name in enumerate(chain_clocks) if name == clock)
        say(f"{clock}: chains {numbers} hold {traced[clock]} scan flops, the domain {domain_count[clock]}")
        if traced[clock] != domain_count[clock]:
            failures.append(f"{clock}: chains {numbers} hold {traced[clock]} flops, "
                            f"but the domain holds {domain_count[clock]}")
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, {unchained[0]} first")
    if plain_flops:
        say(f"note: {len(plain_flops)} sequential cells have no scan input, {plain_flops[0]} first")

    # Write the copy, the stimulus and the bench
    cycles = max(length for _, length, _ in chains) + CHECKED_BITS + 1
    copy = os.path.join(work, "netlist.v")
    write_verilog(netlist, copy)
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    with open(os.path.join(work, "stimulus.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    bench = write_bench(netlist, work, len(chains), chain_clocks, cycles)
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write("\n".join(models + [copy, bench]) + "\n")

    # Simulate
    command = args.simulator.format(filelist="files.f", top="scan_shift_tb")
    say(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns: {command}")
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return failures + [f"the simulation took more than {args.timeout} s"]
    except FileNotFoundError as error:
        return failures + [f"the simulator cannot start: {error}"]
    output = open(log_path).read()
    if result.returncode != 0 or "scan_shift_tb done" not in output:
        tail = "\n".join(output.splitlines()[-15:])
        return failures + [f"the simulation ended with exit code {result.returncode} (log {log_path}):\n{tail}"]
    say(f"simulated, {time.time() - started:.1f} s since the netlist was read")

    # Compare each chain's output with its input pattern
    observed = ["" for _ in chains]
    for match in re.finditer(r"^scan_out (\d+) ([01xzXZ]+)$", output, flags=re.M):
        bits = match.group(2).lower()
        for chain in range(len(chains)):
            observed[chain] += bits[len(bits) - 1 - chain]
    for chain, length, inversions in chains:
        if len(observed[chain]) != cycles:
            failures.append(f"chain {chain}: {len(observed[chain])} samples of {cycles}")
            continue
        error = compare(chain, observed[chain], patterns[chain], length,
                        inversions if inversions is not None else 0)
        if error:
            failures.append(error)
        else:
            say(f"chain {chain}: {CHECKED_BITS} bits came out after {length} cycles as shifted in")

    return failures


if __name__ == "__main__":
    sys.exit(main())
