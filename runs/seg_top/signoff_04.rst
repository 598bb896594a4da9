Whole sign-off from a clean checkout, with M5 straps every 2.7 um
==================================================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-04`` ran on
a fresh clone of commit ``95eec65``, with ``build/`` linked to an empty
folder. It rebuilt both levels from the committed files, ran both whole
sign-offs with ``--record``, and then the project's own checks. It took
10,361 s (2 h 53 min) of wall time on 15 cores; for part of that time
CI's test suite and sign-off's ``ir`` and ``slack`` checks on trial
folders ran beside it, which is why the partition's sign-off took 2,321 s
against 1,717 s in ``seg_top-signoff-03``.

======================  =================================  ===========
Step                    Result                             Time
======================  =================================  ===========
``build_seg_port``      passed (run ``seg_port-eco-04``)   236 s
``signoff_seg_port``    **SIGNOFF PASS**                   2,321 s
``route_seg_top``       passed (run ``seg_top-route-09``)  1,066 s
``parasitics_seg_top``  passed                             680 s
``build_seg_top``       passed (run ``seg_top-eco-09``)    271 s
``signoff_seg_top``     **SIGNOFF FAIL**, ``electrical``   5,117 s
views, read-back        passed (LEF, Liberty SS/TT/FF)     137 s
``handoff``             passed                             15 s
own checks              all passed with their bad cases    about 9 min
======================  =================================  ===========

The last line was ``24 passed, 1 failed``. The ``--record`` runs wrote the
figures of both levels to ``runs/signoff.csv``, which is why the skew
report names the commit with uncommitted changes.

The top's flow result is the same database as trial ``seg_top-ir-02``
(``runs/seg_top/ir_02.rst``): 0 router violations, 2,422,100 um of wire,
and the same slack before and after the ECO round (flow's report: setup
+12.84 ps and hold +1.54 ps before, +12.81 ps and +10.42 ps after).

Partition
---------

Run ``seg_port-signoff-04`` gave the figures of ``seg_port-signoff-03``:
setup +47.4 ps, hold +6.3 ps, skew 19.3 ps, IR drop 0.33%, utilisation
54.5%, mutants 90% and 90%, lines 99.6% and branches 99.0%, power 7.86 mW.

Top
---

Run ``seg_top-signoff-04`` passed 28 checks and failed one::

   FAIL  electrical   7 of 13 items passed, 1070 s
           fail slew/func/SS: 9 pins over; worst u_bank_interface0.write_data[66]$_DFF_P_/D 0.5789 ns (at most 0.32), load_slew72781/Y 0.4426 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; ...
           fail slew/func/FF: 1 pins over; worst u_bank_interface0.write_data[66]$_DFF_P_/D 0.4091 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 2948 s
   PASS  drc          3 of 3 items passed, 5102 s

The same six items fail in the shift mode, on the same pins.

==========================================  ======================  ======================
Figure                                      ``seg_top-signoff-03``  ``seg_top-signoff-04``
==========================================  ======================  ======================
M5 straps, each net                         every 5.4 um            every 2.7 um
setup slack, worst mode and corner          +15.8 ps                +12.8 ps
hold slack, worst mode and corner           +8.9 ps                 +10.4 ps
core clock mean arrival, SS / FF            503.5 / 331.9 ps        518.7 / 344.5 ps
IR drop VDD / VSS                           1.82 / **2.06%**        1.49 / 1.79%
pins over the slew limit, SS                0                       **9**
mutants caught, all / control               96.7% / 95%             96.7% / 95%
lines / branches covered                    99.6% / 99.1%           99.6% / 99.1%
cell area                                   8,191.4 um2             8,419.4 um2
wire length                                 2.365e6 um              2.421e6 um
power at SS, workload                       268.8 mW                269.3 mW
==========================================  ======================  ======================

The project's checks on the routed hierarchy (``make check-hierarchy``,
sign-off's extraction at both corners) read flat setup +12.5 ps at SS,
flat hold +22.0 ps at SS and +6.1 ps at FF, the core clock's insertion
551.2 ps (SS) and 372.9 ps (FF) against 595 ps, its skew across the
hierarchy 49.5 ps (SS) and 46.7 ps (FF) against 100 ps, the worst RX
spread 12.9 ps (SS) and 9.5 ps (FF), and TX edges from -24.7 to -16.7 ps
(SS) and -8.7 to -3.8 ps (FF) of the forwarded clock's fall.
``doc/skew_report.rst`` holds every port's figures. SLVT cells are 4.16%
of 323,668, all 24 scan chains shift 64 bits, the four-state reset check
finds 0 of 34 control outputs unknown, and both floorplan checks pass.
Flat setup passes but falls short of the +15 ps aimed at.

The slew misses
---------------

Sign-off's parasitics of the flow's result showed 44 pins over the slew
limit, which the ECO round's ``repair_design`` reported mended with 41
buffers. Its estimate of the new nets was short of the routed wires. The
worst net, ``net72726``, runs from a new ``BUFx2_ASAP7_75t_R``
(``load_slew72781``) at (229, 310) um to ``u_bank_interface0.write_data[66]``
at (254, 276) um, round the notch's south-west corner, and carries 53.2 fF
of wire. All nine pins lie on nets that the ECO's ``BUFx2_ASAP7_75t_R``
buffers drive (``load_slew72771`` to ``load_slew72791``), each placed at x
= 229 to 238 um and y = 291 to 327 um, in the column strip west of the
notch, with 29 to 53 fF of wire to its load in the lower arm's north edge.
Before the ECO, seven of these loads were over the limit on the flow's nets.
The wire estimate reports every signal layer closed in places there.

A trial of the ECO script with ``repair_design -slew_margin 30
-cap_margin 20``, before the timing repair and once more after the hold
repair, left 51 pins over the limit and was not kept
(``runs/seg_top/eco_10.rst``). The item stands in ``signoff/pending``.
