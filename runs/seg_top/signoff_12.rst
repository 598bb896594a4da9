==================================
Release 1.5 sign-off, run 12
==================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-12`` ran on
a fresh clone of commit ``57fe952`` beside the locked files, so that
``lock`` was judged in the run, with ``build/`` linked to an empty folder.
It took 5,592 s, and its last line was ``32 passed, 0 failed``::

   SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seg_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   signoff: hierarchy passed (157 s)
   signoff: hold_chains_case passed (0 s)
   signoff: hold_chains_seg_top passed (1 s)
   signoff: hold_chains_seg_port passed (1 s)

``record`` wrote the new figures to ``runs/signoff.csv`` and compared
none, as ``--record`` does. The partition equals that of run
``seg_top-signoff-11`` (its recorded figures are unchanged), and the top
equals trial ``seg_top-flat-05t`` (``runs/seg_top/flat15_01.rst``): the ECO
round chose the same flat references and added the same 107 padding
buffers.

The hierarchy report passed every figure::

   flat setup WNS SS                        26.6 ps     >= 0  PASS
   flat hold WNS SS                         20.1 ps     >= 0  PASS
   core_clk insertion SS                   519.3 ps   <= 595  PASS
   core_clk skew, hierarchy SS              92.5 ps   <= 100  PASS
   flat hold WNS FF                          4.9 ps     >= 0  PASS
   core_clk insertion FF                   363.7 ps   <= 595  PASS
   core_clk skew, hierarchy FF              81.5 ps   <= 100  PASS

The hold chains of the top::

   class                                     buffers  endpoints
   RX line inputs into the partitions           7336       1048
   flops and gates                              2644       1580
   buffer SRAM inputs                            627        985
   scan hops                                     333        316
   output ports                                  107         57
   other partition inputs                          1          1
   all                                         11048
   PASS hold buffers 11048, at most 12000

The partition held 3,889 (at most 4,420). The bench (31 of 31 items), the
nine ERROR-response faults, coverage (99.65% of lines, 99.16% of
branches), mutants (top 96.7% / 100%, partition 100% / 95%, each with the
survivor that ``tb/README.rst`` documents), DRC and LVS passed in the
levels' runs.

Before and after
================

Release 1.4's figures are those of run ``seg_top-signoff-11``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (run 11)
     - 1.5 (run 12)
   * - Partition setup / hold, hold buffers
     - +43.7 / +5.6 ps, 3,889
     - the same partition
   * - Top cells, synthesized / placed
     - 18,490 / 56,289
     - 18,490 / 53,285
   * - Top cell area
     - 7,009.9 um2
     - 6,764.4 um2
   * - Top power at SS (leakage)
     - 266.79 mW (3.38 mW)
     - 266.50 mW (3.38 mW)
   * - Top setup / hold
     - +10.5 / +9.6 ps
     - +26.8 / +5.1 ps
   * - Flat setup, SS
     - +10.3 ps
     - +26.6 ps
   * - Flat hold, SS / FF
     - -3.2 / +7.6 ps
     - +20.1 / +4.9 ps
   * - Top hold buffers
     - 13,754
     - 11,048
   * - Top IR drop, VDD / VSS
     - 1.49% / 1.78%
     - 1.49% / 1.79%
   * - Core clock insertion, SS / FF
     - 518.9 / 356.7 ps
     - 519.3 / 363.7 ps
   * - Skew across the hierarchy, SS / FF
     - 89.3 / 72.0 ps
     - 92.5 / 81.5 ps
   * - Skew within a partition, SS / FF
     - 18.4 / 16.1 ps
     - 18.4 / 16.1 ps
   * - RX spread, worst port, SS
     - 18.8 ps
     - 17.0 ps
   * - TX edge minus forwarded clock fall, SS
     - -42.7 to +5.8 ps
     - -45.3 to -34.7 ps
   * - SLVT share of the hierarchy
     - 2.61% of 310,705 cells
     - 2.64% of 307,701 cells

The top's skew across the hierarchy rose by 3.2 ps at SS: its latest
register came at 519.3 ps against 513.7 ps, with the SRAMs' earliest at
426.8 ps. The shift mode's hold of the RX inputs at FF, which the LVT
delay stages narrow, is the top's worst hold at +5.1 ps (``rx7_data[78]``);
the functional mode's worst at FF is +5.1 ps too, on a scan hop.

The spare report passed at both levels with the figures of run 11
(largest register distance 18.9 um and 47.4 um, spare flops at most 2.4
and 4.4 um from a clock sink). Scan shift (chains of 8,852 to 9,424 core
flops), four-state reset, SLVT share, both floorplans, the views, the
hand-off and the hierarchy check's failing case (which failed as it must)
passed.
