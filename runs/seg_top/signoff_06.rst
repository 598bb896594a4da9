Whole sign-off from a clean checkout, with the top's hold padding reduced
=========================================================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-06`` ran on
a fresh clone of commit ``1b67f22``, with ``build/`` linked to an empty
folder. It rebuilt both levels from the committed files, ran both whole
sign-offs with ``--record``, and then the project's own checks. It took
9,410 s (2 h 37 min) of wall time on 15 cores.

========================  ======================================  ============
Step                      Result                                  Time
========================  ======================================  ============
``build_seg_port``        passed (run ``seg_port-eco-06``)        285 s
``signoff_seg_port``      **SIGNOFF PASS**                        2,011 s
``route_seg_top``         passed (run ``seg_top-route-11``)       862 s
``parasitics_seg_top``    passed                                  519 s
``build_seg_top``         passed (run ``seg_top-eco-12``)         386 s
``signoff_seg_top``       **SIGNOFF FAIL**, on ``sdc`` alone      4,698 s
views, read-back          passed (LEF, Liberty SS/TT/FF)          134 s
``handoff``               passed, 22 files                        15 s
own checks                all passed with their bad cases         about 9 min
========================  ======================================  ============

The last line was ``26 passed, 1 failed``.

Partition
---------

Run ``seg_port-signoff-06`` gave every figure of ``seg_port-signoff-05``,
since nothing of the partition changed: setup +47.4 ps, hold +6.3 ps, IR
drop 0.33% (VDD) and 0.24% (VSS), mutants 90% and 90%, power 7.86 mW, and
4,210 hold buffers, three quarters of them on scan hops.

Top
---

The top's layout is that of trials ``seg_top-hold-02t`` and
``seg_top-hold-06t`` (``runs/seg_top/hold_01.rst``): the flow's stages and
the ECO reported the same figures to the ps, and the routed netlist holds
the same 8,837 hold buffers in 52,480 instances. The ECO buffered the same
four input ports and padded no hold::

   Routed: setup slack 9.646, total 0.000, hold slack 9.280, pins at or over limits 17.
   Round 1 kept: setup slack 9.646, total 0.000, hold slack 9.280, pins at or over limits 0.

Sign-off failed one item of one check::

   FAIL  sdc          37 of 38 items passed, 2736 s
           fail input_delay/shift: rx0_data[0], rx0_data[100], rx0_data[101] and 1045 more: [0.26, 2] ns against the mean clock arrival at SS (min at most 0, max at least 2)

The locked limits give the RX line ports an input budget in the functional
mode alone (``input_ns = [0.26, 0.9614]`` against the pin). In the shift
mode, sign-off therefore holds every input to its default, a minimum of 0
against the mean clock arrival, which at the top is the RX clock's edge at
its pin. That default is what the shift constraints of release 1.0 stated,
and it cost the top 4,793 hold buffers. The requirements (section 4) give
RX data valid 260 ps either side of each rising edge of the forwarded
clock without naming a mode, and the shift constraints of this run state
that window, which the integration notes require of the chip. The item is
listed in ``signoff/pending``, with a second row for the early run of the
test suite, which judges the same budget on the synthesized netlist (its
first CI run on commit ``4775ea2`` failed there). A shift-mode entry for the RX ports with
``input_ns = [0.26, 2.0]`` and ``against = "pin"`` in the limits would
state the requirement. Every other check passed::

   PASS  electrical   13 of 13 items passed, 783 s
   PASS  slack        42 of 42 items passed, 787 s
   PASS  clocks       10 of 10 items passed, 2728 s
   PASS  ir           2 of 2 items passed, 2838 s
   PASS  routing      6 of 6 items passed, 3274 s
   SIGNOFF FAIL seg_top (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +21.2 ps and hold +9.2 ps at the worst mode and corner, the
worst slew 288.0 ps at SS (``hold52023/Y``), the IR drop 1.49% on VDD and
1.84% on VSS, power 267.8 mW, cell area 6,626.5 um2. The own checks all
passed: flat setup +21.0 ps at SS, flat hold +22.0 ps (SS) and +6.1 ps
(FF), insertion 544.2 ps, skew across the hierarchy 88.8 ps (SS) and
65.6 ps (FF), RX spread at most 9.2 ps, TX edges from -41.5 to +6.0 ps at
SS, SLVT 4.42% of 304,311 cells, and every scan chain shifted. The skew
report now names commit ``1b67f22``, since the generator no longer counts
the run's own record as a change.

Before and after
----------------

The top's figures of release 1.0 (``seg_top-signoff-05``, commit
``4136665``) against this run. Hold buffers are counted by
``scripts/hold_chains.py`` on each routed netlist.

=======================================  ==================  ==================
Figure                                   1.0                 This run
=======================================  ==================  ==================
Hold buffers in the top                  28,594 (2,406 um2)  8,837 (601 um2)
  ending on top flops and gates          13,713              5,563
  ending on histogram SRAM inputs        5,091               355
  ending on RX inputs of the partitions  4,793               0
  ending on buffer SRAM inputs           3,364               831
  ending on scan hops                    1,069               558
  ending on output ports                 345                 1,528
  ending on other partition inputs       219                 2
Hold buffers in the partition            4,210               4,210
Instances, top's routed netlist          71,894              52,480
Placed cells, whole hierarchy            323,725             304,311
Top cell area                            8,423.8 um2         6,626.5 um2
Top power at SS                          269.3 mW            267.8 mW
Top setup / hold                         +12.8 / +10.4 ps    +21.2 / +9.2 ps
Flat setup, SS                           +12.5 ps            +21.0 ps
Flat hold, SS / FF                       +22.0 / +6.1 ps     +22.0 / +6.1 ps
Insertion, SS / FF                       551.1 / 372.9 ps    544.2 / 362.4 ps
Skew across the hierarchy, SS / FF       49.4 / 46.7 ps      88.8 / 65.6 ps
Skew within a partition, SS / FF         19.6 / 16.0 ps      19.6 / 16.0 ps
IR drop, top, VDD / VSS                  1.49% / 1.79%       1.49% / 1.84%
IR drop, partition, VDD / VSS            0.33% / 0.24%       0.33% / 0.24%
=======================================  ==================  ==================

The skew across the hierarchy grew because the histogram SRAMs are clocked
40 ps ahead of the mean at SS on purpose, and it stays inside 100 ps. The
output-port class grew: the fabric's ingress data outputs (585 of the 594
ends) were padded more than in 1.0, and their paths were not read.

Open
----

* The pending sign-off item above.
* The first fabric egress stage, clocked up to 50 ps after the mean that
  its inputs count from, and the ingress data outputs.
* The global route's hold repair, which inserted 5,436 buffers where 280
  ends missed by at most 4.1 ps.
* Not run: a whole sign-off with the pending row in place (it would read
  SIGNOFF OPEN if nothing else changed), and a design review of the
  histogram SRAMs' clocking.
