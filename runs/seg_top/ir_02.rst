M5 straps every 2.7 um: the VSS drop at the row ends
====================================================

Cause
-----

Run ``seg_top-signoff-03`` missed the top's 2.0% on VSS by 0.058%
(13.0 mV at ``clkbuf_leaf_8_core_clk``, 182.79, 157.68 um). Its voltage
file showed two parts in the drop. The lower arm's cells sit 9 to 11 mV
down, most of it in the M6 and M7 mesh between feed points 43.2 um apart,
and cells within a few um of a feed point still 4 to 5 mV. On top of that,
the worst cells were all large clock buffers at the first or last site of a
row in the 8 um channels between SRAMs, 2 to 4 mV below their neighbours.

The rows' M1 and M2 rails are 0.018 um wide, about 28 ohm per um of the
pair. The top's M5 straps, which take the rails' current up to M6, stood
every 5.4 um for each net and stop at an SRAM's halo, so a row end could
lie up to 5.4 um from the next strap of one net. At the worst buffer the
row starts at x = 181.926 um, east of ``u_hist6.u_ram``; the nearest VSS
strap was at 187.380 um, 5.45 um away, and the nearest VDD strap at
184.680 um, which is why VDD read less there.

Fix
---

``flow/seg_top/pdn.tcl`` puts the M5 straps of each net every 2.7 um
(offset 1.35 um), so that every row end has a strap of either net within
2.7 um. The feed model, the M6 and M7 straps and the limit are unchanged.

Trials
------

Both trials rebuilt the top from the floorplan of ``seg_top-signoff-03``
(commit ``6459518``) in folders of their own, with the partition views of
that run, and ran sign-off's checks alone on the results. Sign-off's ``ir``
check run alone counted the partitions at 0 mW (``power/instances.tsv``
lists ``u_port0`` to ``u_port7`` with no power, 206 mW in all against 269
mW), so one run repeated it with a copy of the configuration, not
committed, that gives each partition its own run's 8.083 mW (``macro_mw``).

``seg_top-ir-02``: M5 straps of 0.216 um every 2.7 um. Routed with 0
violations, 2.422e6 um of wire. Sign-off's ``slack`` alone: setup +12.8 ps
and hold +1.5 ps on the flow's result, setup +12.8 ps and hold +10.4 ps
after the ECO round on its extraction::

   drop/VDD 1.491 % (at most 2), 9.39 mV at clkbuf_3_1_0_core_clk (240.192, 175.77)
   drop/VSS 1.794 % (at most 2), 11.3 mV at clkbuf_leaf_15_core_clk (274.212, 95.58)

That is the flow's result with the partitions' power; without it, the
flow's result read 1.488% and 1.785%, and the ECO database 1.488% and
1.786%. The worst point is still a clock buffer near a row end, in the
channel between ``u_bank4_0`` and ``u_bank4_1``, but now 0.5 to 1.5 mV
above the cells around it. Over 20 um tiles the lower arm's medians run
from 3.0 to 10.5 mV.

``seg_top-ir-03``: M5 straps of 0.12 um every 2.7 um, which take no more of
M5's tracks than the old 0.216 um every 5.4 um. Routed with 0 violations,
2.357e6 um of wire; the flow's own timing report read setup +3.6 ps and
hold -8.3 ps before an ECO round. ``ir`` alone, partitions at 0 mW: VDD
1.494%, VSS 1.790% (11.3 mV at ``clkbuf_3_1__f_core_clk``). The drop is
the same as with the wider straps, since what counts is the number of via
stacks from M2 to M5, not the straps' width. Its placement left less setup
slack, so the wider straps were kept.

================================  ======================  ===================  ======================
Figure                            ``seg_top-signoff-03``  ``seg_top-ir-02``    ``seg_top-ir-03``
================================  ======================  ===================  ======================
M5 straps                         0.216 um, 5.4 um        0.216 um, 2.7 um     0.12 um, 2.7 um
VSS drop                          2.058%                  1.794%               1.790% (no partitions)
VDD drop                          1.82%                   1.491%               1.494% (no partitions)
sign-off setup / hold             +15.8 / +8.9 ps         +12.8 / +10.4 ps     not run
wire length                       2.365e6 um              2.422e6 um           2.357e6 um
router violations                 0                       0                    0
================================  ======================  ===================  ======================

The whole run on the committed change (commit ``95eec65``) is
``seg_top-signoff-04`` (``runs/seg_top/signoff_04.rst``).
