Clock trees of the partition
============================

Runs ``seg_port-cts-01`` and ``seg_port-cts-02`` built the three clock
trees of the partition and repaired it after them. Run 01 started from the
placement of ``seg_port-place-06``, run 02 from a clean build of the RTL
with the RX crossing FIFO at 6 entries. Commit ``426c53b`` holds the tree
settings and the repair script of run 02. Timing was read at both corners
on placement wires, with the constraints read again once the tree stood.

Tree settings
-------------

The platform estimates clock wires at 51 ohm/um, which fits the thin
layers, while the router puts the trunks on M5 (19 ohm/um). The tree step
therefore estimates clock wires as M5, builds from ``BUFx12`` LVT buffers
alone and bounds skew at 40 ps, because the builder otherwise spends skew
on timing. The partition's share of the skew budget is 50 ps, so 10 ps are
left for routing.

=========================  ===============  ===============
Clock, at the slow corner  insertion (ps)   skew (ps)
=========================  ===============  ===============
``core_clk`` (7,950 regs)  206 to 228       22
``rx_clk`` (1,860 regs)    146 to 152       6
``tx_clk`` (155 regs)      80 to 84         3
=========================  ===============  ===============

The figures are those of run 02 after routing, read without derates over
every register's clock pin, clock gates left out. The core tree stays
67 ps inside the 295 ps that the partition may spend, and both line trees
far inside 350 ps.

Forwarded clock
---------------

Run 01 left the TX window 14 ps short at the slow corner. The inverter of
``clock_forward`` sits on the same leaf buffer as the TX flops, but the
data pass the flop, an inverter and the port buffer (90 ps from the leaf)
while the clock passes only the inverter and its port buffer::

   45.6   98.3 ^ clkbuf_leaf_2_tx_clk/Y (BUFx12_ASAP7_75t_L)
   59.0  158.6 ^ u_egress.u_tx_output.tx_data[20]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
   9.9  168.6 v _24141_/Y (INVx2_ASAP7_75t_SL)
  20.6  189.2 v output989/Y (BUFx6f_ASAP7_75t_SL)
        189.9   data arrival time
 114.1  114.1   clock network delay (propagated)
        -14.0   slack (VIOLATED)

Hold on the same outputs kept 113 ps at the slow corner and 100 ps at the
fast one. Moving the forwarded edge later by about 60 ps at the slow corner
(and, as cells scale, about 33 ps at the fast one) puts the data in the
middle of the window at both. The repair script after the tree now builds
that delay from three ``BUFx2`` RVT cells ahead of the inverter, at its
place, and marks them, the inverter and its port buffer untouchable.
Cells track the flop's clock-to-output across corners better than wire
would.

Run 01 also missed 81 ps on bounds from ``scan_mode`` through the reset
synchronisers into the line domains, and 57 ps from ``scan_en`` into the
scan enables of line-domain flops. Neither path exists in sign-off, which
holds both pins by case analysis in either mode. The constraints now hold
``scan_mode`` at 0 in the flow too, and drop the setup paths from
``scan_en``, which changes only between shift and capture, while its hold
paths keep their repair.

==============================  ===========  ===========
Figure                          run 01       run 02
==============================  ===========  ===========
worst setup, all                -81.4 ps     +23.3 ps
worst setup, TX window (slow)   -14.0 ps     +46.2 ps
worst hold, TX window (slow)    +113.1 ps    +33.9 ps
worst hold, TX window (fast)    +100.5 ps    +60.2 ps
worst hold, all                 +4.5 ps      +9.5 ps
design area                     5,265 um2    5,513 um2
==============================  ===========  ===========

Run 02 synthesized 24,394 cells and placed 26,821. Its timing after the
tree was read by ``clock_report.tcl``, which also gives the RX data minus
clock at every capture flop (spread 2.2 ps at the slow corner). The
fast-corner setup of the TX window and the routed figures were checked
only on the routed runs that followed.
