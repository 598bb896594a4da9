First routes of the partition
=============================

Runs ``seg_port-route-01`` to ``seg_port-route-03`` took the partition
from its clock tree through global and detailed routing to GDS, and each
was then read by sign-off's timing and electrical checks alone
(``--only``), on parasitics extracted from the routed layout. Global
routing ended without overflow in every run (the fullest layer, M4, at
31%), and detailed routing without a violation.

Cause
-----

Run 01 met setup and hold at every corner in functional mode, but failed
hold in shift mode by 171 ps at 1,505 endpoints::

   fail hold/shift/SS: -0.17076 ns (at least 0), buf_rd_data[80] to
     u_egress.u_prefetch_queue.g_place[3].value[80]$_DFF_P_/D; 1505 of 19934 endpoints miss

The shift constraints timed every port against the ideal clock, while the
registers behind them see the tree's 230 ps. The functional constraints
count core ports from the mean clock arrival, as the top's registers see
them, and so does sign-off's budget in both modes. The same run showed
``core_rst_n`` reaching the reset synchronisers with no buffer at its pin
(the repair at placement had bypassed it), scan ports of the line chains
timed against the ideal line clocks, and four exceptions of the shift
constraints without a reason of their own.

Run 02 took every shift-mode port delay from its clock's mean arrival,
buffered every data input that met logic straight from its pin, and gave
each exception its comment. Only the RX capture flops then missed hold in
shift mode, all 131 of them by 13 to 17 ps::

   fail hold/shift/FF: -0.017492 ns (at least 0), rx_data[93] to
     u_ingress.u_rx_capture.capture_data[93]$_DFF_P_/D; 131 of 19934 endpoints miss

In functional mode the RX data come 260 ps after the edge, so the flow saw
no reason to delay them. In shift mode they count from the tree's mean
arrival with no hold time outside, so the capture flops need data delay at
least as long as their own tree, as the plan asks of them.

Fix
---

In the flow alone (sign-off reads the constraints with ``SIGNOFF_MODE``
set), the RX inputs get a second early arrival at the mean of the RX tree,
so that the repair after the tree pads every capture path for both modes.
Each bit is padded to the same hold target, so the data minus clock at the
capture flops still spreads by only 4 ps. Commit ``426c53b`` holds the
constraints of run 03.

=================================  ==========  ==========  ==========
Figure (sign-off, worst corner)    run 01      run 02      run 03
=================================  ==========  ==========  ==========
setup, all modes                   +33.8 ps    +41.9 ps    +47.4 ps
hold, functional                   met         met         +6.3 ps
hold, shift                        -170.8 ps   -17.5 ps    +6.3 ps
ports without a buffer             1           0           0
hold buffers (tree and route)      3,351       3,406       4,145
design area                        5,766 um2   5,771 um2   5,840 um2
=================================  ==========  ==========  ==========

The flow's own reading of run 03 (``clock_report.tcl`` on the routed
database and its extraction) gives a worst setup slack of +47.0 ps and a
worst hold slack of +6.1 ps, the TX window 48.1 ps inside its setup edge
and 36.4 ps inside its hold edge at the slow corner, and the RX data minus
clock at the 131 capture flops within 4.3 ps of each other.

Sign-off's remaining checks (function, equivalence, crossings, layout
rules, IR drop and the decks) were not run on these layouts.
