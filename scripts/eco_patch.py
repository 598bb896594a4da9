#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
CLOCK_PINS = ("CLK",)


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions, output functions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            stateful = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or "is_macro_cell" in body
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                pin_name = pin.group(2)
                pins[pin_name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output" and function:
                    functions[pin_name] = function.group(1)
            if name in cells:
                continue
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            # A clock gate's enable is an endpoint, and its gated clock is
            # simulated as the clock gated by a value of the gate's own, so
            # that the clones that the tree made of it compare equal.
            if "clock_gating_integrated_cell" in body:
                cells[name] = {"pins": pins, "functions": {}, "kind": "gate"}
            elif not stateful and outputs and all(pin in functions for pin in outputs):
                cells[name] = {"pins": pins, "functions": {pin: compile_function(functions[pin]) for pin in outputs},
                               "kind": "logic"}
            else:
                cells[name] = {"pins": pins, "functions": {}, "kind": "state"}
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in Liberty")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()*&+|^']|\S", expression)
    python = []
    for token in tokens:
        if token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "^":
            python.append("^")
        elif token == "!":
            python.append("~")
        elif token in ("(", ")"):
            python.append(token)
        elif token == "'":
            fail(f"postfix negation in function {expression}")
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "MASK")
        elif re.match(r"[A-Za-z_]", token):
            python.append(f"v[{token!r}]")
        else:
            fail(f"unknown token {token} in function {expression}")
    source = " ".join(python)
    return eval(f"lambda v: ({source}) & MASK", {"MASK": MASK})


# Gate-level Verilog: ports, bus ranges and instances with their pin bits
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        fail(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]
    statements = split_statements(body)
    ranges = {}
    ports = {}
    instances = []
    assigns = []
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [name.strip() for name in match.group(5).split(",") if name.strip()]
            for name in names:
                name = unescape(name)
                if match.group(2):
                    ranges[name] = (int(match.group(3)), int(match.group(4)))
                if keyword != "wire":
                    ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            depth = 1
            index = pin.end()
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            pins[pin.group(1)] = connections[pin.end():index - 1].strip()
        instances.append((master, name, pins))
    netlist = {"ranges": ranges, "ports": ports, "instances": {}, "assigns": []}
    for master, name, pins in instances:
        netlist["instances"][name] = {"master": master,
                                      "pins": {pin: expand(expression, ranges) for pin, expression in pins.items()}}
    for left, right in assigns:
        netlist["assigns"].append((expand(left, ranges), expand(right, ranges)))
    return netlist


def split_statements(body):
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Bits of a connection, most significant first
def expand(expression, ranges):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_concat(inner):
            bits.extend(expand(part, ranges))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if expression.startswith("\\"):
        return [unescape(expression)]
    select = re.match(r"([\w$]+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
    if select:
        name = select.group(1)
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if expression in ranges:
        high, low = ranges[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def split_concat(inner):
    parts = []
    depth = 0
    current = ""
    for char in inner:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def port_bits(netlist, direction):
    bits = []
    for name, kind in netlist["ports"].items():
        if kind != direction:
            continue
        if name in netlist["ranges"]:
            high, low = netlist["ranges"][name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def pin_bits(instance, pin):
    bits = instance["pins"][pin]
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


# Registers and clock gates by their RTL names
def registers_by_name(netlist, cells, name):
    result = {}
    for inst_name, instance in netlist["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None or cell["kind"] == "logic" or not instance["pins"]:
            continue
        register = register_name(inst_name)
        if register in result:
            fail(f"{name}: {inst_name} and {result[register]} share the name {register}")
        result[register] = inst_name
    return result


# Synthesis names a register after its RTL name and the kind of flop that
# it inferred, which an edit of its logic can change.
def register_name(name):
    return name.split("$")[0]


# The tree's clones of a clock gate are named clone_N_ and the gate's name
# with its separators as underscores.
def gate_name(name):
    return re.sub(r"[^A-Za-z0-9]", "_", re.sub(r"^clone_\d+_", "", name))


def random_value(key):
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# Simulate every net from random source values, named alike in both netlists
def simulate(netlist, cells, name, sources):
    driver = {}
    values = {"1'b0": 0, "1'b1": MASK}
    support = {"1'b0": 0, "1'b1": 0}

    def source(bit, key):
        index = sources.setdefault(key, len(sources))
        values[bit] = random_value(key)
        support[bit] = 1 << index
    logic = []
    for bit in port_bits(netlist, "input"):
        source(bit, "port " + bit)
        driver[bit] = ("port", bit)
    for inst_name, instance in netlist["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            if instance["pins"]:
                fail(f"{name}: no Liberty for {instance['master']} ({inst_name})")
            continue
        for pin in instance["pins"]:
            if pin not in cell["pins"]:
                fail(f"{name}: {instance['master']} has no pin {pin}")
        if cell["kind"] == "gate":
            logic.append(inst_name)
            for _, bit in pin_bits(instance, "GCLK"):
                driver[bit] = (inst_name, "GCLK")
        elif cell["kind"] == "logic":
            logic.append(inst_name)
            for pin, function in cell["functions"].items():
                if pin in instance["pins"]:
                    for _, bit in pin_bits(instance, pin):
                        driver[bit] = (inst_name, pin)
        else:
            for pin, direction in cell["pins"].items():
                if direction == "output" and pin in instance["pins"]:
                    for pin_bit, bit in pin_bits(instance, pin):
                        source(bit, f"source {register_name(inst_name)}/{pin_bit}")
                        driver[bit] = (inst_name, pin_bit)
    for left, right in netlist["assigns"]:
        for target, source in zip(left, right):
            driver[target] = ("assign", source)
    loads = {}
    for inst_name, instance in netlist["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None:
            continue
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin in instance["pins"]:
                for pin_bit, bit in pin_bits(instance, pin):
                    loads.setdefault(bit, []).append((inst_name, pin_bit))
    # Evaluate the logic in order of its inputs
    # A floating input reads 0 here; the count is printed.
    floating = set()
    pending = {}
    order = []
    waiting_on = {}
    for inst_name in logic:
        instance = netlist["instances"][inst_name]
        cell = cells[instance["master"]]
        inputs = [instance["pins"][pin][0] for pin, direction in cell["pins"].items()
                  if direction == "input" and pin in instance["pins"]]
        unknown = [bit for bit in inputs if bit not in values]
        undriven = [bit for bit in unknown if bit not in driver]
        for bit in undriven:
            values[bit] = 0
            support[bit] = 0
            floating.add(bit)
        unknown = [bit for bit in unknown if bit not in undriven]
        pending[inst_name] = len(set(unknown))
        for bit in set(unknown):
            waiting_on.setdefault(bit, []).append(inst_name)
    ready = [inst_name for inst_name, count in pending.items() if count == 0]
    while ready:
        inst_name = ready.pop()
        order.append(inst_name)
        instance = netlist["instances"][inst_name]
        cell = cells[instance["master"]]
        inputs = {pin: values.get(instance["pins"][pin][0], 0) for pin, direction in cell["pins"].items()
                  if direction == "input" and pin in instance["pins"]}
        input_support = 0
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin in instance["pins"]:
                input_support |= support.get(instance["pins"][pin][0], 0)
        if cell["kind"] == "gate":
            bit = instance["pins"]["GCLK"][0]
            key = "gate " + gate_name(inst_name)
            values[bit] = inputs["CLK"] & random_value(key)
            support[bit] = support.get(instance["pins"]["CLK"][0], 0) | (1 << sources.setdefault(key, len(sources)))
            for waiter in waiting_on.get(bit, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
        for pin, function in cell["functions"].items():
            if pin not in instance["pins"]:
                continue
            bit = instance["pins"][pin][0]
            values[bit] = function(inputs)
            support[bit] = input_support
            for waiter in waiting_on.get(bit, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
        resolve_assigns(netlist, values, support, waiting_on, pending, ready)
    resolve_assigns(netlist, values, support, waiting_on, pending, ready)
    stuck = [inst_name for inst_name, count in pending.items() if count > 0]
    if stuck:
        fail(f"{name}: {len(stuck)} gates never evaluated (a loop), such as {stuck[:5]}")
    print(f"eco_patch: {name}: {len(order)} gates simulated, {len(floating)} floating inputs read as 0")
    return {"values": values, "support": support, "driver": driver, "loads": loads}


def resolve_assigns(netlist, values, support, waiting_on, pending, ready):
    for left, right in netlist["assigns"]:
        for target, source in zip(left, right):
            if target not in values and source in values:
                values[target] = values[source]
                support[target] = support.get(source, 0)
                for waiter in waiting_on.get(target, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)


# Endpoints: the inputs of registers, clock gates and blocks, and the outputs
def endpoints(netlist, cells):
    result = {}
    for inst_name, instance in netlist["instances"].items():
        cell = cells.get(instance["master"])
        if cell is None or cell["kind"] == "logic":
            continue
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin in instance["pins"]:
                for pin_bit, bit in pin_bits(instance, pin):
                    result[f"{register_name(inst_name)}/{pin_bit}"] = bit
    for bit in port_bits(netlist, "output"):
        result[f"port/{bit}"] = bit
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the ECO's new cells and nets")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoints that the layout changed on purpose (INST/PIN or port/NAME patterns)")
    parser.add_argument("--scan-master", default=r"DFFHQNx(\d)_ASAP7_75t_(\w+)=SDFHx\1_ASAP7_75t_\2")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="summary to write, as JSON")
    parser.add_argument("--list", required=True, help="new registers and cells to write, a line each")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"eco_patch: {len(cells)} cells from {len(args.lib)} Liberty files")
    new = read_netlist(args.new, args.top)
    start = read_netlist(args.start, args.top)
    print(f"eco_patch: {len(new['instances'])} instances in the new netlist, {len(start['instances'])} in the start")
    sources = {}
    new_sim = simulate(new, cells, "new", sources)
    start_sim = simulate(start, cells, "start", sources)

    # Compare each endpoint of the new netlist with the start's
    new_ends = endpoints(new, cells)
    start_ends = endpoints(start, cells)
    changed = []
    added = []
    for key, bit in sorted(new_ends.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore):
            continue
        if key not in start_ends:
            added.append(key)
            continue
        # A change that few random values reach still shows in the signals
        # that the endpoint depends on
        start_bit = start_ends[key]
        if new_sim["values"].get(bit) != start_sim["values"].get(start_bit) or \
                new_sim["support"].get(bit, 0) != start_sim["support"].get(start_bit, 0):
            changed.append(key)
    new_by_register = registers_by_name(new, cells, "new")
    start_by_register = registers_by_name(start, cells, "start")
    start_gates = {}
    for inst_name, instance in start["instances"].items():
        if cells.get(instance["master"], {}).get("kind") == "gate":
            start_gates.setdefault(gate_name(inst_name), []).append(inst_name)
    new_registers = sorted({new_by_register[key.rsplit("/", 1)[0]] for key in added if not key.startswith("port/")})
    removed_registers = sorted(start_by_register[name] for name in start_by_register
                               if name not in new_by_register
                               and cells[start["instances"][start_by_register[name]]["master"]]["kind"] == "state"
                               and not any(fnmatch.fnmatchcase(f"{name}/", pattern) for pattern in args.ignore))
    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} new ones on {len(new_registers)} new registers, "
          f"{len(removed_registers)} registers removed")
    for key in changed + added:
        print(f"eco_patch:   {'changed' if key in changed else 'new'} {key}")
    for name in removed_registers:
        print(f"eco_patch:   removed {name}")

    # Signals of the start that the new logic can reuse, by their values
    # A net driven by logic is preferred to a buffered copy of it.
    reuse = {}
    start_driver = start_sim["driver"]
    for bit, value in start_sim["values"].items():
        if bit.startswith("1'b") or value in (0, MASK):
            continue
        source = start_driver.get(bit)
        if source is None or source[0] == "assign":
            continue
        rank = 1
        if source[0] == "port":
            rank = 3
        elif source[0] in start["instances"]:
            master = start["instances"][source[0]]["master"]
            if re.match(r"(BUF|HB|INV)", master):
                rank = 2
            if master.startswith(("ICG", "DLL")):
                continue
        key = (value, start_sim["support"].get(bit, 0))
        if key not in reuse or rank < reuse[key][0]:
            reuse[key] = (rank, bit)

    # Walk the cone of each changed or new endpoint back to signals of the start
    new_driver = new_sim["driver"]
    net_map = {}
    new_cells = {}
    new_nets = set()

    def map_net(bit):
        if bit in net_map:
            return net_map[bit]
        value = new_sim["values"].get(bit)
        if bit.startswith("1'b"):
            net_map[bit] = bit
            return bit
        source = new_driver.get(bit)
        if source is None:
            fail(f"new netlist: {bit} has no driver")
        if source[0] == "port":
            net_map[bit] = bit
            return bit
        if source[0] == "assign":
            net_map[bit] = map_net(source[1])
            return net_map[bit]
        inst_name = source[0]
        kind = cells[new["instances"][inst_name]["master"]]["kind"]
        key = (value, new_sim["support"].get(bit, 0))
        if kind == "logic" and key in reuse and value not in (0, MASK):
            net_map[bit] = reuse[key][1]
            return net_map[bit]
        if kind == "state" and register_name(inst_name) in start_by_register:
            start_name = start_by_register[register_name(inst_name)]
            start_bits = dict(pin_bits(start["instances"][start_name], source[1].split("[")[0]))
            net_map[bit] = start_bits.get(source[1], None)
            if net_map[bit] is None:
                fail(f"start netlist: {inst_name}/{source[1]} is not connected")
            return net_map[bit]
        name = f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', bit).strip('_')}"
        net_map[bit] = name
        new_nets.add(name)
        if kind == "logic":
            instance = new["instances"][inst_name]
            new_cells[inst_name] = instance
            for pin, direction in cells[instance["master"]]["pins"].items():
                if direction == "input" and pin in instance["pins"]:
                    map_net(instance["pins"][pin][0])
        return name

    for key in changed + added:
        map_net(new_ends[key])
    for key in changed:
        if key.endswith(("/CLK", "/GCLK")):
            fail(f"{key}: a changed clock is not patched")
    for name in new_registers:
        instance = new["instances"][name]
        for pin, direction in cells[instance["master"]]["pins"].items():
            if pin in instance["pins"] and pin not in CLOCK_PINS:
                for _, bit in pin_bits(instance, pin):
                    map_net(bit)

    # Write the edit script
    scan_from, scan_to = args.scan_master.split("=")
    lines = ["# ECO edits of the start database, written by scripts/eco_patch.py; do not edit", ""]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("")
    lines.append("# Nets of the new logic")
    for name in sorted(new_nets):
        lines.append(f"eco_net {{{name}}}")
    lines.append("")
    lines.append("# Cells of the new logic")
    cell_names = {}
    for inst_name, instance in sorted(new_cells.items()):
        cell_name = f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', inst_name).strip('_')}"
        cell_names[inst_name] = cell_name
        lines.append(f"eco_cell {{{cell_name}}} {instance['master']}")
    for name in new_registers:
        master = re.sub(scan_from, scan_to, new["instances"][name]["master"])
        lines.append(f"eco_cell {{{name}}} {master}")
    lines.append("")
    lines.append("# Pins of the new cells")
    for inst_name, instance in sorted(new_cells.items()):
        for pin, bits in sorted(instance["pins"].items()):
            lines.append(f"eco_connect {{{cell_names[inst_name]}}} {pin} {{{net_map[bits[0]]}}}")
    for name in new_registers:
        instance = new["instances"][name]
        for pin, bits in sorted(instance["pins"].items()):
            if pin not in CLOCK_PINS:
                lines.append(f"eco_connect {{{name}}} {pin} {{{net_map[bits[0]]}}}")
    lines.append("")
    lines.append("# Changed endpoints of the start")
    for key in changed:
        target = net_map[new_ends[key]]
        if key.startswith("port/"):
            lines.append(f"eco_output {{{key[5:]}}} {{{target}}}")
        else:
            register, pin = key.rsplit("/", 1)
            start_name = start_by_register[register]
            if cells[start["instances"][start_name]["master"]]["kind"] == "gate":
                for clone in sorted(start_gates[gate_name(start_name)]):
                    lines.append(f"eco_connect {{{clone}}} {pin} {{{target}}}")
            else:
                lines.append(f"eco_connect {{{start_name}}} {pin} {{{target}}}")
    lines.append("")

    # Clock of each new register: the registers of the start on the same
    # clock net, of which the edit takes the nearest one's leaf
    clock_of = {}
    for name in new_registers:
        instance = new["instances"][name]
        clock = instance["pins"].get("CLK", [None])[0]
        partners = sorted(start_by_register[register_name(other)]
                          for other, other_instance in new["instances"].items()
                          if other != name and register_name(other) in start_by_register
                          and other_instance["pins"].get("CLK", [None])[0] == clock
                          and cells[other_instance["master"]]["kind"] == "state")
        if not partners:
            fail(f"no register of the start shares the clock of {name}")
        clock_of[name] = partners
    lines.append("# Clock and scan of the new registers")
    for name in new_registers:
        lines.append(f"eco_clock {{{name}}} {{{' '.join('{' + partner + '}' for partner in clock_of[name])}}}")
    for name in new_registers:
        lines.append(f"eco_scan {{{name}}}")
    lines.append("")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines))

    report = {
        "changed_endpoints": changed,
        "new_endpoints": added,
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "new_cells": {cell_names[name]: instance["master"] for name, instance in sorted(new_cells.items())},
        "new_nets": sorted(new_nets),
        "reused_nets": sorted({net for bit, net in net_map.items() if net not in new_nets and not net.startswith("1'b")}),
        "clock_partners": {name: len(partners) for name, partners in clock_of.items()},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(args.list, "w") as handle:
        for name in new_registers:
            handle.write(f"new_register\t{name}\n")
        for name, master in report["new_cells"].items():
            handle.write(f"new_cell\t{name}\t{master}\n")
    print(f"eco_patch: {len(new_cells)} logic cells and {len(new_registers)} registers to add, "
          f"{len(new_nets)} new nets, {len(report['reused_nets'])} nets of the start reused")


if __name__ == "__main__":
    main()
