#!/usr/bin/env python3
"""Four-state reset simulation: no control output of the top is unknown after reset."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_FILES = ["rtl/common/*.sv", "rtl/port/*.sv", "rtl/top/*.sv", "tb/models/*.sv"]
BAD_CASE_FILES = ["tests/cases/reset_x_bad/*.sv"]

# Half periods in ns
CORE_HALF_PERIOD = 0.5
LINE_HALF_PERIOD = 0.6107

# Control outputs by name, with the bits that are control where only part
# of a bus is; every other output is data
CONTROL_OUTPUTS = [
    (re.compile(r"^ahb_hreadyout$"), None),
    (re.compile(r"^ahb_hresp$"), None),
    (re.compile(r"^fab\d+_port_ready$"), None),
    (re.compile(r"^fab\d+_egress_credit$"), None),
    (re.compile(r"^fab\d+_ingress_data$"), (130, 128)),
    (re.compile(r"^tx\d+_valid$"), None),
]
PORT_DECLARATION = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire|reg|bit)?\s*(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*,?\s*(?://.*)?$")


def say(message):
    print(f"four_state_reset: {message}", flush=True)


def read_ports(files, top):
    """Returns [(name, direction, high, low)] from the top's ANSI header."""
    for path in files:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        match = re.search(rf"^\s*module\s+{top}\b[^(]*\((.*?)\);", text, flags=re.S | re.M)
        if not match:
            continue
        ports = []
        for line in match.group(1).splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            declaration = PORT_DECLARATION.match(line)
            if not declaration:
                raise ValueError(f"{path}: cannot read the port declaration '{line}'")
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                if name.strip():
                    ports.append((name.strip(), direction, int(high or 0), int(low or 0)))
        return path, ports
    raise ValueError(f"no file declares module {top}")


def control_bits(name, high, low):
    for pattern, bits in CONTROL_OUTPUTS:
        if pattern.match(name):
            return bits if bits else (high, low)
    return None


def half_period(name):
    return CORE_HALF_PERIOD if name == "core_clk" else LINE_HALF_PERIOD


def control_label(name, high, low, bits):
    return name if bits == (high, low) else f"{name}[{bits[0]}:{bits[1]}]"


def write_bench(path, top, ports, reset_cycles, run_cycles):
    clocks = [port for port in ports if port[1] == "input" and port[0].endswith("_clk")]
    resets = [port for port in ports if port[1] == "input" and port[0].endswith("_rst_n")]
    others = [port for port in ports if port[1] == "input" and port not in clocks and port not in resets]
    outputs = [port for port in ports if port[1] != "input"]
    reset_time = reset_cycles * 2 * LINE_HALF_PERIOD
    run_time = run_cycles * 2 * LINE_HALF_PERIOD

    lines = ["`timescale 1ns/100fs", "", "module reset_x_tb;", ""]
    for name, direction, high, low in ports:
        width = f" [{high}:{low}]" if (high, low) != (0, 0) else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire '}{width} {name};")
    lines.append("  logic checking;")
    lines.append("")

    lines.append("  // Run every clock")
    for name, _, _, _ in clocks:
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #{half_period(name)} {name} = ~{name};")
    lines.append("")
    lines.append("  // Tie every other input low")
    for name, _, _, _ in others:
        lines.append(f"  assign {name} = '0;")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for name, _, _, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # Each control output is watched from the release of the resets on
    lines.append("  // Watch the control outputs after the release")
    for name, _, high, low in outputs:
        bits = control_bits(name, high, low)
        if bits is None:
            continue
        signal = control_label(name, high, low, bits)
        lines.append(f"  always @({signal} or posedge checking) begin")
        lines.append(f"    if (checking && $isunknown({signal})) begin")
        lines.append(f"      $display(\"unknown %0.3f {signal} %b\", $realtime, {signal});")
        lines.append("    end")
        lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    checking = 1'b0;")
    for name, _, _, _ in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    #{reset_time:.4f};")
    lines.append("    $display(\"released %0.3f\", $realtime);")
    lines.append("    checking = 1'b1;")
    for name, _, _, _ in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #{run_time:.4f};")
    lines.append("")
    lines.append("    // Report the outputs as they stand at the end")
    for name, _, high, low in outputs:
        bits = control_bits(name, high, low)
        kind = "control" if bits is not None and bits == (high, low) else "data"
        if bits is not None and bits != (high, low):
            control = f"{name}[{bits[0]}:{bits[1]}]"
            lines.append(f"    $display(\"control {control} %b\", {control});")
        lines.append(f"    $display(\"{kind} {name} %b\", {name});")
    lines.append("    $display(\"reset_x_tb done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return clocks, resets


def unknown_bits(value, high, low, bits=None):
    """Bit positions of value (MSB first) that are x or z."""
    positions = range(high, low - 1, -1)
    unknown = [index for index, bit in zip(positions, value) if bit in "xzXZ"]
    if bits:
        unknown = [index for index in unknown if bits[1] <= index <= bits[0]]
    return unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="seg_top")
    parser.add_argument("--files", nargs="+", default=TOP_FILES, help="source files, wildcards allowed")
    parser.add_argument("--simulator", default=os.environ.get("RESET_SIM_COMMAND", ""),
                        help="simulator command, with {filelist} and {top} in it (default: $RESET_SIM_COMMAND)")
    parser.add_argument("--reset-cycles", type=int, default=32, help="line clock cycles in reset")
    parser.add_argument("--run-cycles", type=int, default=200, help="line clock cycles after the release")
    parser.add_argument("--work", default=os.path.join(PROJECT_ROOT, "build/checks/reset_x"))
    parser.add_argument("--bad-case", action="store_true",
                        help="run the design of tests/cases/reset_x_bad, which must fail")
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    args = parser.parse_args()
    if args.bad_case:
        args.top = "reset_x_bad"
        args.files = BAD_CASE_FILES

    failures = run(args)
    for failure in failures:
        say(f"error: {failure}")
    if args.bad_case:
        if failures:
            say(f"PASS: the bad case failed as expected ({len(failures)} failures)")
            return 0
        say("FAIL: the bad case passed")
        return 1
    say(f"FAIL: {len(failures)} failures" if failures else "PASS")
    return 1 if failures else 0


def run(args):
    if not args.simulator:
        return ["no simulator command (give --simulator or set RESET_SIM_COMMAND)"]
    files = []
    for pattern in args.files:
        found = sorted(glob.glob(os.path.join(PROJECT_ROOT, pattern)))
        if not found:
            return [f"no file matches {pattern}"]
        files += found

    # Find the top's ports
    try:
        source, ports = read_ports(files, args.top)
    except ValueError as error:
        return [str(error)]
    outputs = [port for port in ports if port[1] != "input"]
    controls = [port for port in outputs if control_bits(port[0], port[2], port[3]) is not None]
    say(f"{args.top} ({os.path.relpath(source, PROJECT_ROOT)}): {len(ports)} ports, "
        f"{len(outputs)} outputs, {len(controls)} with control bits")
    if not controls:
        return [f"{args.top} has no control output"]

    # Write the bench
    work = os.path.abspath(os.path.join(args.work, args.top))
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "reset_x_tb.sv")
    clocks, resets = write_bench(bench, args.top, ports, args.reset_cycles, args.run_cycles)
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write("\n".join([bench] + files) + "\n")
    say(f"{len(clocks)} clocks running, {len(resets)} resets held low for {args.reset_cycles} line cycles, "
        f"then {args.run_cycles} cycles")

    # Simulate
    command = args.simulator.format(filelist="files.f", top="reset_x_tb")
    say(f"simulating: {command}")
    started = time.time()
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return [f"the simulation took more than {args.timeout} s"]
    except FileNotFoundError as error:
        return [f"the simulator cannot start: {error}"]
    output = open(log_path).read()
    if "reset_x_tb done" not in output:
        tail = "\n".join(output.splitlines()[-15:])
        return [f"the simulation stopped early with exit code {result.returncode} (log {log_path}):\n{tail}"]
    say(f"simulated in {time.time() - started:.1f} s")

    # An error reported by the design fails the run, but the outputs are still judged
    failures = []
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        failures.append(f"the simulation exited with code {result.returncode}, {len(errors)} errors, "
                        f"the first: {errors[0] if errors else 'none printed'}")

    # Judge the control outputs
    first_unknown = {}
    for match in re.finditer(r"^unknown\s+(\S+)\s+(\S+)\s+\S+$", output, flags=re.M):
        first_unknown.setdefault(match.group(2), match.group(1))
    widths = {name: (high, low) for name, _, high, low in ports}
    final = {}
    for match in re.finditer(r"^(control|data) (\S+) (\S+)$", output, flags=re.M):
        final[match.group(2)] = (match.group(1), match.group(3))
    checked = 0
    for name, _, high, low in controls:
        bits = control_bits(name, high, low)
        label = control_label(name, high, low, bits)
        if label not in final:
            failures.append(f"{label}: no final value in the log")
            continue
        checked += 1
        if label in first_unknown:
            failures.append(f"{label} is unknown at {first_unknown[label]} ns after the start "
                            f"and {final[label][1]} at the end")
    say(f"{checked} control outputs checked from the release on, {len(failures)} unknown")

    # List the data outputs that stay unknown
    noted = 0
    for name, (kind, value) in final.items():
        if kind != "data" or name not in widths:
            continue
        high, low = widths[name]
        unknown = unknown_bits(value, high, low)
        bits = control_bits(name, high, low)
        if bits:
            unknown = [index for index in unknown if not bits[1] <= index <= bits[0]]
        if unknown:
            noted += 1
            say(f"note: data output {name} has {len(unknown)} unknown bits at the end")
    if not noted:
        say("every data output is known at the end")
    return failures


if __name__ == "__main__":
    sys.exit(main())
