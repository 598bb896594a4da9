#!/usr/bin/env python3
"""Writes the stitched netlist with spare flops for the scan shift check."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from make_netlist import CELLS, write_netlist

# Cluster c00 holds its inputs on tie cells, and the flop of c01 on
# constants, as a netlist written before the ties are placed has them
SPARES = [
    ("TIELOx1_ASAP7_75t_R", "spare_c00_tielo", {"L": "spare_c00_lo"}),
    ("TIEHIx1_ASAP7_75t_R", "spare_c00_tiehi", {"H": "spare_c00_hi"}),
    ("SDFHx1_ASAP7_75t_R", "spare_c00_flop0",
     {"CLK": "spare_c00_lo", "D": "spare_c00_lo", "SE": "spare_c00_lo", "SI": "spare_c00_lo", "QN": ""}),
    ("SDFHx1_ASAP7_75t_R", "spare_c00_flop1",
     {"CLK": "spare_c00_lo", "D": "spare_c00_hi", "SE": "spare_c00_lo", "SI": "spare_c00_hi",
      "QN": "spare_c00_flop1_qn"}),
    ("NAND2x1_ASAP7_75t_R", "spare_c00_nand2", {"A": "spare_c00_lo", "B": "spare_c00_hi", "Y": ""}),
    ("SDFHx1_ASAP7_75t_R", "spare_c01_flop0", {"CLK": "1'b0", "D": "1'b0", "SE": "1'b0", "SI": "1'b1", "QN": ""}),
]


def loaded(cells):
    """The output of spare_c00_flop0 drives an input of t1_logic."""
    for _, name, pins in cells:
        if name == "spare_c00_flop0":
            pins["QN"] = "spare_c00_flop0_qn"
        elif name == "t1_logic":
            pins["B"] = "spare_c00_flop0_qn"
    return cells


def clocked(cells):
    """The clock of spare_c00_flop0 is core_clk."""
    for _, name, pins in cells:
        if name == "spare_c00_flop0":
            pins["CLK"] = "core_clk"
    return cells


CASES = [
    ("spare_case", "three stitched chains with spare flops, which must pass", lambda cells: cells),
    ("spare_loaded_case", "a spare flop whose output is loaded, which must fail", loaded),
    ("spare_clocked_case", "a spare flop on core_clk, which must fail", clocked),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder to write the netlists into")
    args = parser.parse_args()

    for module, title, change in CASES:
        cells = change([(cell, name, dict(pins)) for cell, name, pins in CELLS + SPARES])
        path = os.path.join(args.folder, f"{module}.v")
        write_netlist(path, module, cells, f"make_spare_cases.py: {title}")
        print(f"make_spare_cases.py: wrote {path}, {title}")


if __name__ == "__main__":
    main()
