Whole sign-off from a clean checkout, with the second ECO round
===============================================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-05`` ran on
a fresh clone of commit ``4136665``, with ``build/`` linked to an empty
folder. It rebuilt both levels from the committed files, ran both whole
sign-offs with ``--record``, and then the project's own checks. It took
8,396 s (2 h 20 min) of wall time on 15 cores; CI's test suite ran beside
it for the first 30 minutes.

======================  =================================  ===========
Step                    Result                             Time
======================  =================================  ===========
``build_seg_port``      passed (run ``seg_port-eco-05``)   278 s
``signoff_seg_port``    **SIGNOFF PASS**                   1,989 s
``route_seg_top``       passed (run ``seg_top-route-10``)  882 s
``parasitics_seg_top``  passed                             478 s
``build_seg_top``       passed (run ``seg_top-eco-11``)    297 s
``signoff_seg_top``     **SIGNOFF PASS**                   3,999 s
views, read-back        passed (LEF, Liberty SS/TT/FF)     107 s
``handoff``             passed, 22 files                   12 s
own checks              all passed with their bad cases    about 6 min
======================  =================================  ===========

The last line was ``25 passed, 0 failed``. The ``--record`` runs wrote the
figures of both levels to ``runs/signoff.csv``, which is why the skew
report names the commit with uncommitted changes.

The top's flow result is the same as in ``seg_top-signoff-04``, and so is
the ECO's first round (43 slews found and 41 buffers added, 1,126 hold
buffers, 2,237 nets routed again). Its second round, on its own extraction
of the routed result, found 29 pins at or over the limits less 10%,
resized 58 cells and added 56 buffers and one hold buffer, routed them
with 0 violations and kept the round, as in trial ``seg_top-eco-11t``
(``runs/seg_top/eco_11.rst``)::

   Routed: setup slack 9.717, total 0.000, hold slack 10.777, pins at or over limits 29.
   Round 1 kept: setup slack 9.708, total 0.000, hold slack 10.777, pins at or over limits 0.

Partition
---------

Run ``seg_port-signoff-05`` gave the figures of ``seg_port-signoff-04``:
setup +47.4 ps, hold +6.3 ps, IR drop 0.33% (VDD) and 0.24% (VSS),
mutants 90% and 90%, lines 99.6% and branches 99.0%, power 7.86 mW. The
project's floorplan check reads its utilisation as 54.1% (5,806 um2 of
cells in 10,723 um2 of core).

Top
---

Run ``seg_top-signoff-05`` passed all 29 checks that apply::

   PASS  electrical   13 of 13 items passed, 937 s
   PASS  slack        42 of 42 items passed, 942 s
   PASS  ir           2 of 2 items passed, 2400 s
   PASS  routing      6 of 6 items passed, 3344 s
   PASS  drc          3 of 3 items passed, 3988 s
   SIGNOFF PASS seg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ======================  ======================
Figure                                      ``seg_top-signoff-04``  ``seg_top-signoff-05``
==========================================  ======================  ======================
pins over the slew limit, SS / TT / FF      **9** / 3 / 1           0 / 0 / 0
worst slew, SS                              578.9 ps                288.7 ps
setup slack, worst mode and corner          +12.8 ps                +12.8 ps
hold slack, worst mode and corner           +10.4 ps                +10.4 ps
IR drop VDD / VSS                           1.49 / 1.79%            1.49 / 1.79%
mutants caught, all / control               96.7% / 95%             96.7% / 95%
lines / branches covered                    99.6% / 99.1%           99.6% / 99.1%
cell area                                   8,419.4 um2             8,423.8 um2
wire length                                 2.421e6 um              2.421e6 um
power at SS, workload                       269.3 mW                269.3 mW
==========================================  ======================  ======================

The worst VDD drop is 9.39 mV at ``u_bank4_1.u_ram`` and the worst VSS
drop 11.3 mV at ``clkbuf_leaf_15_core_clk``, with both rails fed at the
132 points of the project's feed model. Setup is set by the RX input path
``rx2_data[97]`` into ``u_port2`` at SS and hold by the shift mode at FF,
as before.

The project's checks on the routed hierarchy (``make check-hierarchy``,
sign-off's extraction at both corners) read flat setup +12.5 ps at SS,
flat hold +22.0 ps at SS and +6.1 ps at FF, the core clock's insertion
551.1 ps (SS) and 372.9 ps (FF) against 595 ps, its skew across the
hierarchy 49.4 ps (SS) and 46.7 ps (FF) against 100 ps, within a partition
19.6 ps (SS) and 16.0 ps (FF), the worst RX spread 12.9 ps (SS) and
9.5 ps (FF), and TX edges from -24.7 to -16.7 ps (SS) and -8.7 to -3.8 ps
(FF) of the forwarded clock's fall. ``doc/skew_report.rst`` holds every
port's figures. SLVT cells are 4.16% of 323,725, all 24 scan chains shift
64 bits, the four-state reset check finds 0 of 34 control outputs unknown,
and both floorplan checks pass. Flat setup passes but falls short of the
+15 ps aimed at (``runs/seg_top/flat_01.rst``): it is the RX input paths,
whose top-level part carries the hold padding that shift mode needs.
