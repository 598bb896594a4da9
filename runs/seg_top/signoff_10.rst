==================================
Release 1.3 sign-off, run 10
==================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-10`` ran on
a fresh clone of commit ``053d2d9`` beside the locked files, so that
``lock`` was judged in the run, with ``build/`` linked to an empty folder.
It took 5,504 s, and its last line was ``30 passed, 1 failed``::

   SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   signoff: hierarchy FAILED (103 s)
   failed steps: hierarchy

``record`` wrote the new figures to ``runs/signoff.csv`` and compared
none, as ``--record`` does. The nine ERROR-response faults, the bench (31
of 31), coverage, mutants, DRC and LVS passed in the top's run. Every own
check passed but the hierarchy report, which failed on flat hold at SS::

   flat hold WNS SS                         -2.6 ps     >= 0  FAIL
   flat hold TNS SS                         -5.8 ps      = 0  FAIL

   Worst paths, hold
         -2.6  u_fabric1.g_stage[1].ingress_word[92]$_DFF_P_/QN -> fab1_ingress_data[92]
         -1.7  u_fabric1.g_stage[1].ingress_word[48]$_DFF_P_/QN -> fab1_ingress_data[48]
         -1.0  u_fabric1.g_stage[1].ingress_word[77]$_DFF_P_/QN -> fab1_ingress_data[77]
         -0.4  u_fabric1.g_stage[1].ingress_word[75]$_DFF_P_/QN -> fab1_ingress_data[75]

The top's layout equals that of trial ``seg_top-spares-08t`` in every
figure read (690 spares, 9,898 hold buffers, the same hierarchy report),
although the partition, rebuilt with the final spare planner, closed at
+25.3 ps of setup against +36.5 ps in trial ``seg_port-spares-01t``. The
four outputs of fabric 1's second stage already carry the 10-ps output
margin of the ECO round. No attempt to mend them was made in this
release.

Before and after
================

Release 1.2's figures are those of run ``seg_top-signoff-09`` (the ECO's
top, ``seg_top_eco``, and the partition of releases 1.0 to 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (run 09)
     - 1.3 (run 10)
   * - Partition cells, synthesized / placed
     - 24,394 / not recorded
     - 24,394 / 31,198
   * - Partition spares (clusters, cells, area)
     - none
     - 35, 525, 71.44 um2
   * - Partition cell area, utilisation
     - 5,806.3 um2, 54.1%
     - 5,821.9 um2, 54.3%
   * - Partition power at SS (leakage)
     - 7.86 mW (not recorded)
     - 7.66 mW (0.17 mW)
   * - Partition setup / hold
     - +47.4 / +6.3 ps
     - +25.3 / +7.3 ps
   * - Partition hold buffers
     - 4,210
     - 3,532
   * - Partition IR drop
     - 0.33%
     - 0.33%
   * - Top cells, synthesized / placed
     - 18,511 / 54,808
     - 18,464 / 52,005
   * - Top spares (clusters, cells, area)
     - none
     - 46, 690, 93.90 um2
   * - Top cell area
     - 6,856.6 um2
     - 6,696.7 um2
   * - Top power at SS (leakage)
     - 268.48 mW (not recorded)
     - 265.62 mW (3.36 mW)
   * - Top setup / hold
     - +24.1 / +5.2 ps
     - +14.8 / +5.0 ps
   * - Flat setup, SS
     - +23.9 ps
     - +14.6 ps
   * - Flat hold, SS / FF
     - +16.8 / +2.9 ps
     - -2.6 / +5.5 ps
   * - Top hold buffers
     - 11,127
     - 9,898
   * - Top IR drop, worst net
     - 1.78%
     - 1.97%
   * - Core clock insertion, SS / FF
     - 547.8 / 370.1 ps
     - 508.5 / 351.7 ps
   * - Skew across the hierarchy, SS / FF
     - 87.0 / 67.4 ps
     - 86.0 / 72.9 ps
   * - Skew within a partition, SS
     - 19.6 ps
     - 20.0 ps
   * - SLVT share of the hierarchy
     - 4.39% of 306,658 cells
     - 2.48% of 301,589 cells

The spare report passed at both levels: the partition's largest register
distance 19.1 um against 20 um, the top's 47.6 um against 50 um, spare
flops at most 1.6 and 3.6 um from a clock sink, and every unit of the top
served by at least 15 clusters. RX spread (at most 16.8 ps) and TX skew
(-49.7 to -3.1 ps at SS) passed at every port.

Flat setup is 0.4 ps short of the +15 ps aimed at, on the RX inputs into
the partitions (``rx3_data[15]``). The top's IR drop, 1.97% against 2.0%,
is higher than release 1.2's, with the same grid. Neither was traced
further.
