#!/usr/bin/env python3
"""Flat timing and clock report of seg_top"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORTS = range(8)
RX_INPUTS = 131
TX_OUTPUTS = 131
SRAMS = 24

INSERTION_LIMIT = 595.0
HIERARCHY_SKEW_LIMIT = 100.0
PARTITION_SKEW_LIMIT = 80.0
LINE_INSERTION_LIMIT = 350.0
RX_SPREAD_LIMIT = 120.0
TX_SKEW_LIMIT = 100.0

NUMBER = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"
PATTERNS = {
    "progress": re.compile(r"HIER progress \d+ s: .+"),
    "extra_spef": re.compile(r"HIER extra_spef (\S+) (\S+)"),
    "slack": re.compile(rf"HIER slack (setup|hold) ({NUMBER}) ({NUMBER})"),
    "path": re.compile(rf"HIER (worst|path) (setup|hold) ({NUMBER}) (\S+) (\S+)"),
    "unclocked": re.compile(r"HIER unclocked (\S+) (\S+)"),
    "core": re.compile(rf"HIER core (\S+) (\d+) ({NUMBER}) ({NUMBER})"),
    "line": re.compile(rf"HIER line ((?:rx|tx)[0-7]_clk) (\d+) ({NUMBER}|-) ({NUMBER}|-)"),
    "rx": re.compile(rf"HIER rx ([0-7]) (\S+) (\S+) ({NUMBER}|-) ({NUMBER}|-) ({NUMBER}|-)"),
    "tx": re.compile(rf"HIER tx ([0-7]) (\S+) (\S+) ({NUMBER}|-) ({NUMBER}|-) ({NUMBER}|-)"),
    "done": re.compile(r"HIER done"),
}


class Unreadable(Exception):
    pass


def pick_top(results):
    """The top's final netlist and SPEF, else its latest database to estimate from."""
    for variant in ("eco", "base"):
        netlist = results / variant / "6_final.v"
        spef = results / variant / "6_final.spef"
        if netlist.is_file() and spef.is_file():
            return {"kind": "routed", "netlist": netlist, "spef": spef,
                    "source": f"{variant}/6_final.v with its extracted 6_final.spef"}
    for name, estimate in (("5_1_grt.odb", "global_routing"), ("4_cts.odb", "placement"),
                           ("3_place.odb", "placement")):
        database = results / "base" / name
        if database.is_file():
            return {"kind": "estimate", "database": database, "estimate": estimate,
                    "source": f"base/{name} with parasitics estimated from its {estimate.replace('_', ' ')}"}
    return None


def run_timer(command, script, environment, log_path, timeout):
    """Runs one timer session and returns its output lines."""
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + [str(script)], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise Unreadable(f"timer does not start: {error}")
        except subprocess.TimeoutExpired:
            raise Unreadable(f"timer ran past {timeout} s, see {log_path}")
    print(f"  {script.name} ended with {result.returncode} after {time.time() - started:.0f} s, log {log_path}",
          flush=True)
    if result.returncode != 0:
        raise Unreadable(f"timer exited with {result.returncode}, see {log_path}")
    return log_path.read_text(errors="replace").splitlines()


def parse(lines):
    """Reads the HIER lines of one corner, refusing any it cannot read."""
    found = {"slack": {}, "worst": [], "path": [], "core": {}, "line": {}, "rx": [], "tx": [],
             "unclocked": [], "extra_spef": [], "done": False}
    for line in lines:
        if not line.startswith("HIER "):
            continue
        for kind, pattern in PATTERNS.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise Unreadable(f"cannot parse: {line.strip()}")
        fields = match.groups()
        if kind == "slack":
            found["slack"][fields[0]] = (float(fields[1]), float(fields[2]))
        elif kind == "path":
            found["worst" if fields[0] == "worst" else "path"].append(
                (fields[1], float(fields[2]), fields[3], fields[4]))
        elif kind == "core":
            found["core"][fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
        elif kind == "line":
            if fields[2] == "-":
                raise Unreadable(f"{fields[0]} reaches no register")
            found["line"][fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
        elif kind in ("rx", "tx"):
            if "-" in fields[3:]:
                raise Unreadable(f"{kind.upper()} of port {fields[0]} not measured at {fields[1]} {fields[2]}")
            found[kind].append((int(fields[0]), fields[1], fields[2], float(fields[3]), float(fields[4]),
                                float(fields[5])))
        elif kind == "unclocked":
            found["unclocked"].append(fields[1])
        elif kind == "extra_spef":
            found["extra_spef"].append(fields)
        elif kind == "done":
            found["done"] = True
    if not found["done"]:
        raise Unreadable("the timer stopped before its last step")
    for check in ("setup", "hold"):
        if check not in found["slack"]:
            raise Unreadable(f"no {check} slack reported")
    groups = {"top", "sram"} | {f"u_port{n}" for n in PORTS}
    if set(found["core"]) != groups:
        raise Unreadable(f"core_clk groups {sorted(found['core'])} differ from {sorted(groups)}")
    if found["core"]["sram"][0] != SRAMS:
        raise Unreadable(f"core_clk reaches {found['core']['sram'][0]} SRAM clock pins, not {SRAMS}")
    if found["unclocked"]:
        raise Unreadable(f"core_clk reaches no arrival at {len(found['unclocked'])} pins, "
                         f"first {found['unclocked'][0]}")
    lines_expected = {f"{side}{n}_clk" for n in PORTS for side in ("rx", "tx")}
    if set(found["line"]) != lines_expected:
        raise Unreadable("line clocks missing: " + " ".join(sorted(lines_expected - set(found["line"]))))
    for n in PORTS:
        inputs = {row[1] for row in found["rx"] if row[0] == n}
        if len(inputs) != RX_INPUTS:
            raise Unreadable(f"port {n} has {len(inputs)} RX inputs measured, not {RX_INPUTS}")
        outputs = [row for row in found["tx"] if row[0] == n]
        if len(outputs) != 2 * TX_OUTPUTS:
            raise Unreadable(f"port {n} has {len(outputs)} TX edges measured, not {2 * TX_OUTPUTS}")
    return found


def figures(corner, found):
    """Rows of (figure, value text, limit text, passed) for one corner."""
    rows = []

    def add(name, value, limit, passed, unit="ps"):
        rows.append((f"{name} {corner}", f"{value:.1f} {unit}".strip(), limit, passed))

    if corner == "SS":
        worst, total = found["slack"]["setup"]
        add("flat setup WNS", worst, ">= 0", worst >= 0)
        add("flat setup TNS", total, "= 0", total >= 0)
        crossing = [path[1] for path in found["path"] if path[0] == "setup"]
        if crossing:
            add("boundary setup slack", min(crossing), ">= 0", min(crossing) >= 0)
    worst, total = found["slack"]["hold"]
    add("flat hold WNS", worst, ">= 0", worst >= 0)
    add("flat hold TNS", total, "= 0", total >= 0)
    crossing = [path[1] for path in found["path"] if path[0] == "hold"]
    if crossing:
        add("boundary hold slack", min(crossing), ">= 0", min(crossing) >= 0)

    core = found["core"]
    latest = max(group[2] for group in core.values())
    earliest = min(group[1] for group in core.values())
    add("core_clk insertion", latest, f"<= {INSERTION_LIMIT:.0f}", latest <= INSERTION_LIMIT)
    add("core_clk skew, hierarchy", latest - earliest, f"<= {HIERARCHY_SKEW_LIMIT:.0f}",
        latest - earliest <= HIERARCHY_SKEW_LIMIT)
    for n in PORTS:
        count, low, high = core[f"u_port{n}"]
        add(f"core_clk skew, u_port{n}", high - low, f"<= {PARTITION_SKEW_LIMIT:.0f}",
            high - low <= PARTITION_SKEW_LIMIT)
    for side in ("rx", "tx"):
        clock, (count, low, high) = max(((name, value) for name, value in found["line"].items()
                                          if name.startswith(side)), key=lambda item: item[1][2])
        add(f"{side}N_clk insertion (worst {clock})", high, f"<= {LINE_INSERTION_LIMIT:.0f}",
            high <= LINE_INSERTION_LIMIT)

    for n in PORTS:
        differences = [row[5] for row in found["rx"] if row[0] == n]
        spread = max(differences) - min(differences)
        add(f"port {n} RX spread", spread, f"<= {RX_SPREAD_LIMIT:.0f}", spread <= RX_SPREAD_LIMIT)
        skews = [row[5] for row in found["tx"] if row[0] == n]
        add(f"port {n} TX skew min", min(skews), f">= -{TX_SKEW_LIMIT:.0f}", min(skews) >= -TX_SKEW_LIMIT)
        add(f"port {n} TX skew max", max(skews), f"<= {TX_SKEW_LIMIT:.0f}", max(skews) <= TX_SKEW_LIMIT)
    return rows


def detail(corner, found):
    """Clock groups, the worst paths and the extremes of each port, as report lines."""
    text = [f"Corner {corner}", ""]
    text.append(f"{'core_clk sinks':<16} {'count':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for group in ["top", "sram"] + [f"u_port{n}" for n in PORTS]:
        count, low, high = found["core"][group]
        text.append(f"{group:<16} {count:>6} {low:>9.1f} {high:>9.1f} {high - low:>7.1f}")
    text.append("")
    text.append(f"{'line clock':<16} {'count':>6} {'earliest':>9} {'latest':>9}")
    for clock, (count, low, high) in sorted(found["line"].items()):
        text.append(f"{clock:<16} {count:>6} {low:>9.1f} {high:>9.1f}")
    text.append("")
    for kind, title in (("worst", "Worst paths"), ("path", "Worst paths across a partition boundary")):
        for check in ("setup", "hold"):
            rows = [path for path in found[kind] if path[0] == check]
            if not rows:
                continue
            text.append(f"{title}, {check}")
            for _, slack, start, end in rows:
                text.append(f"  {slack:8.1f}  {start} -> {end}")
            text.append("")
    text.append("RX data minus clock at the capture flops (earliest and latest input)")
    for n in PORTS:
        rows = sorted((row for row in found["rx"] if row[0] == n), key=lambda row: row[5])
        for row in (rows[0], rows[-1]):
            text.append(f"  port {n} {row[1]:<16} data {row[3]:7.1f} clock {row[4]:7.1f} "
                        f"difference {row[5]:7.1f}  {row[2]}")
    text.append("")
    text.append("TX edge minus forwarded clock fall (earliest and latest edge)")
    for n in PORTS:
        rows = sorted((row for row in found["tx"] if row[0] == n), key=lambda row: row[5])
        for row in (rows[0], rows[-1]):
            text.append(f"  port {n} {row[1]:<16} {row[2]:<4} data {row[3]:7.1f} "
                        f"forwarded {row[4]:7.1f} difference {row[5]:7.1f}")
    text.append("")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command; the Tcl script is appended")
    parser.add_argument("--libs-SS", dest="libs_SS", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--libs-FF", dest="libs_FF", required=True, help="Liberty files of the fast corner")
    parser.add_argument("--set-rc", required=True, help="the platform's layer RC script, for an estimate")
    parser.add_argument("--port-views", default=str(ROOT / "build/seg_port/abstract"))
    parser.add_argument("--top-results", default=str(ROOT / "build/seg_top/results/asap7/seg_top"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/seg_top.sdc"))
    parser.add_argument("--out", default=str(ROOT / "build/hier"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--extra-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics read over an instance's after its own")
    parser.add_argument("--expect-fail", metavar="FIGURE",
                        help="pass only when the run completes and this figure fails")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timer session")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "hier_report.txt"
    if report_path.exists():
        report_path.unlink()

    try:
        views = Path(arguments.port_views)
        port_netlist = views / "seg_port.v"
        port_spef = views / "seg_port.spef"
        inputs = [port_netlist, port_spef, Path(arguments.sdc), Path(arguments.set_rc)]
        for extra in arguments.extra_spef:
            inputs.append(Path(extra.split("=", 1)[-1]))
        corner_libs = {corner: getattr(arguments, f"libs_{corner}").split() for corner in arguments.corners}
        for libs in corner_libs.values():
            if not libs:
                raise Unreadable("no Liberty files given")
            inputs += [Path(lib) for lib in libs]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Unreadable("missing input: " + " ".join(missing))

        top = pick_top(Path(arguments.top_results))
        if top is None:
            raise Unreadable(f"no routed netlist or database of the top under {arguments.top_results}")
        print(f"Top: {top['source']}", flush=True)

        environment = dict(os.environ)
        if top["kind"] == "estimate":
            estimate = out / "estimate"
            estimate.mkdir(exist_ok=True)
            print(f"Estimating the top's parasitics from {top['database']}", flush=True)
            environment.update(HIER_TOP_DB=str(top["database"]), HIER_SET_RC=arguments.set_rc,
                               HIER_ESTIMATE=top["estimate"], HIER_OUT=str(estimate),
                               HIER_LIBS=" ".join(corner_libs[arguments.corners[0]]))
            lines = run_timer(arguments.timer, ROOT / "scripts/estimate_top.tcl", environment,
                              estimate / "estimate.log", arguments.timeout)
            if not any(line.startswith("HIER estimated ") for line in lines):
                raise Unreadable("the estimate did not finish")
            top_netlist, top_spef = estimate / "seg_top.v", estimate / "seg_top.spef"
        else:
            top_netlist, top_spef = top["netlist"], top["spef"]

        results = {}
        for corner in arguments.corners:
            corner_out = out / corner
            corner_out.mkdir(exist_ok=True)
            print(f"Timing the hierarchy at {corner}", flush=True)
            environment.update(HIER_LIBS=" ".join(corner_libs[corner]), HIER_PORT_NETLIST=str(port_netlist),
                               HIER_PORT_SPEF=str(port_spef), HIER_TOP_NETLIST=str(top_netlist),
                               HIER_TOP_SPEF=str(top_spef), HIER_SDC=arguments.sdc, HIER_OUT=str(corner_out),
                               HIER_EXTRA_SPEF=" ".join(arguments.extra_spef))
            lines = run_timer(arguments.timer, ROOT / "scripts/flat_timing.tcl", environment,
                              corner_out / "flat_timing.log", arguments.timeout)
            results[corner] = parse(lines)
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("FAIL hierarchy report")
        return 1

    rows = [row for corner in arguments.corners for row in figures(corner, results[corner])]
    width = max(len(row[0]) for row in rows)
    table = [f"{'figure':<{width}}  {'value':>10}  {'limit':>7}  verdict"]
    for name, value, limit, passed in rows:
        table.append(f"{name:<{width}}  {value:>10}  {limit:>7}  {'PASS' if passed else 'FAIL'}")
    failed = [row[0] for row in rows if not row[3]]

    heading = [
        "Flat timing and clock report of seg_top",
        "",
        f"Top: {top['source']}" + (" (figures are estimates)" if top["kind"] == "estimate" else ""),
        f"Partition: {port_netlist} with {port_spef}, read at u_port0 to u_port7",
        f"Constraints: {arguments.sdc}, functional mode",
        "Arrivals are midway between the early and the late arrival under the constraints' derates.",
    ]
    for extra in arguments.extra_spef:
        heading.append(f"Extra parasitics: {extra}")
    verdict = "PASS" if not failed else f"FAIL ({len(failed)} of {len(rows)} figures)"
    text = heading + [""] + table + ["", f"Verdict: {verdict}", ""]
    for corner in arguments.corners:
        text += detail(corner, results[corner])
    report_path.write_text("\n".join(text) + "\n")

    print("\n".join(table))
    print(f"Report: {report_path}")

    if arguments.expect_fail:
        names = [row[0] for row in rows if row[0] == arguments.expect_fail]
        if not names:
            print(f"FAIL: no figure named '{arguments.expect_fail}'")
            return 1
        if arguments.expect_fail in failed:
            print(f"PASS: '{arguments.expect_fail}' fails as it must on this input")
            return 0
        print(f"FAIL: '{arguments.expect_fail}' passes on an input that must fail it")
        return 1

    if failed:
        print("FAIL hierarchy report: " + ", ".join(failed))
        return 1
    print("PASS hierarchy report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
