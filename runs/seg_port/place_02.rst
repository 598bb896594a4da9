Scan chain order after placement
================================

Runs ``seg_port-place-03`` to ``seg_port-place-05`` changed only the order
in which the scan stitching links the flops, after synthesis moved to high
effort (24,217 cells, 0.5% better by its own estimate). Timing was read
as in the first placement record.

Cause
-----

Every scan flop drives its functional load and the next flop's scan
input from one output, so a long hop in the chain loads a functional path.
Run 03 took the line flops at the west edge first, so that each of them
feeds a neighbour. Its worst path was then the last of those flops, whose
scan wire ran across the block to the next flop of its domain::

   2   18.3  202.3  121.4  121.4 ^ u_egress.u_tx_output.tx_data[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)

Run 04 added a buffer beside any flop whose next hop is longer than
20 um, and placed 3,315 of them. So many long hops showed a fault in the
order itself: the bands sorted their flops by x alone and only then by
band, so the chain zig-zagged across the whole block.

Fix
---

Run 05 sorts by band first and by x within each band, which leaves 13 long
hops, each behind its own buffer. Commit ``8f16495`` holds this order and
the hop buffers, and commit ``a164a22`` the high-effort synthesis of runs
03 to 05.

============================  =========  =========  =========
Figure                        run 03     run 04     run 05
============================  =========  =========  =========
worst setup, core_clk         -36.0 ps   met        +22.5 ps
worst setup, TX window        -110.4 ps  -32.7 ps   -32.5 ps
total negative slack          -3,791 ps  -3,604 ps  -3,616 ps
worst hold                    +0.26 ps   +0.20 ps   +0.14 ps
buffers on long hops          0          3,315      13
cell area                     5,369 um2  5,610 um2  5,386 um2
utilization                   50.2%      52.5%      50.3%
============================  =========  =========  =========

In run 05 every clock meets setup at the slow corner but the TX window
(``tx_clk_fwd``), whose 131 outputs miss by 27 to 33 ps and make up the
whole negative sum. With ideal clocks
the forwarded clock's falling edge reaches the pin at once, while the data
still pass the TX flop, an inverter and the port buffer (85 ps against the
55 ps that the 90 ps window leaves after 35 ps of uncertainty). The
forwarded clock gains the same tree and inverter only once clocks are
propagated, so this window is judged after the clock tree. A trial run
through the clock tree and the repair that follows it left the window at
-10.7 ps at the slow corner, which still wants balancing by hand, and a
worst path of -27.4 ps from ``scan_mode`` into the TX domain, which
functional sign-off holds at 0. Neither is a fault of the RTL.

Run 06 repeated run 05 from a clean build after the RX crossing FIFO went
to 4 entries (``CROSS_DEPTH`` = 4, commit ``f9933c1``). Synthesis gave
23,468 cells, 9,419 of them registers, in 4,246 um2, and the outline became
147.9 x 69.1 um. The placed partition holds 25,695 cells in 5,133 um2
(50.2%, SLVT 6.7%). The core clock keeps 22.1 ps of setup slack, the TX
window misses by 30.9 ps as before, and hold keeps 0.16 ps. The floorplan
check, early sign-off, the crossing check on the placed netlist and the
equivalence of that netlist with the RTL (scan held off) all passed on it.

The layout of run 05 is shown in ``place_05.png`` (cells over their
placement density, RX and TX pins on the west edge, fabric pins on the
south edge, core pins on the east edge). The checks of the floorplan
(``scripts/check_floorplan.py``) and early sign-off passed on it.
Routing and the fast-corner hold after the tree were not run.
