First routing of the top on the partition's views
=================================================

Runs ``seg_top-route-01`` to ``seg_top-route-04`` took the top from its
synthesized netlist to GDS with ``make finish-seg_top`` and, for run 01,
the ECO round. Every run read the views of the routed and ECO'd partition
of ``seg_port-eco-02`` (LEF, and Liberty at SS, TT and FF, each written in
a session of its own). The scan flops were swapped after the floorplan and
each port's top flops stitched behind its partition's core chain. The
register tree was built alone, the SRAMs were hung on it near the
registers' mean arrival, and the partitions got a trunk of their own,
padded at the root until both trees met.

Each run was judged by three readings: the flow's own final report,
sign-off's timing (``signoff run signoff/seg_top.toml --only
slack,electrical,clocks``), and the hierarchy report
(``scripts/hier_report.py``), which times the top flat over the routed
partitions and measures the core clock over the whole hierarchy.

Run 01
------

The run routed with 346 violations, all on M4 between the 173 pins of the
notch's face and the notch itself, which the router takes as an
obstruction::

   [WARNING DRT-9950] 346 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: core_clk). No wire mends them.

The ECO round brought setup to +14.1 ps and hold to +10.1 ps on its own
extraction. Sign-off's timing of the ECO database passed setup in both
modes and at every corner, and failed hold in two places::

   fail hold/func/FF: -0.01075 ns (at least 0), u_bank_interface6.write_data[65]$_DFF_P_/QN to u_bank6_1.u_ram/wd_in[65]; 11 of 23290 endpoints miss
   fail hold/shift/SS: -0.073491 ns (at least 0), rx6_data[37] to u_port6/rx_data[37]; 1048 of 23306 endpoints miss

The shift-mode misses are every RX input of every port. In shift mode the
inputs count from the RX clock at the partition pin with no hold time
outside, and the partition's Liberty asks for the data about 60 ps after
that pin. The flow timed functional mode alone, where the inputs come 260
ps after the edge, so nothing padded them.

The hierarchy report read flat setup -5.1 ps and hold -6.1 ps, and the
core clock failed both of its limits::

   core_clk insertion SS                   602.8 ps   <= 595  FAIL
   core_clk skew, hierarchy SS             146.5 ps   <= 100  FAIL

The top's registers arrived between 456 and 603 ps. The late end was the
128 registers of one fabric stage (``u_fabric1.g_stage[0]``), which stand
along 460 um of their bus behind one clock gate.

Fixes for run 02
~~~~~~~~~~~~~~~~

- The notch pins stand back from the notch by the M4 end-to-end spacing.
- The top's constraints give the flow the shift-mode edge of the RX
  inputs as a second minimum delay, as the partition's do, so that hold
  repair pads them for both modes.
- The tree builder may copy clock gates.

Runs 02 and 03
--------------

Run 02 still had 173 spacing faults at the notch: the pins stood 0.04 um
from it, which the router also refuses. Its core clock improved but still
failed (top registers 501 to 604 ps, hierarchy skew 103 ps at SS). The
late registers were again one fabric stage, ``u_fabric3.g_stage[1]``.

Run 03 set the pins 0.1 um back and stopped in global routing::

   [INFO RSZ-9972] Found 34447 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 45031 buffers in 40831 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 48344.
   [ERROR GRT-0232] Routing congestion too high.

The repair that follows global routing buffered nearly every net that runs
over a partition against crosstalk. No limit of the specification asks for
that, and sign-off does not time crosstalk. The same repair had run in runs
01 and 02, where its buffers also lengthened the gated branches of the
clock tree that cross the partitions, and the routing of run 02 came
through it only narrowly. A trial on run 03's clock tree database with
these cures left out inserted 151 buffers in place of 45,031.

Fixes for run 04
~~~~~~~~~~~~~~~~

Commits ``1bc5a8a`` and ``aec331d`` hold these fixes.

- The top's router settings (``tools/seg_top_settings.tcl``) leave the
  noise cures out. The database keeps them from the floorplan on.
- ``flow/seg_top/cts_repair.tcl`` feeds a clock gate from an earlier net of
  the tree where its registers lag the registers' mean by more than 25 ps.
  In run 04 no gate lagged that far after the tree was built, so the step
  changed nothing.

Run 04
------

Run 04 routed with no violation in 5.7 minutes. The flow's final report
read setup +15.8 ps. The hierarchy report on its base database:

=========================================  ============  ============  ========
Figure                                     Run 01 (ECO)  Run 04        Limit
=========================================  ============  ============  ========
router violations                          346           0             0
flat setup WNS, SS                         -5.1 ps       +15.6 ps      >= 0
flat hold WNS, SS                          +22.0 ps      +7.4 ps       >= 0
flat hold WNS, FF                          -6.1 ps       -4.2 ps       >= 0
``core_clk`` insertion, SS                 602.8 ps      558.1 ps      595 ps
``core_clk`` skew over the hierarchy, SS   146.5 ps      72.7 ps       100 ps
``core_clk`` skew over the hierarchy, FF   113.6 ps      59.7 ps       100 ps
``core_clk`` skew in a partition, SS       19.7 ps       19.6 ps       80 ps
worst RX spread, SS and FF                 6.0, 3.4 ps   see below     120 ps
=========================================  ============  ============  ========

The remaining hold misses at FF are two fabric inputs
(``fab5_egress_data[28]`` -4.2 ps, ``fab2_egress_data[37]`` -0.7 ps),
paths of the top alone that the ECO round repairs.

The hold repair of run 04 inserted 11,977 buffers after the tree and 8,570
after global routing. They pad the scan hops between neighbouring flops,
the SRAM inputs, which need about 50 ps of hold at every corner, and the
RX inputs for shift mode.

Run 05 and its ECO round
------------------------

Sign-off's timing of run 04 (``-D variant=base``) passed every item but
one, a scan input into a partition in shift mode::

   fail hold/shift/FF: -0.013449 ns (at least 0), scan_in[1] to u_port0/scan_in[1]

The top's functional constraints cut every path from the scan inputs, so
the flow never padded them. The flow now keeps their hold checks and cuts
only their setup, and run 05 was built with that change (commit
``7e72e55``). Its base database passed all 42 timing items at sign-off
(setup +16.0 ps, hold +5.4 ps), and routed with no violation.

The ECO round (``seg_top-eco-05``) read sign-off's parasitics of that base
database, added 4,656 cells (hold buffers, at the flow's 10 ps margin) and
rerouted 7,207 nets in 2.3 minutes, with no violation left. Its own
extraction read setup +16.0 ps and hold +11.2 ps. The hierarchy report on
the ECO database passes every figure at SS and FF:

=========================================  ==========  ==========  ========
Figure                                     SS          FF          Limit
=========================================  ==========  ==========  ========
flat setup WNS                             +15.0 ps                >= 0
flat hold WNS                              +22.0 ps    +6.1 ps     >= 0
``core_clk`` insertion, latest register    566.3 ps    358.0 ps    595 ps
``core_clk`` skew over the hierarchy       73.4 ps     61.1 ps     100 ps
``core_clk`` skew in a partition           19.6 ps     16.1 ps     80 ps
RX clock insertion, worst port             162.8 ps    97.7 ps     350 ps
TX clock insertion, worst port             100.0 ps    60.2 ps     350 ps
RX spread, worst port                      12.4 ps     9.8 ps      120 ps
TX edge minus forwarded fall, all ports    -24.1 to    -8.5 to     +-100 ps
                                           -14.7 ps    -2.8 ps
=========================================  ==========  ==========  ========

The RX spread grew from 4.3 ps at the partition's pins to 12.4 ps at the
top's, because the top's hold buffers for shift mode are not matched bit by
bit. The scan shift simulation of the routed top (``make
check-scan-shift-top``) shifted 64 bits through each of the 24 chains and
passed, and the top floorplan check and the SLVT count (4.26% of the
hierarchy's 315,895 cells) passed on the routed DEF.
