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

    def net_name(words):
        # A single bit: name, name[index], an escaped name or a constant
        if not words:
            return None
        name = words[0]
        if name.startswith("\\"):
            name = name[1:]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{name}[{words[2]}]"
        if len(words) == 1:
            return name
        raise ValueError(f"{path}: connection {' '.join(words)} is not a single bit")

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
            netlist.assigns.append((net_name(words[:split]), net_name(words[split + 1:])))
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
                pin = take()
                take()
                depth = 1
                words = []
                while True:
                    token = take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        break
                    words.append(token)
                pins[pin] = net_name(words)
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


def verilog_name(name, netlist):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if re.match(r"^[A-Za-z_][\w$]*$", name) or (match and match.group(1) in netlist.buses):
        return name
    if name in ("1'b0", "1'b1"):
        return name
    return f"\\{name} "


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
        connections = ", ".join(f".{pin}({verilog_name(net, netlist) if net else ''})" for pin, net in pins.items())
        lines.append(f"  {cell_type} {verilog_name(name, netlist)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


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

    # Read the netlist
    started = time.time()
    say(f"reading {args.netlist}")
    netlist = read_def(args.netlist) if args.netlist.endswith(".def") else read_verilog(args.netlist)
    design = netlist.name + (f"_broken{args.break_chain}" if args.break_chain is not None else "")
    work = os.path.abspath(os.path.join(args.work, design))
    os.makedirs(work, exist_ok=True)
    models, outputs = cell_models(work)
    drivers, aliases = connectivity(netlist, outputs)
    scan_flops = [name for name, (cell_type, _) in netlist.cells.items() if SCAN_FLOP.match(cell_type)]
    plain_flops = [name for name, (cell_type, _) in netlist.cells.items() if PLAIN_FLOP.match(cell_type)]
    say(f"{netlist.name}: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, "
        f"{len(plain_flops)} other sequential cells")

    # Count each clock domain's scan flops
    domain_count = {clock: 0 for clock in chain_clocks}
    for name in scan_flops:
        source = clock_source(netlist, drivers, aliases, netlist.cells[name][1].get("CLK"))
        if source in domain_count:
            domain_count[source] += 1
        else:
            failures.append(f"{name} is clocked from {source}, which has no chain")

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
    chains = []
    chained = set()
    for chain, clock in enumerate(chain_clocks):
        flops, inversions, problem = trace_chain(netlist, drivers, aliases, chain)
        chained.update(flops)
        length = domain_count[clock]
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
        say(f"chain {chain} ({clock}): {length} scan flops in the domain, "
            f"{len(flops)} traced{'' if problem else f', {parity}'}")
        chains.append((chain, length, None if problem else inversions))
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
