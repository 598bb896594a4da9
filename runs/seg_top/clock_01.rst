Core clock tree of the top
==========================

The hierarchy report on ``seg_top-eco-06`` (commit ``8ce0125``) put the
core clock's latest register at 602.6 ps at SS, inside u_port7, against the
specification's 595 ps. The top's own registers sat at 524 to 578 ps, where
the plan has about 300 ps, and the partitions' trunk was padded up to them.

Reading the tree
----------------

``flow/seg_top/tree_report.tcl`` walks back from a clock pin to the
``core_clk`` port on the routed database and its extraction, and prints
each cell with its place, its arrival and the routed length of its output
net by layer. On ``seg_top-eco-06`` (flow extraction, SS, no derates) the
latest register of the top came out at 585.2 ps behind eleven BUFx12
stages::

   clkbuf_leaf_108_core_clk   (215.8, 125.0)  in 535.3 out 582.6 ps  fanout  6  M4 13, M7 25
   clkbuf_9_9__f_core_clk     (164.6, 163.3)  in 465.0 out 510.9 ps  fanout 11  M6 97, M7 69
   clkbuf_leaf_19_core_clk    (187.3, 133.4)  in 424.1 out 458.8 ps  fanout  5  M6 33, M7 50
   clkbuf_7_14__f_core_clk    (217.2, 130.9)  in 386.0 out 421.6 ps  fanout  1  M6 27
   clkbuf_6_3_0_core_clk      (211.5,  91.0)  in 340.2 out 375.8 ps  fanout  4  M6 61, M7 58
   clkbuf_5_4_0_core_clk      (214.3, 124.7)  in 301.5 out 336.1 ps  fanout  1  M5 34
   clkbuf_4_2_0_core_clk      (271.6, 113.4)  in 250.6 out 294.5 ps  fanout  2  M6 112, M7 31
   clkbuf_3_1_0_core_clk      (246.2, 148.5)  in 194.3 out 239.9 ps  fanout  2  M2 25, M3 30, M7 61
   clkbuf_2_0_0_core_clk      (219.9, 238.7)  in 130.3 out 178.6 ps  fanout  2  M6 50, M7 164
   clkbuf_1_0_0_core_clk      (222.3, 369.6)  in  70.6 out 112.7 ps  fanout  1  M7 121
   clkbuf_0_core_clk          (230.3, 505.7)  in  16.1 out  52.0 ps  fanout  1  M7 136

The path runs 535 um in y and 232 um in x for a net move of 380 um and
14 um, and three of its stages have a fanout of one. Each stage costs 35
to 60 ps. The stages are not there for distance but for balance: the
tree's latency is set by its deepest branches, the clock gates whose
registers spread over a large area. The bank interfaces' read gates
clock 128 registers each across up to 160 x 245 um, five levels below the
gate, and ``u_bank_interface1.u_read_gate`` was reached at 369.6 ps with
its registers at 530 to 564 ps. The builder reports it too::

   [WARNING CTS-0927] core_clk reaches a clock gate or divider 185.0 ps before its last register.

Every other branch, ungated registers and the other 70 gates, is padded
to that. The partitions' trunk then reached u_port0 at 338.1 ps and
u_port7 at 389.0 ps: its long nets were routed on M3 (140 um on one
level), while it was balanced at the tree step on M5 estimates.

Attempts
--------

Each trial took the placed database of the flow in a folder of its own
through the clock tree step and read the builder's own latency report
(``CTS-0901``) and the tree step's mean arrivals, at SS on placement
estimates.

==========================================================  =================  =========  ========
Tree                                                        Latency            Skew       Depth
==========================================================  =================  =========  ========
BUFx12, builder's clusters (``seg_top-route-06``'s)         531.2 to 558.5 ps  27.4 ps    11 to 14
trunk of five BUFx24 to three region taps, then BUFx12      559.2 to 582.4 ps  23.2 ps    14 to 16
BUFx12, clusters of 64 within 100 um                        458.3 to 498.4 ps  40.2 ps    9 to 11
BUFx12, clusters of 40 within 70 um                         520.9 to 552.0 ps  31.1 ps    11 to 13
BUFx16f with a BUFx24 root, clusters of 64 within 100 um    460.8 to 485.3 ps  24.5 ps    11 to 15
BUFx24, clusters of 64 within 100 um                        428.1 to 463.9 ps  35.9 ps    9 to 12
BUFx24, clusters of 64 within 150 um                        384.9 to 425.0 ps  40.1 ps    7 to 11
==========================================================  =================  =========  ========

A hand-built trunk from the notch pin to three taps, one over each region
of the top's logic (upper strip, lower strip, lower arm), made the tree
later, not earlier. Only 1,069 of the 8,215 sinks hang on the port net, the
others lie behind clock gates, and the builder again padded every tap to
the deepest gated branch below it. Fewer, larger leaf clusters and stronger
cells shorten every level instead, including those behind the gates.
Clusters across 150 um reached 40 ps of skew, so the 100 um clusters of
BUFx24 were kept (``flow/seg_top/config.mk``, commit ``16ebb89``). The
partitions' trunk is built of BUFx24 too, and every clock net that drives
only tree cells or partition clock pins is routed on M5 to M7 (the router's
layer setting, which ``flow/seg_top/cts_repair.tcl`` now takes from
``tools/``).

The tool's own ``repair_clock_tree`` was tried in the ECO round on the
routed trial database, to even out the partitions' branches after
extraction. It changed no cell (``CTS-0902``), and it was left out.

Result
------

The trial ``seg_top-route-07t`` took that tree through routing. On its
flow extraction the partitions' clock pins came within 24 ps of each
other (270.5 to 294.1 ps), and the hierarchy report read:

=========================================  ==============  ==================
Figure, SS                                 ``eco-06``      ``route-07t``
=========================================  ==============  ==================
``core_clk`` insertion, latest register    602.6 ps        535.5 ps
``core_clk``, top registers                524 to 578 ps   478.5 to 524.8 ps
``core_clk``, SRAM clock pins              -               483.6 to 535.5 ps
``core_clk`` skew over the hierarchy       78.3 ps         74.5 ps
flat setup WNS                             +2.8 ps         +15.3 ps
flat hold WNS, FF                          +6.1 ps         -2.0 ps
=========================================  ==============  ==================

The tree step still pads the top's root by two BUFx12 to meet the
partitions' mean (488 ps), so a faster partitions' trunk would bring both
down by up to 50 ps more. The hold miss at FF lies on the fabric's
egress inputs of the routed database before its ECO round, which repairs
hold on sign-off's extraction.

Check on the routed top
-----------------------

Run ``seg_top-route-07`` is the flow with this tree from synthesis to
routing, run ``seg_top-eco-07`` its ECO round on sign-off's extraction of
it. Sign-off's ``slack``, ``clocks``, ``electrical`` and ``ir`` checks on
``eco-07`` (``--only``) read:

==========================================  =================  ===================
Figure                                      ``eco-06``         ``eco-07``
==========================================  =================  ===================
setup slack, functional, SS                 +19.5 ps           +15.8 ps
hold slack, worst mode and corner           +10.3 ps           +8.9 ps (shift, FF)
core clock mean arrival, SS / FF            553.5 / 344.2 ps   503.5 / 331.9 ps
port register skew against the mean, SS     27.7 ps            25.0 ps
largest clock slew at a register, TT        25.9 ps            34.0 ps
IR drop VDD / VSS                           1.73 / 2.41%       1.82 / 1.96%
==========================================  =================  ===================

The IR figures of ``eco-07`` use the feed model with VSS beside every VDD
point (132 each). The worst points are now leaf buffers of the core clock
tree, ``clkbuf_leaf_97_core_clk`` for VDD and ``clkbuf_leaf_8_core_clk``
for VSS, so the BUFx24 tree costs some of the drop's margin: VSS passes
with 0.04% to spare. The hierarchy report on ``eco-07`` with sign-off's
extraction gives flat setup +15.5 ps at SS.
