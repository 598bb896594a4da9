==================================
Release 1.4 sign-off, run 11
==================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-11`` ran on
a fresh clone of commit ``a64ee72`` beside the locked files, so that
``lock`` was judged in the run, with ``build/`` linked to an empty folder.
It took 5,263 s, and its last line was ``29 passed, 2 failed``::

   SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   signoff: hierarchy_case FAILED (59 s)
   signoff: hierarchy FAILED (112 s)
   failed steps: hierarchy_case hierarchy

``record`` wrote the new figures to ``runs/signoff.csv`` and compared
none, as ``--record`` does. The bench (31 of 31 items), coverage, mutants,
the nine ERROR-response faults, DRC and LVS passed in the top's run. The
partition and the top equal those of trial ``seg_top-slots-04t`` (the same
netlists, bit for bit).

The hierarchy report failed on flat hold at SS::

   flat hold WNS SS                         -3.2 ps     >= 0  FAIL
   flat hold TNS SS                        -16.2 ps      = 0  FAIL

   Worst paths, hold
         -3.2  u_fabric0.g_stage[1].ingress_word[90]$_DFF_P_/QN -> fab0_ingress_data[90]
         -2.7  u_fabric0.g_stage[1].ingress_word[71]$_DFF_P_/QN -> fab0_ingress_data[71]
         -2.6  u_fabric0.g_stage[1].ingress_word[103]$_DFF_P_/QN -> fab0_ingress_data[103]

Flat, the outputs' budgets count from the partition register nearest the
core clock's mean, and the outputs lose the common clock path that
sign-off's top reference shares with them. Sign-off's timing of the top
met hold by 9.6 ps. The item stands in ``signoff/pending``.

The hierarchy check's failing case also failed, on its own premise. It
names the input buffer of ``u_port3``'s ``rx_data[5]``, which the rebuilt
partition calls ``input468`` where it was ``input460``, so its wire loaded
no pin and the port's RX spread read 75.4 ps, within the limit. With the
name brought up to date (commit ``6b3716c``), ``make
check-hierarchy-case`` on the run's build read 428.1 ps and failed as it
must.

The bench changed after the run (commit ``3207e20``) to catch four
survivors of the partition's mutant draw. Sign-off's design, bench,
coverage and mutants checks were then run again on the final bench, at
both levels, on the project's folder (``--only
design,bench,coverage,mutants``)::

   seg_port  PASS  design, bench 17 of 17, coverage, mutants 100 % / 95 %
             survivor 107 (control): release_epoch also loaded by a header read, not visible
   seg_top   PASS  design, bench 31 of 31, coverage 99.65 % / 99.16 %, mutants 96.7 % / 100 %
             survivor 0 (all): a reset that reaches only u_port1's residence_valid flop

The faults and the layout checks were not run again, since the bench
change adds checks and touches no layout.

Before and after
================

Release 1.3's figures are those of run ``seg_top-signoff-10``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 (run 10)
     - 1.4 (run 11)
   * - Partition cells, synthesized / placed
     - 24,394 / 31,198
     - 24,603 / 31,802
   * - Partition spares (clusters, cells, area)
     - 35, 525, 71.44 um2
     - 36, 540, 73.48 um2
   * - Partition cell area, utilisation
     - 5,821.9 um2, 54.3%
     - 5,865.5 um2, 54.7%
   * - Partition power at SS (leakage)
     - 7.66 mW (0.17 mW)
     - 7.71 mW (0.17 mW)
   * - Partition setup / hold
     - +25.3 / +7.3 ps
     - +43.7 / +5.6 ps
   * - Partition hold buffers
     - 3,532
     - 3,889
   * - Partition IR drop, worst net
     - 0.33%
     - 0.41%
   * - Top cells, synthesized / placed
     - 18,464 / 52,005
     - 18,490 / 56,289
   * - Top spares (clusters, cells, area)
     - 46, 690, 93.90 um2
     - 47, 705, 95.94 um2
   * - Top cell area
     - 6,696.7 um2
     - 7,009.9 um2
   * - Top power at SS (leakage)
     - 265.62 mW (3.36 mW)
     - 266.79 mW (3.38 mW)
   * - Top setup / hold
     - +14.8 / +5.0 ps
     - +10.5 / +9.6 ps
   * - Flat setup, SS
     - +14.6 ps
     - +10.3 ps
   * - Flat hold, SS / FF
     - -2.6 / +5.5 ps
     - -3.2 / +7.6 ps
   * - Top hold buffers
     - 9,898
     - 13,754
   * - Top IR drop, worst net
     - 1.97%
     - 1.78% (VSS, VDD 1.49%)
   * - Core clock insertion, SS / FF
     - 508.5 / 351.7 ps
     - 518.9 / 356.7 ps
   * - Skew across the hierarchy, SS / FF
     - 86.0 / 72.9 ps
     - 89.3 / 72.0 ps
   * - Skew within a partition, SS
     - 20.0 ps
     - 18.4 ps
   * - SLVT share of the hierarchy
     - 2.48% of 301,589 cells
     - 2.61% of 310,705 cells

The top's hold buffers rose by 3,856, of which the ECO round's routed
repair added 3,047, on top flops and gates (4,242 against 2,608 in trial
``seg_top-slots-05t``), scan hops, histogram and buffer SRAM inputs and
partition inputs. The RX delay lines hold 7,336 as before. The count
misses the goal of 12,000, and the item stands in ``signoff/pending``. Its
cause in the routed repair was not traced.

The spare report passed at both levels: the partition's largest register
distance 18.9 um against 20 um, the top's 47.4 um against 50 um, spare
flops at most 2.4 and 4.4 um from a clock sink, and every unit of the top
served by at least 13 clusters. RX spread (at most 18.8 ps) and TX skew
(-42.7 to +5.8 ps at SS) passed at every port. Scan shift, four-state
reset, SLVT share, both floorplans, the views and the hand-off passed.
