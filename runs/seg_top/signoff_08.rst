Whole sign-off of release 1.1
=============================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-08`` ran on
a fresh clone of commit ``f3e6a42``, with ``build/`` linked to an empty
folder. It rebuilt both levels from the committed files, ran both whole
sign-offs with ``--record``, and then the project's own checks, in 4,050 s
on 15 cores. The last line was ``27 passed, 0 failed``.

========================  ======================================  ==========
Step                      Result                                  Time
========================  ======================================  ==========
``build_seg_port``        passed                                  111 s
``signoff_seg_port``      **SIGNOFF PASS**                        714 s
``route_seg_top``         passed                                  409 s
``parasitics_seg_top``    passed                                  176 s
``build_seg_top``         passed (ECO round)                      127 s
``signoff_seg_top``       **SIGNOFF PASS**                        2,267 s
views, read-back          passed (LEF, Liberty SS/TT/FF)          about 1 min
``handoff``               passed, 22 files                        5 s
own checks                all passed with their bad cases         about 3 min
========================  ======================================  ==========

Sign-off's verdicts::

   SIGNOFF PASS seg_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS seg_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone lay outside the project's usual folder, where sign-off's ``lock``
check finds the locked limits and testbench, so it read not applicable.
Run alone from the project's folder on the same files
(``signoff run signoff/L.toml --only lock``), it passed at both levels.

Top
---

The top's layout is that of trial ``seg_top-hold-12t``
(``runs/seg_top/hold_02.rst``) with the ECO round of trial
``seg_top-eco-13t`` (``runs/seg_top/signoff_07.rst``), which added 49 hold
buffers on the core outputs::

   Routed: setup slack 23.388, total 0.000, hold slack 4.585, pins at or over limits 23.
   Round 1 kept: setup slack 23.388, total 0.000, hold slack 5.181, pins at or over limits 0.

Sign-off gave setup +24.1 ps and hold +5.1 ps at the worst mode and corner,
the worst slew 287.2 ps at SS against 320 ps, IR drop 1.54% (VDD) and
1.78% (VSS), power 268.5 mW at SS and a cell area of 6,855.1 um2. Every
one of the 38 ``sdc`` items passed, the RX ports' shift-mode budget among
them, so ``signoff/pending`` holds no row.

The hierarchy report gave flat setup +23.9 ps at SS, set by the RX inputs
through their delay lines::

   Worst paths, setup
         23.9  rx1_data[90] -> u_port1/u_ingress.u_rx_capture.capture_data[90]$_DFF_P_/D
         24.0  rx5_data[90] -> u_port5/u_ingress.u_rx_capture.capture_data[90]$_DFF_P_/D

and flat hold +16.8 ps (SS) and +3.3 ps (FF), against -1.5 ps at FF in run
``seg_top-signoff-07`` before the ECO's output margin.

Partition
---------

Run ``seg_port-signoff-08`` gave the figures of release 1.0, since nothing
of the partition changed: setup +47.4 ps, hold +6.3 ps, IR drop 0.33% and
0.24%, power 7.86 mW and 4,210 hold buffers.

Before and after
----------------

Hold buffers are counted by ``scripts/hold_chains.py`` on each routed
netlist. For this run the count includes the RX delay lines
(``rx_hold_delay*``), which pad hold as the others do.

=======================================  ==================  ==================  ==================
Figure                                   1.0 (``-05``)       ``-06``             1.1 (``-08``)
=======================================  ==================  ==================  ==================
Hold buffers in the top                  28,594 (2,406 um2)  8,837 (601 um2)     11,127 (818 um2)
  ending on top flops and gates          13,713              5,563               2,418
  ending on RX inputs of the partitions  4,793               0                   7,336
  ending on histogram SRAM inputs        5,091               355                 0
  ending on buffer SRAM inputs           3,364               831                 709
  ending on scan hops                    1,069               558                 340
  ending on output ports                 345                 1,528               322
  ending on other partition inputs       219                 2                   2
Hold buffers in the partition            4,210               4,210               4,210
Instances, top's routed netlist          71,894              52,480              54,826
Placed cells, whole hierarchy            323,725             304,311             306,658
Top cell area                            8,423.8 um2         6,626.5 um2         6,855.1 um2
Top power at SS                          269.3 mW            267.8 mW            268.5 mW
Top setup / hold, sign-off               +12.8 / +10.4 ps    +21.2 / +9.2 ps     +24.1 / +5.1 ps
Flat setup, SS                           +12.5 ps            +21.0 ps            +23.9 ps
Flat hold, SS / FF                       +22.0 / +6.1 ps     +22.0 / +6.1 ps     +16.8 / +3.3 ps
Insertion, SS / FF                       551.1 / 372.9 ps    544.2 / 362.4 ps    547.8 / 370.1 ps
Skew across the hierarchy, SS / FF       49.4 / 46.7 ps      88.8 / 65.6 ps      87.1 / 67.5 ps
Skew within a partition, SS / FF         19.6 / 16.0 ps      19.6 / 16.0 ps      19.6 / 16.0 ps
RX spread, worst port, SS / FF           12.9 / 9.5 ps       9.2 / 7.2 ps        11.2 / 5.8 ps
IR drop, top, VDD / VSS                  1.49% / 1.79%       1.49% / 1.84%       1.54% / 1.78%
IR drop, partition, VDD / VSS            0.33% / 0.24%       0.33% / 0.24%       0.33% / 0.24%
Top sign-off verdict                     PASS                FAIL (``sdc``)      PASS
=======================================  ==================  ==================  ==================

Run ``seg_top-signoff-06`` met the hold target with fewer buffers, but on a
shift-mode RX budget that the specification's limits do not give, and its
top failed sign-off. Under the specification's budget the RX inputs need
about 80 ps of delay at FF each, and their seven-stage lines are two
thirds of the top's padding. Every other class is smaller than in either
earlier run, because the global route's repair now pads only ends that
miss its margin.

Open
----

* The RX delay lines (7,336 cells) could be shorter with a delay that
  spreads less between the corners, such as a longer wire. That was not
  tried.
* Flat hold at FF has 3.3 ps in hand, on the fabric outputs, whose margin
  the ECO round sets by a fixed 10 ps rather than from the flat reference.
* The first fabric egress stage behind its clock gates is still clocked
  up to 50 ps after the mean that its inputs count from (``hold_01.rst``),
  and was not changed.
* About 1,050 of the top's port buffers are HB1xp67 to HB3xp67 cells, sized
  so by the repairs (3,168 in run ``seg_top-signoff-06``).
* SRAM figures rest on typical-only Liberty, and the top's extraction is
  one RC corner.
