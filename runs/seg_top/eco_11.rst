Second ECO round on the extracted wires (``seg_top-eco-11t``)
=============================================================

Cause
-----

Run ``seg_top-signoff-04`` failed ``electrical`` on nine pins over the
320 ps slew limit at SS (``runs/seg_top/signoff_04.rst``). The ECO round
repairs on sign-off's parasitics of the flow's result, but the nets that
its own repairs add or change are timed on estimated wires until they are
routed. Under the notch, where the wire estimate reports every signal layer
closed in places, the router leads them round and they end with 29 to
53 fF of wire. Its log also showed that the round's closing report, taken
after ``extract_parasitics``, still timed the parasitics that it had read
at the start: the timer takes a new extraction only through SPEF. The
round therefore never saw the slews that sign-off found.

A larger margin in the first round's repair put more buffers into the same
place and made it 51 pins (trial ``seg_top-eco-10t``,
``runs/seg_top/eco_10.rst``).

Fix
---

After the round's detailed route, a second round extracts the routed result
and repairs on it: the router's routed repair, called from the make
include's file for the top (``tools/README.rst``, ECO round), with 10% of
the slew and load limits in hand for the difference between its extraction
and sign-off's. It routes and extracts again and keeps a round only where
it gains. The round's closing report now writes the extraction as SPEF and
reads it back at both corners, so that it times its own result. Commit
``cbf0fe2`` holds the second round's script, and commit ``4136665`` its
call from the round and the closing report.

Trial
-----

The second round ran after a copy of ``flow/seg_top/eco.tcl`` (not
committed, the same as the committed one but for the closing report), on
the flow's result of ``seg_top-signoff-04`` (commit ``95eec65``) with
sign-off's parasitics of that result, in a folder of its own. The first
round was unchanged (43 slews found, 41 buffers; 1,126 hold buffers; 2,237
nets routed again). The second round found 29 pins at or over the limits
less the margin on its extraction, resized 58 cells, added 56 buffers and
one hold buffer, routed those nets with 0 violations, and kept its first
round::

   Routed: setup slack 9.717, total 0.000, hold slack 10.777, pins at or over limits 29.
   Round 1 kept: setup slack 9.708, total 0.000, hold slack 10.777, pins at or over limits 0.

Sign-off's ``electrical`` and ``slack`` checks alone, with the partition
views of the same run::

   FAIL  electrical   13 of 14 items passed, 391 s
           fail pending/slew/*: nothing fails under the pending row seg_top:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed, 392 s
   figures: period_ns=1 setup_slack_ns=0.012797 hold_slack_ns=0.010422

The one failing item is the open list's row, which nothing failed under
any more. Worst slews, from the same check's reports:

==============================  =====================  ======================
Figure                          ``seg_top-eco-09``     ``seg_top-eco-11t``
==============================  =====================  ======================
pins over the slew limit, SS    9                      0
worst slew, SS                  578.9 ps               288.7 ps
worst slew, TT / FF             over 320 ps at 3 / 1   256.4 / 246.7 ps
setup / hold slack              +12.8 / +10.4 ps       +12.8 / +10.4 ps
==============================  =====================  ======================

Setup and hold are set by the same port paths as before (``rx2_data[97]``
into ``u_port2`` and the shift mode's hold at FF). DRC, routing, LVS and
the IR drop were not run on the trial; the whole run from a clean
checkout that follows (``runs/seg_top/signoff_05.rst``) runs them.
