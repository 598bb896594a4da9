#!/usr/bin/env python3
"""Writes a placed top-level DEF with four floorplan faults and a loose scan flop, and the LEF sizes it needs."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
WIDTH, HEIGHT = 406.08, 568.62
NOTCH_X, NOTCH_Y = 210.06, 240.03
PARTITION = (125.01, 58.05)
BUFFER = (16.72, 84.0)
HISTOGRAM = (8.36, 42.0)

# The faults: a 15 um channel above u_port3, an unmirrored bank 0 of tile 2,
# an RX pin of port 5 on the south edge, and the fabric pins of ports 0 and 1
# in each other's places. Beside a true spare flop, a flop with tied inputs
# drives a buffer, so it is neither a spare nor on a chain.
CHANNEL_FAULT_PORT = 3
UNMIRRORED = (2, 0)
MISPLACED_PIN = "rx5_data[7]"
SWAPPED_FABRIC = (0, 1)


def dbu(value):
    return int(round(value * UNITS))


def bus(name, width):
    return ["%s[%d]" % (name, i) for i in range(width - 1, -1, -1)]


def main():
    components = []
    pins = []
    partition_y = {}
    for port in range(8):
        y = 8.64 + (7 - port) * 69.12
        if port == CHANNEL_FAULT_PORT:
            y -= 3.93
        partition_y[port] = y
        components.append(("u_port%d" % port, "seg_port", 6.912, y, "N"))
        components.append(("u_hist%d.u_ram" % port, "fakeram7_256x32", 143.856, y + 8.0, "N"))
    tiles = {6: (0, 1), 7: (0, 0), 5: (1, 1), 4: (1, 0), 3: (2, 1), 2: (2, 0), 1: (3, 1), 0: (3, 0)}
    tile_x = {}
    for port, (column, row) in tiles.items():
        x = 164.16 + column * 57.44
        y = 23.76 + row * 95.04
        tile_x[port] = x
        west = "N" if (port, 0) == UNMIRRORED else "FN"
        components.append(("u_bank%d_0.u_ram" % port, "fakeram_256x128", x, y, west))
        components.append(("u_bank%d_1.u_ram" % port, "fakeram_256x128", x + 28.72, y, "N"))

    # Line pins, level with their partitions, RX above TX, clocks mid-bus
    for port in range(8):
        rx = ["rx%d_valid" % port, "rx%d_parity[1]" % port] + bus("rx%d_data" % port, 128)[:64] + ["rx%d_clk" % port] + \
            bus("rx%d_data" % port, 128)[64:] + ["rx%d_parity[0]" % port, "rx%d_rst_n" % port]
        tx = ["tx%d_valid" % port, "tx%d_parity[1]" % port] + bus("tx%d_data" % port, 128)[:64] + \
            ["tx%d_clk_fwd" % port, "tx%d_clk" % port] + bus("tx%d_data" % port, 128)[64:] + \
            ["tx%d_parity[0]" % port, "tx%d_rst_n" % port]
        top = partition_y[port] + PARTITION[1] - 1.0
        for i, name in enumerate(rx + tx):
            pins.append((name, "M4", 0.042, top - i * 0.2))
    # Fabric pins below each column, the higher port to the west
    for port in range(8):
        slot = SWAPPED_FABRIC[1 - SWAPPED_FABRIC.index(port)] if port in SWAPPED_FABRIC else port
        x0 = tile_x[slot] - 6.0 + (28.72 if slot % 2 == 0 else 0.0)
        names = bus("fab%d_ingress_data" % port, 132) + ["fab%d_ingress_credit" % port, "fab%d_port_ready" % port,
                "fab%d_fabric_ready" % port, "fab%d_egress_credit" % port] + bus("fab%d_egress_data" % port, 132)
        for i, name in enumerate(names):
            pins.append((name, "M5", x0 + 0.1 * i, 0.042))
    # Synchronisation unit and core clock on the notch, AHB-Lite and scan on the north edge
    side = bus("sync_tod_value", 64) + ["sync_tod_load", "sync_tod_epoch"] + bus("sync_incr_value", 40) + \
        ["sync_incr_load", "core_clk", "core_rst_n"] + bus("sync_tod", 64)
    for i, name in enumerate(side):
        pins.append((name, "M4", NOTCH_X - 0.042, 392.0 + 0.096 * i))
    north = bus("ahb_haddr", 32) + bus("ahb_hwdata", 32) + bus("ahb_hrdata", 32) + ["ahb_hsel", "ahb_hwrite",
            "ahb_hmastlock", "ahb_hready", "ahb_hreadyout", "ahb_hresp"] + bus("ahb_htrans", 2) + \
        bus("ahb_hsize", 3) + bus("ahb_hburst", 3) + bus("ahb_hprot", 4)
    for i, name in enumerate(north):
        pins.append((name, "M5", 140.0 + 0.384 * i, HEIGHT - 0.042))
    for i, name in enumerate(["scan_en", "scan_mode"] + bus("scan_in", 24) + bus("scan_out", 24)):
        pins.append((name, "M5", 40.0 + 1.152 * i, HEIGHT - 0.042))
    pins = [(n, "M5", 300.0, 0.042) if n == MISPLACED_PIN else (n, l, x, y) for n, l, x, y in pins]

    # A spare flop, a loose flop whose output is loaded, and their tie
    cells = [("spare_c00_tielo", "TIELOx1_ASAP7_75t_R"), ("spare_c00_flop0", "SDFHx1_ASAP7_75t_R"),
             ("loose_flop", "SDFHx1_ASAP7_75t_R"), ("loose_load", "BUFx2_ASAP7_75t_R")]
    for index, (name, master) in enumerate(cells):
        components.append((name, master, 60.0 + index * 2.0, 500.0, "N"))
    tied = [("spare_c00_tielo", "L")] + [(flop, pin) for flop in ("spare_c00_flop0", "loose_flop")
                                          for pin in ("CLK", "D", "SE", "SI")]
    nets = [("spare_c00_lo", tied), ("loose_q", [("loose_flop", "QN"), ("loose_load", "A")])]

    outline = [(0, 0), (WIDTH, 0), (WIDTH, NOTCH_Y), (NOTCH_X, NOTCH_Y), (NOTCH_X, HEIGHT), (0, HEIGHT)]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN seg_top ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA " + " ".join("( %d %d )" % (dbu(x), dbu(y)) for x, y in outline) + " ;",
             "COMPONENTS %d ;" % len(components)]
    for name, master, x, y, orient in components:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, master, dbu(x), dbu(y), orient))
    lines += ["END COMPONENTS", "PINS %d ;" % len(pins)]
    for name, layer, x, y in pins:
        shape = "( -42 -12 ) ( 42 12 )" if layer == "M4" else "( -12 -42 ) ( 12 42 )"
        lines.append("    - %s + NET %s + USE SIGNAL + PORT + LAYER %s %s + FIXED ( %d %d ) N ;"
                     % (name, name, layer, shape, dbu(x), dbu(y)))
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    for name, connections in nets:
        lines.append("    - %s %s ;" % (name, " ".join("( %s %s )" % c for c in connections)))
    lines += ["END NETS", "END DESIGN", ""]
    with open(os.path.join(HERE, "bad_floorplan.def"), "w") as out:
        out.write("# Generated by make_bad_floorplan.py; do not edit.\n" + "\n".join(lines))

    sizes = {"seg_port": PARTITION, "fakeram_256x128": BUFFER, "fakeram7_256x32": HISTOGRAM}
    with open(os.path.join(HERE, "macros.lef"), "w") as out:
        out.write("# Generated by make_bad_floorplan.py; sizes only.\nVERSION 5.8 ;\n")
        for name, (w, h) in sizes.items():
            out.write("MACRO %s\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND %s\n" % (name, w, h, name))
        out.write("END LIBRARY\n")
    print("make_bad_floorplan: wrote bad_floorplan.def and macros.lef")


if __name__ == "__main__":
    main()
