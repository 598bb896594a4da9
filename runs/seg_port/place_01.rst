First placement of the partition
================================

Runs ``seg_port-place-01`` and ``seg_port-place-02`` took the partition's RTL
(``CROSS_DEPTH`` = 6) through synthesis, the floorplan and detailed
placement with ``make place-seg_port``. Timing was read at the slow corner
with ideal clocks, scan flops and clock gates in place, 5% derates and the
requirements' uncertainties.

Synthesis gave 24,878 cells, 9,950 of them registers, in 4,458 um2. With
every flop swapped for its scan twin the netlist holds 5,182 um2, so the
floorplan script sized the core at 1.16 x 5,182 / 0.56 = 10,738 um2, or
151.8 x 70.7 um at the plan's aspect ratio. That is 48% over the plan's
first estimate of 125 x 58 um, because the partition has 9,950 registers
against the 5,900 that the estimate assumed.

Cause
-----

Run 01 missed the core clock by 63 ps. Its worst path started at a scan
flop of the residence filter whose output carried 10 fF, partly its long
scan wire, and went on through a 33-bit carry chain::

   3   10.3  167.8  145.6  145.6 ^ u_egress.u_residence_filter.shifted[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...
                             -62.8   slack (VIOLATED)

The placed netlist also held 1,055 cells of the barred ``xp67`` kinds,
which the synthesized netlist did not contain. The flow's repair in the
floorplan step runs before any ``set_dont_use``, so it was free to pick
them.

Fix
---

The floorplan script now bars the cells itself before the flow's repair
runs (run 02, commit ``8f16495``). The carry chains are a choice of
synthesis under its own wire estimate, not a fault of the RTL.

========================  =========  =========
Figure                    run 01     run 02
========================  =========  =========
worst setup, core_clk     -62.8 ps   -45.2 ps
worst setup, all          -85.0 ps   -105.4 ps
total negative slack      -4,616 ps  -4,088 ps
worst hold                +0.03 ps   +0.30 ps
cells after placement     27,314     27,197
barred ``xp67`` cells     1,055      0
========================  =========  =========

The worst path of run 02 lay in the TX window and is the subject of the
next record. Routing, the clock tree and the fast-corner setup were not
run here.
