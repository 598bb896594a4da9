Denser power grid for the lower arm
===================================

Run ``seg_top-signoff-01`` read a static IR drop of 6.21% on VDD and 8.66%
on VSS against the top's 2.0%. The cells of the lower arm sat 30 to 35 mV
down, the partitions' column within 9 mV, so the drop lay in the top's own
M6 and M7 mesh between the feed points, under the 16 buffer SRAMs (96 mW).
The kit allows M6 and M7 straps of 0.544 um at most, so the mesh can only
get denser, not wider.

Trial ``seg_top-ir-01`` rebuilt the top in a folder of its own with M6 and
M7 straps of 0.544 um every 5.4 um and M5 straps of 0.216 um, regenerated
the feed points on the new straps, and ran sign-off's ``ir`` check alone::

   fail drop/VDD: 2.3103 % (at most 2), 14.6 mV at u_bank4_1.u_ram (286.328, 65.664)
   fail drop/VSS: 3.21 % (at most 2), 20.2 mV at u_bank7_1.u_ram (228.888, 65.664)

The lower arm's cells then sat about 13 mV down. Run ``seg_top-route-06``
took M6 and M7 to a strap every 2.7 um (``flow/seg_top/pdn.tcl`` of commit
``8ce0125``), 40% of each layer for the two supplies. Global routing left
2,853 tracks of overflow, 1,278 of them on M6, and detailed routing closed
with no violation. The flow's final report read setup +18.6 ps, sign-off's
timing of the base database setup +19.5 ps and hold +6.6 ps, and the ECO
round (``seg_top-eco-06``) setup +19.5 ps and hold +10.3 ps on its own
extraction.

The hierarchy report on the ECO database passes 80 of its 81 figures. The
core clock's latest register is now 602.6 ps at SS against 595 ps:

=========================================  ==============  ==============
Figure, SS                                 ``eco-05``      ``eco-06``
=========================================  ==============  ==============
flat setup WNS                             +15.0 ps        +2.8 ps
``core_clk``, top registers                494 to 545 ps   524 to 578 ps
``core_clk``, partitions 0 to 3            485 to 514 ps   528 to 552 ps
``core_clk``, partitions 4 to 7            502 to 533 ps   566 to 603 ps
``core_clk`` skew over the hierarchy       73.4 ps         78.3 ps
RX spread, worst port                      12.4 ps         12.5 ps
=========================================  ==============  ==============

The register tree came out at 550 ps at the clock tree stage, 33 ps later
than in run 05, and the partitions' trunk was padded to it. After routing
the trunk reaches ports 4 to 7 about 35 ps later than ports 0 to 3. The
trunk is balanced once, on placement estimates, and nothing balances its
branches again after routing. The miss stands in ``signoff/pending``.
