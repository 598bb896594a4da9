#!/usr/bin/env python3
"""Writes a small hierarchical stitched design for the scan shift check."""

import argparse
import os
import re

PARTITION = "scan_part_case"
TOP = "scan_top_case"
MACRO = "case_ram"

# Partition: chain 0 on core_clk, half of it behind a clock gate, chain 1 on
# line_clk with an inverter inside it
PARTITION_INPUTS = ["core_clk", "line_clk", "scan_en", "scan_mode", "rdata[1]", "rdata[0]", "scan_in[1]", "scan_in[0]"]
PARTITION_OUTPUTS = ["wdata", "scan_out[1]", "scan_out[0]"]
PARTITION_CELLS = [
    ("BUFx2_ASAP7_75t_R", "scan_in_buffer_0", {"A": "scan_in[0]", "Y": "si0"}),
    ("BUFx4_ASAP7_75t_R", "core_clock_buffer", {"A": "core_clk", "Y": "core_leaf"}),
    ("ICGx1_ASAP7_75t_R", "u_gate", {"CLK": "core_leaf", "ENA": "rdata[0]", "SE": "scan_en", "GCLK": "core_gated"}),
    ("SDFHx1_ASAP7_75t_R", "c0_reg", {"CLK": "core_leaf", "D": "rdata[0]", "SE": "scan_en", "SI": "si0", "QN": "c0_q"}),
    ("SDFHx2_ASAP7_75t_SL", "c1_reg", {"CLK": "core_leaf", "D": "rdata[1]", "SE": "scan_en", "SI": "c0_q", "QN": "c1_q"}),
    ("XOR2xp5_ASAP7_75t_R", "c2_logic", {"A": "c0_q", "B": "c1_q", "Y": "c2_d"}),
    ("SDFHx1_ASAP7_75t_L", "c2_reg", {"CLK": "core_gated", "D": "c2_d", "SE": "scan_en", "SI": "c1_q", "QN": "c2_q"}),
    ("SDFHx1_ASAP7_75t_R", "c3_reg", {"CLK": "core_gated", "D": "c2_q", "SE": "scan_en", "SI": "c2_q", "QN": "c3_q"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_buffer_0", {"A": "c3_q", "Y": "scan_out[0]"}),
    ("SDFHx1_ASAP7_75t_R", "l0_reg", {"CLK": "line_clk", "D": "c3_q", "SE": "scan_en", "SI": "scan_in[1]", "QN": "l0_q"}),
    ("INVx2_ASAP7_75t_R", "l0_inverter", {"A": "l0_q", "Y": "l0_q_inverted"}),
    ("SDFHx1_ASAP7_75t_R", "l1_reg", {"CLK": "line_clk", "D": "l0_q_inverted", "SE": "scan_en", "SI": "l0_q_inverted", "QN": "l1_q"}),
    ("SDFHx1_ASAP7_75t_L", "l2_reg", {"CLK": "line_clk", "D": "l1_q", "SE": "scan_en", "SI": "l1_q", "QN": "l2_q"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_buffer_1", {"A": "l2_q", "Y": "scan_out[1]"}),
    ("BUFx2_ASAP7_75t_R", "wdata_buffer", {"A": "l2_q", "Y": "wdata"}),
]

# Top: chain 2N + i runs through chain i of u_partN, and the top's own core
# flops join chains 0 and 2 behind their partition
TOP_INPUTS = ["core_clk", "line0_clk", "line1_clk", "scan_en", "scan_mode"] + [f"scan_in[{bit}]" for bit in (3, 2, 1, 0)]
TOP_OUTPUTS = ["data_out"] + [f"scan_out[{bit}]" for bit in (3, 2, 1, 0)]
TOP_CELLS = [
    ("BUFx4_ASAP7_75t_R", "core_clock_buffer", {"A": "core_clk", "Y": "core_tree"}),
    ("BUFx2_ASAP7_75t_R", "scan_in_buffer_0", {"A": "scan_in[0]", "Y": "port0_si0"}),
    (PARTITION, "u_part0", {
        "core_clk": "core_tree", "line_clk": "line0_clk", "scan_en": "scan_en", "scan_mode": "scan_mode",
        "rdata[1]": "ram_rd1", "rdata[0]": "ram_rd0", "wdata": "port0_wdata",
        "scan_in[1]": "scan_in[1]", "scan_in[0]": "port0_si0", "scan_out[1]": "scan_out[1]", "scan_out[0]": "port0_so0"}),
    ("SDFHx1_ASAP7_75t_R", "u_glue.a_reg", {"CLK": "core_tree", "D": "port0_wdata", "SE": "scan_en", "SI": "port0_so0", "QN": "a_q"}),
    ("SDFHx1_ASAP7_75t_R", "u_glue.b_reg", {"CLK": "core_tree", "D": "a_q", "SE": "scan_en", "SI": "a_q", "QN": "b_q"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_buffer_0", {"A": "b_q", "Y": "scan_out[0]"}),
    (PARTITION, "u_part1", {
        "core_clk": "core_tree", "line_clk": "line1_clk", "scan_en": "scan_en", "scan_mode": "scan_mode",
        "rdata[1]": "ram_rd1", "rdata[0]": "ram_rd0", "wdata": "port1_wdata",
        "scan_in[1]": "scan_in[3]", "scan_in[0]": "scan_in[2]", "scan_out[1]": "scan_out[3]", "scan_out[0]": "port1_so0"}),
    ("SDFHx1_ASAP7_75t_SL", "u_glue.c_reg", {"CLK": "core_tree", "D": "port1_wdata", "SE": "scan_en", "SI": "port1_so0", "QN": "c_q"}),
    ("BUFx2_ASAP7_75t_R", "scan_out_buffer_2", {"A": "c_q", "Y": "scan_out[2]"}),
    (MACRO, "u_ram", {"clk": "core_tree", "addr_in[1]": "a_q", "addr_in[0]": "c_q", "rd_out[1]": "ram_rd1", "rd_out[0]": "ram_rd0"}),
    ("AND2x2_ASAP7_75t_R", "data_out_logic", {"A": "b_q", "B": "c_q", "Y": "data_out"}),
    ("TAPCELL_ASAP7_75t_R", "tap_0", {}),
]

MACRO_PINS = [("clk", "INPUT"), ("addr_in[1]", "INPUT"), ("addr_in[0]", "INPUT"),
              ("rd_out[1]", "OUTPUT"), ("rd_out[0]", "OUTPUT")]


def escape(name):
    return name if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", name) else f"\\{name} "


def buses(names):
    """Groups bit names into (base, [indices from the top]) in order of appearance."""
    groups = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    return groups


def connection(bits):
    # Write a part-select where the bits run down one bus, else a concatenation
    matches = [re.match(r"^(\w+)\[(\d+)\]$", bit) for bit in bits]
    if len(bits) > 1 and all(matches) and len({match.group(1) for match in matches}) == 1:
        indices = [int(match.group(2)) for match in matches]
        if indices == list(range(indices[0], indices[0] - len(bits), -1)):
            return f"{matches[0].group(1)}[{indices[0]}:{indices[-1]}]"
    if len(bits) == 1:
        return escape(bits[0])
    return "{" + ", ".join(escape(bit) for bit in bits) + "}"


def verilog_module(name, inputs, outputs, cells):
    ports = buses(inputs + outputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    for direction, names in (("input", inputs), ("output", outputs)):
        for base, indices in buses(names).items():
            width = f" [{indices[0]}:{indices[-1]}]" if indices[0] is not None else ""
            lines.append(f"  {direction}{width} {base};")
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs + outputs))
    lines += [f"  wire {escape(net)};" for net in nets]
    for cell_type, cell, pins in cells:
        grouped = []
        for base, indices in buses(pins).items():
            names = [base] if indices[0] is None else [f"{base}[{index}]" for index in indices]
            grouped.append(f".{base}({connection([pins[pin] for pin in names])})")
        lines.append(f"  {cell_type} {escape(cell)} ({', '.join(grouped)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_def():
    nets = {}
    for name in TOP_INPUTS + TOP_OUTPUTS:
        nets.setdefault(name, []).append(("PIN", name))
    for _, cell, pins in TOP_CELLS:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((cell, pin))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {TOP} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             f"COMPONENTS {len(TOP_CELLS)} ;"]
    lines += [f"    - {cell} {cell_type} + PLACED ( 0 0 ) N ;" for cell_type, cell, _ in TOP_CELLS]
    lines += ["END COMPONENTS", f"PINS {len(TOP_INPUTS) + len(TOP_OUTPUTS)} ;"]
    for names, direction in ((TOP_INPUTS, "INPUT"), (TOP_OUTPUTS, "OUTPUT")):
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name in names]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, ends in nets.items():
        joined = " ".join(f"( {cell} {pin} )" for cell, pin in ends)
        lines.append(f"    - {net} {joined} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def macro_lef():
    lines = ["VERSION 5.7 ;", 'BUSBITCHARS "[]" ;', f"MACRO {MACRO}", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;"]
    for pin, direction in MACRO_PINS + [("VDD", "INOUT"), ("VSS", "INOUT")]:
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(pin, "SIGNAL")
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
    lines += [f"END {MACRO}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder to write the netlists and the macro LEF into")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    files = {
        f"{PARTITION}.v": verilog_module(PARTITION, PARTITION_INPUTS, PARTITION_OUTPUTS, PARTITION_CELLS),
        f"{TOP}.v": verilog_module(TOP, TOP_INPUTS, TOP_OUTPUTS, [cell for cell in TOP_CELLS if cell[2]]),
        f"{TOP}.def": top_def(),
        f"{MACRO}.lef": macro_lef(),
    }
    for name, text in files.items():
        with open(os.path.join(args.folder, name), "w") as out:
            out.write(text)
        print(f"make_hierarchy.py: wrote {os.path.join(args.folder, name)}")


if __name__ == "__main__":
    main()
