#!/usr/bin/env python3
"""Hold buffers of a routed top by the pin that each chain ends on."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # Bus pins are joined MSB first
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name.lstrip("\\")] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    return instances, assigns, outputs


def classify(end):
    """Class of a chain's last load, named by instance and pin."""
    name, pin = end
    if pin == "port":
        return "output ports"
    if re.match(r"u_hist\d\.u_ram$", name):
        return "histogram SRAM inputs"
    if re.match(r"u_bank\d_\d\.u_ram$", name):
        return "buffer SRAM inputs"
    if re.match(r"u_port\d$", name):
        if pin.startswith("rx_"):
            return "RX line inputs into the partitions"
        return "other partition inputs"
    if pin == "SI":
        return "scan hops"
    return "flops and gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, help="fail when the level holds more hold buffers than this")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the count completes and exceeds --limit")
    arguments = parser.parse_args()
    if arguments.expect_fail and arguments.limit is None:
        sys.exit("hold_chains: --expect-fail needs --limit")
    print(f"hold_chains: reading {arguments.netlist}", file=sys.stderr)
    instances, assigns, outputs = read_netlist(arguments.netlist)
    loads = collections.defaultdict(list)
    for port, net in assigns:
        loads[net].append((port, "port"))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUTS and net:
                loads[net].append((name, pin))
    # Count the RX inputs' fixed delay lines and the ECO round's padding of
    # the core outputs for flat timing as hold padding too
    hold = {name for name in instances if re.match(r"(hold|rx_hold_delay|flat_hold)\d+$", name)}
    if not hold:
        sys.exit("hold_chains: no hold buffers (hold*) in the netlist")
    lines = sum(1 for name in hold if name.startswith("rx_hold_delay"))
    buffers = collections.Counter()
    ends = collections.defaultdict(set)
    masters = collections.Counter()
    for name in hold:
        masters[instances[name][0]] += 1
        # Follow the chain to the first load that is not a hold buffer
        seen = set()
        front = [name]
        found = []
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            net = instances[current][1].get("Y")
            if net and net.split("[")[0] in outputs:
                found.append((net, "port"))
            for load in loads.get(net, []):
                if load[0] in hold:
                    front.append(load[0])
                else:
                    found.append(load)
        if not found:
            sys.exit(f"hold_chains: chain from {name} ends on no load")
        kinds = sorted({classify(end) for end in found})
        buffers[kinds[0]] += 1
        for end in found:
            ends[classify(end)].add(end)
    print(f"{'class':40s} {'buffers':>8s} {'endpoints':>10s}")
    for kind, count in buffers.most_common():
        print(f"{kind:40s} {count:8d} {len(ends[kind]):10d}")
    print(f"{'all':40s} {sum(buffers.values()):8d}")
    print(f"  of which in the RX delay lines (rx_hold_delay*): {lines}")
    flat = sum(1 for name in hold if name.startswith("flat_hold"))
    print(f"  of which before core outputs for flat timing (flat_hold*): {flat}")
    for master, count in masters.most_common():
        print(f"  {master} {count}")
    if arguments.limit is not None:
        total = sum(buffers.values())
        over = total > arguments.limit
        print(f"{'FAIL' if over else 'PASS'} hold buffers {total}, at most {arguments.limit}")
        if arguments.expect_fail:
            print("hold_chains: failed as expected" if over else "hold_chains: passed where it must fail")
            sys.exit(0 if over else 1)
        sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
