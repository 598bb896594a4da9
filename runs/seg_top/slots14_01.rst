==============================================
Release 1.4 trials: ring-order slots, top tree
==============================================

Release 1.4 frees buffer slots in ring order (the specification,
*Release*) and reads the partition's ECO constraints after the parasitics.
Both change the partition, so both levels were laid out again. These
trials ran in a clone beside the project before the whole run. The first
trial took both levels from RTL, and the later ones restarted the top from
its clock tree stage, or from its ECO round, on the same partition and
placement. The hierarchy report read sign-off's extraction of each trial's
top.

Ring-order slots on release 1.3's flow, ``seg_top-slots-01t``
=============================================================

Commit ``a75427a``. The partition's ECO round closed at +28.8 ps of setup
and +10.0 ps of hold on its own extraction, and sign-off's ``slack`` and
``electrical`` passed at both levels (partition +43.7 / +5.6 ps, top +12.2
/ +9.0 ps). The hierarchy report failed on skew::

   core_clk skew, hierarchy SS             117.2 ps   <= 100  FAIL
   sram                 24     430.6     547.8   117.2

Both SRAMs of bank tile 1 came at 547.8 and 546.9 ps. No ungated net lies
within 80 um of them, and the first choice, a leaf 78 um away, was
predicted 30 ps late and came 61 ps late. The correction then took the
net that came nearest the source's arrival less that lateness, a leaf
102 um away whose arrival differed from the source's by 0.1 ps, so the
SRAMs moved further off for no gain. Flat setup read +12.0 ps and flat
hold +22.2 / +7.6 ps.

The correction of a late SRAM now predicts each net from the lateness
seen, with the first choice's wire term, looks within 200 um, and moves
only for a gain of at least 5 ps.

Corrected SRAM hook, ``seg_top-slots-02t``
==========================================

The SRAMs came at 429.6 to 504.2 ps. The top's registers did not::

   core_clk insertion SS                   631.0 ps   <= 595  FAIL
   core_clk skew, hierarchy SS             201.4 ps   <= 100  FAIL
   flat hold WNS FF                         -3.9 ps     >= 0  FAIL
   fail slew/func/SS: 1 pins over; worst clkbuf_2_1_0__13407_/A 0.3285 ns (at most 0.32)

Bank interface 1's write gate clocks 3 registers beside its partition and
134 in its tile. Its groups are 253 um apart, but the small one stays on
the gate, and the tree builder places the gate at the centre of all its
registers, in the corner cut. The tree's first net there, held to M5 to M7,
ran 195 um on M6 and 172 um on M7 between two buffers 57 um apart, and the
tile's registers came 160 ps late. In trial 01t the same net had routed
without the detour, so the change of the SRAMs' clock wires only moved the
router's choice.

Gate moved to its large group, ``seg_top-slots-03t``
====================================================

The split step moved a gate whose small group has fewer than 16 registers
to the centre of the large group. The tree builder placed the gate at the
centre of all its registers again, and every figure equalled trial 02t's.
The step was not kept.

Upper clock nets on M4 to M7, ``seg_top-slots-04t``
===================================================

Trial 02t with the trees' upper nets routed on M4 to M7. M4 has M5's
pitch. Sign-off's ``slack`` and ``electrical`` passed (top +10.5 / +9.6
ps), and the clock figures met their limits. Flat hold at SS failed on
five outputs of fabric 0's second stage::

   flat hold WNS SS                         -3.2 ps     >= 0  FAIL
   core_clk insertion SS                   518.9 ps   <= 595  PASS
   core_clk skew, hierarchy SS              89.3 ps   <= 100  PASS
         -3.2  u_fabric0.g_stage[1].ingress_word[90]$_DFF_P_/QN -> fab0_ingress_data[90]

These outputs carry the ECO round's 10-ps output margin, and their
registers' clock was the same in every trial (486.3 ps at SS). Flat, the
outputs' budgets count from a register in a partition, whose clock path
leaves the top's tree at the partition's pin, so they lose the common
path that sign-off's top register shares with them, and how much they lose
follows which register lies nearest the mean.

SRAM correction within 120 um, ``seg_top-slots-05t``
====================================================

Trial 02t's rule within 120 um, with the upper nets on M5 to M7. Bank tile
1's SRAMs came at 534.3 ps and the skew across the hierarchy read 108.2 ps,
so the 200 um reach stays. Flat hold read +22.2 / +5.3 ps, flat setup
+13.6 ps.

Output margin of 15 ps, ``seg_top-slots-06t``
=============================================

Trial 04t's routed top, its ECO round with the core outputs' hold margin
at 15 ps. The round added 254 hold buffers, and flat hold read -2.0 ps at
SS and -8.5 ps at FF on the same fabric 0 outputs, so the margin was not
kept.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 12 12

   * - Trial
     - Change
     - Insertion SS
     - Skew SS / FF
     - Flat setup SS
     - Flat hold SS / FF
     - Electrical
   * - 01t
     - release 1.3's flow
     - 547.8 ps
     - 117.2 / 84.0
     - +12.0
     - +22.2 / +7.6
     - pass
   * - 02t
     - SRAM correction, 200 um
     - 631.0 ps
     - 201.4 / 162.5
     - +8.4
     - +3.0 / -3.9
     - 6 items fail
   * - 03t
     - gate moved
     - 631.0 ps
     - 201.4 / 162.5
     - +8.4
     - +3.0 / -3.9
     - 6 items fail
   * - 04t
     - 02t, upper nets M4 to M7
     - 518.9 ps
     - 89.3 / 72.0
     - +10.3
     - -3.2 / +7.6
     - pass
   * - 05t
     - correction within 120 um
     - 534.3 ps
     - 108.2 / 85.4
     - +13.6
     - +22.2 / +5.3
     - pass
   * - 06t
     - 04t, output margin 15 ps
     - 518.9 ps
     - 89.3 / 72.0
     - +10.3
     - -2.0 / -8.5
     - pass

The whole run took trial 04t's flow. Flat setup stayed below the +15 ps
aimed at in every trial, on RX inputs into the partitions, and was not
traced.
