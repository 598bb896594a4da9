ECO round on the routed partition
=================================

Run ``seg_port-eco-01`` is the scripted ECO round (``make eco-seg_port``,
``flow/seg_port/eco.tcl`` of commit ``e291af0``) on the routed database of
``seg_port-route-03``. It writes the flow variant ``eco``, whose final
report and GDS the flow then makes as for the base run, and which sign-off
and the views for the top take.

Cause
-----

Sign-off's timing checks passed on run 03, but hold kept only 6.3 ps at
the fast corner, in both modes, on sign-off's own parasitics. The flow
keeps 10 ps of hold margin inside the partition (``HOLD_SLACK_MARGIN``),
because the top's flat timing reads hold inside a hardened block a few
picoseconds worse than the block's own run does. The flow's last hold
repair ran on global-route parasitics, so 102 endpoints fell under the
margin once the wires were extracted.

Fix
---

The round reads sign-off's SPEF of the base database for both corners
(it extracts its own where that run is older than the database), repairs
slew, capacitance, setup and hold to the flow's margins, legalizes only
the new and resized cells, takes the wires off every net whose pins
changed or moved, and routes those nets again before the rows are filled::

   eco.tcl: parasitics from .../build/signoff/seg_port-base/parasitics
   [INFO RSZ-0046] Found 102 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 506 hold buffers.
   eco.tcl: 506 cells added, 166 resized, 1012 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

=============================  ==================  ==================
Figure                         route 03            ECO 01
=============================  ==================  ==================
worst setup                    +47.4 ps            +47.4 ps
worst hold                     +6.3 ps             +10.0 ps
router violations              0                   0
design area                    5,840 um2 (54%)     5,881 um2 (55%)
=============================  ==================  ==================

The route 03 figures are sign-off's. The ECO figures are the round's own
reading on a fresh extraction of the patched wires, so sign-off's whole
run on the ECO database is the judge (its record follows).
