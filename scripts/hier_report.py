#!/usr/bin/env python3
"""Flat timing and clock report of seg_top"""

import argparse
import filecmp
import os
import re
import shlex
import subprocess
import sys
import textwrap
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


def pick_top(results, flow_spef_needed, variants):
    """The top's final netlist and SPEF, else its latest database to estimate from."""
    for variant in variants:
        netlist = results / variant / "6_final.v"
        spef = results / variant / "6_final.spef"
        if netlist.is_file() and (spef.is_file() or not flow_spef_needed):
            return {"kind": "routed", "netlist": netlist, "spef": spef if spef.is_file() else None,
                    "source": f"{variant}/6_final.v"}
    for name, estimate in (("5_1_grt.odb", "global_routing"), ("4_cts.odb", "placement"),
                           ("3_place.odb", "placement")):
        database = results / "base" / name
        if database.is_file():
            return {"kind": "estimate", "database": database, "estimate": estimate,
                    "source": f"base/{name} with parasitics estimated from its {estimate.replace('_', ' ')}"}
    return None


def shown(path):
    """A path relative to the checkout when it lies inside it."""
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


def checkout_commit():
    """Short commit of the checkout, marked when tracked inputs differ from it.

    The sign-off's record and this report are written by the same run, so
    their changes do not mark the commit.
    """
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                  ":!runs/signoff.csv", ":!doc/skew_report.rst"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"cannot read the checkout's commit: {error}")
    return f"{head} + uncommitted changes" if changes else head


def joined_nets(netlist):
    """Nets of a flat Verilog netlist that join two or more pins or ports."""
    body = netlist.read_text(errors="replace")
    body = body[body.find(");") + 2:]
    uses = {}
    for _, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                low, high = sorted(int(bound) for bound in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    uses[f"{name}[{bit}]"] = uses.get(f"{name}[{bit}]", 0) + 1
            else:
                uses[name] = uses.get(name, 0) + 1
    for net in re.findall(r"\.\w+\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body):
        net = net.lstrip("\\")
        uses[net] = uses.get(net, 0) + 1
    return {net for net, count in uses.items() if count > 1}


def annotated_nets(spef):
    """Names of the nets that a SPEF file gives parasitics for."""
    names = {}
    nets = set()
    in_map = False
    with open(spef, errors="replace") as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                field = line.split()[1]
                nets.add(names.get(field, field).replace("\\", ""))
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.partition(" ")
                names[key] = name.strip()
            elif in_map and line.startswith("*"):
                in_map = False
    return nets


def check_coverage(netlist, spef):
    """Fails when a SPEF leaves out a net that joins two or more pins of its netlist."""
    missing = joined_nets(netlist) - annotated_nets(spef)
    if missing:
        raise Unreadable(f"{spef} gives no parasitics for {len(missing)} nets of {netlist}, "
                         f"first {sorted(missing)[0]}")
    print(f"  {shown(spef)} covers every joined net of {shown(netlist)}", flush=True)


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


def rst_table(headers, rows):
    """A simple reStructuredText table, whose headers may run over several lines."""
    headers = [header.split("\n") for header in headers]
    widths = [max(len(cell) for cell in lines + [row[index] for row in rows])
              for index, lines in enumerate(headers)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    text = [border]
    for depth in range(max(len(lines) for lines in headers)):
        text.append(line([lines[depth] if depth < len(lines) else "" for lines in headers]))
    text.append(border)
    text += [line(row) for row in rows]
    text.append(border)
    return text


def port_skews(found, n):
    """RX spread, TX edge extremes and line clock insertion of one port at one corner."""
    differences = [row[5] for row in found["rx"] if row[0] == n]
    edges = [row[5] for row in found["tx"] if row[0] == n]
    return {"rx_spread": max(differences) - min(differences), "tx_earliest": min(edges),
            "tx_latest": max(edges), "rx_insertion": found["line"][f"rx{n}_clk"][2],
            "tx_insertion": found["line"][f"tx{n}_clk"][2]}


def core_skews(found):
    """Insertion, earliest arrival and skews of core_clk over the hierarchy at one corner."""
    core = found["core"]
    latest = max(group[2] for group in core.values())
    earliest = min(group[1] for group in core.values())
    partition = max(core[f"u_port{n}"][2] - core[f"u_port{n}"][1] for n in PORTS)
    return {"insertion": latest, "earliest": earliest, "skew": latest - earliest, "partition_skew": partition}


def skew_report(run_name, commit, sources, results):
    """The hand-off's skew report as reStructuredText lines."""
    corners = ("SS", "FF")

    def paragraph(words):
        return textwrap.wrap(words, 78) + [""]

    def verdict(passed):
        return "pass" if passed else "**fail**"

    text = [
        ".. Written by scripts/hier_report.py through make check-hierarchy. Edit the",
        "   script, not this file.",
        "",
        "==========================",
        "Colemanite-SEG skew report",
        "==========================",
        "",
    ]
    run = f"run ``{run_name}``" if run_name else "a run that was not named"
    text += paragraph(f"This report comes from {run}, on commit ``{commit}``. It was written by "
                      "``scripts/hier_report.py`` (``make check-hierarchy``), which times the routed "
                      "``seg_top`` flat with its eight ``seg_port`` instances at SS and FF.")
    text += paragraph("An arrival is taken midway between its early and late arrival under the constraints' "
                      "5% derate, and every figure is in ps. The RX spread is the largest minus the smallest "
                      "data-minus-clock difference at the capture flops over the port's 131 inputs, each "
                      "from the top's input pin. A TX edge is the rising or falling arrival of an output at "
                      "its pin minus the falling edge of ``txN_clk_fwd`` at its pin. The insertion of a "
                      "clock is its latest arrival at a register clock pin, from the clock's pin.")

    # Netlists and parasitics of each corner
    text += ["Parasitics", "==========", ""]
    text += paragraph(f"The top's netlist is ``{sources['netlists'][0]}`` and the partition's "
                      f"``{sources['netlists'][1]}``. Each corner read these parasitics:")
    text += rst_table(["Corner", "Top", "Partitions (each instance)"],
                      [[corner, sources["top"][corner], sources["port"]] for corner in corners])
    text.append("")
    text += paragraph(" ".join(sources["notes"])) if sources["notes"] else []

    # One row per port
    text += ["Line interfaces", "===============", ""]
    text += paragraph(f"The specification's limits are an RX spread of {RX_SPREAD_LIMIT:.0f} ps, TX edges "
                      f"within {TX_SKEW_LIMIT:.0f} ps either side of the forwarded clock's falling edge, "
                      f"and a line clock insertion of {LINE_INSERTION_LIMIT:.0f} ps.")
    headers = ["Port"] + [f"RX\nspread\n{corner}" for corner in corners]
    headers += [f"TX edge\n{end}\n{corner}" for corner in corners for end in ("earliest", "latest")]
    headers += [f"{side} clock\ninsertion\n{corner}" for side in ("RX", "TX") for corner in corners]
    headers.append("Verdict")
    rows = []
    for n in PORTS:
        skews = {corner: port_skews(results[corner], n) for corner in corners}
        passed = all(value["rx_spread"] <= RX_SPREAD_LIMIT and value["tx_earliest"] >= -TX_SKEW_LIMIT
                     and value["tx_latest"] <= TX_SKEW_LIMIT and value["rx_insertion"] <= LINE_INSERTION_LIMIT
                     and value["tx_insertion"] <= LINE_INSERTION_LIMIT for value in skews.values())
        rows.append([str(n)] + [f"{skews[corner]['rx_spread']:.1f}" for corner in corners]
                    + [f"{skews[corner][key]:.1f}" for corner in corners for key in ("tx_earliest", "tx_latest")]
                    + [f"{skews[corner][f'{side}_insertion']:.1f}" for side in ("rx", "tx") for corner in corners]
                    + [verdict(passed)])
    text += rst_table(headers, rows)
    text.append("")

    # Core clock over the hierarchy
    text += ["Core clock", "==========", ""]
    text += paragraph(f"The specification's limits are an insertion of {INSERTION_LIMIT:.0f} ps, and a skew "
                      f"of {HIERARCHY_SKEW_LIMIT:.0f} ps across the hierarchy and {PARTITION_SKEW_LIMIT:.0f} "
                      "ps within a partition. The sinks are every register and SRAM clock pin of the top "
                      "and of the partitions.")
    rows = []
    for corner in corners:
        skews = core_skews(results[corner])
        passed = (skews["insertion"] <= INSERTION_LIMIT and skews["skew"] <= HIERARCHY_SKEW_LIMIT
                  and skews["partition_skew"] <= PARTITION_SKEW_LIMIT)
        rows.append([corner, f"{skews['earliest']:.1f}", f"{skews['insertion']:.1f}", f"{skews['skew']:.1f}",
                     f"{skews['partition_skew']:.1f}", verdict(passed)])
    text += rst_table(["Corner", "Earliest\nsink", "Insertion\n(latest sink)", "Skew across\nthe hierarchy",
                       "Skew within\na partition", "Verdict"], rows)
    text += ["", "The arrivals by group of sinks:", ""]
    rows = []
    for group in ["top", "sram"] + [f"u_port{n}" for n in PORTS]:
        row = [{"top": "top registers", "sram": "SRAM clock pins"}.get(group, f"``{group}``")]
        for corner in corners:
            count, low, high = results[corner]["core"][group]
            row += [f"{low:.1f}", f"{high:.1f}"]
        rows.append(row)
    text += rst_table(["Sinks", "Earliest\nSS", "Latest\nSS", "Earliest\nFF", "Latest\nFF"], rows)
    return text + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command; the Tcl script is appended")
    parser.add_argument("--libs-SS", dest="libs_SS", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--libs-FF", dest="libs_FF", required=True, help="Liberty files of the fast corner")
    parser.add_argument("--set-rc", required=True, help="the platform's layer RC script, for an estimate")
    parser.add_argument("--port-views", default=str(ROOT / "build/seg_port/abstract"))
    parser.add_argument("--top-results", default=str(ROOT / "build/seg_top/results/asap7/seg_top"))
    parser.add_argument("--variant", action="append", default=[],
                        help="flow variant of the top's final netlist, tried in order (default: eco, then base)")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/seg_top.sdc"))
    parser.add_argument("--out", default=str(ROOT / "build/hier"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--extra-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics read over an instance's after its own")
    parser.add_argument("--top-spef-SS", dest="top_spef_SS", metavar="SPEF",
                        help="the top's parasitics extracted for the slow corner, read there instead of the flow's")
    parser.add_argument("--top-spef-FF", dest="top_spef_FF", metavar="SPEF",
                        help="the top's parasitics extracted for the fast corner, read there instead of the flow's")
    parser.add_argument("--skew-report", metavar="RST", help="also write the skew report of the hand-off here")
    parser.add_argument("--run-name", default="", help="the run that the skew report names")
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
        if arguments.skew_report and sorted(arguments.corners) != ["FF", "SS"]:
            raise Unreadable("the skew report needs both corners")
        commit = checkout_commit() if arguments.skew_report else None

        views = Path(arguments.port_views)
        port_netlist = views / "seg_port.v"
        port_spef = views / "seg_port.spef"
        inputs = [port_netlist, port_spef, Path(arguments.sdc), Path(arguments.set_rc)]
        for extra in arguments.extra_spef:
            inputs.append(Path(extra.split("=", 1)[-1]))
        corner_spefs = {corner: Path(getattr(arguments, f"top_spef_{corner}")) for corner in arguments.corners
                        if getattr(arguments, f"top_spef_{corner}")}
        inputs += list(corner_spefs.values())
        corner_libs = {corner: getattr(arguments, f"libs_{corner}").split() for corner in arguments.corners}
        for libs in corner_libs.values():
            if not libs:
                raise Unreadable("no Liberty files given")
            inputs += [Path(lib) for lib in libs]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise Unreadable("missing input: " + " ".join(missing))

        top = pick_top(Path(arguments.top_results), len(corner_spefs) < len(arguments.corners),
                       arguments.variant or ["eco", "base"])
        if top is None:
            raise Unreadable(f"no routed netlist or database of the top under {arguments.top_results}")
        print(f"Top: {top['source']}", flush=True)

        environment = dict(os.environ)
        if top["kind"] == "estimate":
            if corner_spefs:
                raise Unreadable("parasitics per corner need the top's routed netlist, and there is none under "
                                 f"{arguments.top_results}")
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

        # Refuse parasitics extracted before the layout they are read on
        top_spefs = {}
        for corner in arguments.corners:
            spef = corner_spefs.get(corner, top_spef)
            if corner in corner_spefs and spef.stat().st_mtime < top_netlist.stat().st_mtime:
                raise Unreadable(f"{corner} parasitics {spef} are older than {top_netlist}; "
                                 "extract them from this layout again or leave them out")
            top_spefs[corner] = spef
            print(f"Top parasitics at {corner}: {shown(spef)}", flush=True)

        # The timer only warns when a SPEF leaves nets out and then times them without wires, so a
        # cut or partial SPEF is refused here
        print("Checking that the parasitics cover their netlists", flush=True)
        check_coverage(port_netlist, port_spef)
        for spef in dict.fromkeys(top_spefs.values()):
            check_coverage(top_netlist, spef)

        results = {}
        for corner in arguments.corners:
            corner_out = out / corner
            corner_out.mkdir(exist_ok=True)
            print(f"Timing the hierarchy at {corner}", flush=True)
            environment.update(HIER_LIBS=" ".join(corner_libs[corner]), HIER_PORT_NETLIST=str(port_netlist),
                               HIER_PORT_SPEF=str(port_spef), HIER_TOP_NETLIST=str(top_netlist),
                               HIER_TOP_SPEF=str(top_spefs[corner]), HIER_SDC=arguments.sdc,
                               HIER_OUT=str(corner_out),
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

    # Name the parasitics that each corner read
    if top["kind"] == "estimate":
        kind = {corner: "estimated by the timer, figures are estimates" for corner in arguments.corners}
    else:
        kind = {corner: f"extracted for {corner}" if corner in corner_spefs else "the flow's extraction"
                for corner in arguments.corners}
    notes = []
    if len(set(top_spefs.values())) == 1 and len(arguments.corners) > 1:
        notes.append("Both corners read the same parasitics of the top, so they differ in their Liberty alone.")
    elif len(corner_spefs) == 2 and filecmp.cmp(*corner_spefs.values(), shallow=False):
        notes.append("The two extractions of the top are identical, so the corners differ in their Liberty alone.")
    if any("fakeram" in Path(lib).name for libs in corner_libs.values() for lib in libs):
        notes.append("The SRAMs have a typical Liberty only, which both corners read with a 10% derate, so "
                     "figures through them are estimates.")
    for extra in arguments.extra_spef:
        notes.append(f"Extra parasitics read over an instance's own: {extra}.")

    heading = [
        "Flat timing and clock report of seg_top",
        "",
        f"Top: {shown(top_netlist)}" + (" (figures are estimates)" if top["kind"] == "estimate" else ""),
    ]
    for corner in arguments.corners:
        heading.append(f"Top parasitics at {corner}: {shown(top_spefs[corner])} ({kind[corner]})")
    heading += [
        f"Partition: {shown(port_netlist)} with {shown(port_spef)} at every corner, read at u_port0 to u_port7",
        f"Constraints: {shown(arguments.sdc)}, functional mode",
        "Arrivals are midway between the early and the late arrival under the constraints' derates.",
    ]
    heading += notes
    verdict = "PASS" if not failed else f"FAIL ({len(failed)} of {len(rows)} figures)"
    text = heading + [""] + table + ["", f"Verdict: {verdict}", ""]
    for corner in arguments.corners:
        text += detail(corner, results[corner])
    report_path.write_text("\n".join(text) + "\n")

    print("\n".join(table))
    print(f"Report: {report_path}")

    if arguments.skew_report:
        sources = {"top": {corner: f"``{shown(top_spefs[corner])}``, {kind[corner]}" for corner in arguments.corners},
                   "port": f"``{shown(port_spef)}``", "notes": notes,
                   "netlists": (shown(top_netlist), shown(port_netlist))}
        skew_path = Path(arguments.skew_report)
        skew_path.parent.mkdir(parents=True, exist_ok=True)
        skew_path.write_text("\n".join(skew_report(arguments.run_name, commit, sources, results)))
        if not arguments.run_name:
            print("Note: no --run-name given, so the skew report names no run")
        print(f"Skew report: {skew_path}")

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
