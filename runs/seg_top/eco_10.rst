ECO trial with slew margins (``seg_top-eco-10t``)
=================================================

Cause
-----

Run ``seg_top-signoff-04`` failed ``electrical`` on nine pins over the
320 ps slew limit at SS, all on nets of ``BUFx2_ASAP7_75t_R`` buffers that
the ECO round's ``repair_design`` had added for the 44 pins over the limit
on sign-off's parasitics of the flow's result
(``runs/seg_top/signoff_04.rst``). The buffers' new nets came out of the
router with 29 to 53 fF of wire, more than the repair had estimated.

Trial
-----

A copy of ``flow/seg_top/eco.tcl``, not committed, ran ``repair_design
-slew_margin 30 -cap_margin 20`` in place of the plain ``repair_design``,
and once more after the hold repair. It ran on the flow's result of
``seg_top-signoff-04`` (commit ``95eec65``) with sign-off's parasitics of
that result, in a folder of its own. The first repair mended 321 nets (41
in the committed script) and the second 5 more; the round added 1,460
cells, resized 575 and routed 2,795 nets again, with 0 router violations at
the end.

Sign-off's ``electrical`` and ``slack`` checks alone, with the partition
views of the same run::

   FAIL  electrical   7 of 13 items passed, 546 s
           fail slew/func/SS: 51 pins over; worst rebuffer23439/A 0.5822 ns (at most 0.32), rebuffer31792/A 0.4917 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst rebuffer23439/A 0.4466 ns (at most 0.32), rebuffer31792/A 0.3893 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 547 s
   figures: setup_slack_ns=0.007225 hold_slack_ns=0.010422

==============================  =====================  ======================
Figure                          ``seg_top-eco-09``     ``seg_top-eco-10t``
==============================  =====================  ======================
slew margin of the repairs      none                   30%, twice
pins over the slew limit, SS    9                      51
setup / hold slack              +12.8 / +10.4 ps       +7.2 / +10.4 ps
==============================  =====================  ======================

The margin made it worse: more buffers went into the same place, and the
pins over the limit are again the bank interfaces' write data and address
of ports 2 and 3, the fabric stage of port 3 and the repair buffers on
those nets, between the column strip west of the notch and the lower
arm's north edge. A second trial with a 50% margin was stopped once its
incremental global route had left an overflow of 44,169 with 4,311 cells
added.

The misses come from the crowding at the notch's south-west corner,
where the wire estimate reports every signal layer closed in places, and
not from the repair's settings. The trial was not kept. The next step is
the placement there: keeping those nets' registers and repair buffers
from piling up at the corner, judged at global route on the congestion
map before a new whole run.
