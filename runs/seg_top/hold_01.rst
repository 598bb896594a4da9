Hold padding in the top
=======================

The routed top of release 1.0 (``seg_top-signoff-05``, commit ``4136665``)
held 28,594 hold buffers (``hold*``) among 71,894 instances, against 18,482
cells of its own logic. ``scripts/hold_chains.py`` follows each chain of
hold buffers to the pin that it ends on. On that netlist it gives:

======================================  =======  =========
Chains ending on                        Buffers  Endpoints
======================================  =======  =========
top flops and gates                     13,713   3,513
histogram SRAM inputs                   5,091    336
RX line inputs into the partitions      4,793    861
buffer SRAM inputs                      3,364    863
scan hops                               1,069    665
output ports                            345      277
other partition inputs                  219      158
======================================  =======  =========

The buffers were BUFx2 (17,563) and BUFx4 (11,030). The layout's list of
barred cells kept the kit's hold buffers (HB1xp67 to HB4xp67) out with the
other xp cells.

Where the padding came from
---------------------------

The top's flow pads hold twice, after the tree on placement estimates
(``4_1_cts``, 13,364 buffers) and after global routing on the global
routes' estimate (``5_1_grt``, 14,103), and the ECO added 1,126. The
worst paths of each class were read at FF, in both modes, on the database
and parasitics of ``seg_top-signoff-05``, and at the tree stage before its
repair in trial ``seg_top-hold-01t``, which rebuilt that release's layout and gave
the same tree (``cts_repair`` reports equal to the ps).

RX line inputs
   In the functional mode the inputs hold 260 ps after the RX clock at
   its pin, and the padded path ``rx3_data[80]`` meets hold by +270.7 ps.
   In the shift mode the same path meets it by +10.7 ps: the shift
   constraints counted the RX inputs from the RX clock's mean arrival with a
   minimum of 0, and at the top, where ``rxN_clk`` reaches no register of
   its own, that is the clock's edge at the port. The partition's hold at
   its ``rx_data`` pins then asked for the RX tree's delay to the capture
   flops, and the flow gave the inputs a second, earlier edge to pad for
   it. Before the tree stage's repair, 1,048 RX inputs lacked 78 ps each.

Histogram SRAMs
   ``u_port3/hist_wdata[13]`` to ``u_hist3.u_ram/wd_in[13]`` lacked 56 ps
   at the tree stage: the partition's clock pin at 193.1 ps and its arc to
   the pin (183.0 ps) put the data at the SRAM at 379.5 ps, while the SRAM
   was clocked at 375.5 ps through the register tree and needs 50 ps of
   hold. The two clock paths part at the ``core_clk`` port, so nothing of
   either is common, and both carry the 5% derates in full. The global
   route's estimate then set the SRAM clock at 481.4 ps and the partition's
   pin at 241.3 ps, where extraction gives 390.2 and 196.9 ps, and its
   repair added four more buffers to the eight of the tree stage. The
   routed path meets hold by +82.8 ps at sign-off.

Buffer SRAMs
   ``u_bank_interface6.write_data[84]`` to ``u_bank6_0.u_ram/wd_in[84]``
   lacked 20.6 ps at the tree stage, with 19.7 ps of common path credited.
   At global route the SRAM clock read 528.6 ps against 380.7 ps at the
   tree stage, and the routed path ends at +28.9 ps. A planned early clock
   at these SRAMs was not taken: their address inputs have +21.2 ps of
   setup at SS (``u_bank6_1.u_ram/addr_in[4]``).

Top flops fed by ports and partitions
   The fabric egress inputs count from the register nearest the core
   clock's mean, ``u_fabric6.g_stage[0].egress_upper[0]`` at 307.7 ps (FF,
   early). The first egress stage of ``u_fabric3`` sits behind its own
   clock gate two tree levels further down and is clocked at 357.7 ps
   (late), so with 10 ps of uncertainty and 5.1 ps of library hold an input
   path needs about 65 ps. Paths from the partitions' outputs into top
   flops part at the ``core_clk`` port like the histogram paths.

Scan hops
   One short buffer per hop, as in the partition, and left as they are.

The global route's estimate is the common factor of the over-padding. With
the platform's layer values it set the top's clock nets about 25% slower
than extraction. Estimated from the extraction rules on the same routes,
the histogram SRAM clock came to 370.4 ps and the partition's pin to
185.3 ps, within 20 ps of extraction, and the histogram path read +91.9 ps
against +82.8 ps at sign-off.

Fixes
-----

* The chip must hold each RX bus for 260 ps after its RX clock's rising
  edge in the shift mode as in the functional mode (integration notes,
  Constraints). The shift constraints now time the RX inputs against the
  clock at the pin with that minimum, and the flow's second edge is gone.
  Sign-off's ``sdc`` check failed on it in run ``seg_top-signoff-06``, and
  the fix was withdrawn (``runs/seg_top/hold_02.rst``).
* Each histogram SRAM is clocked from the trunk's leaf that reaches its
  partition's clock pin, and padded to 40 ps ahead of the registers' mean
  at SS. The SRAM's inputs had +76.5 ps of setup at SS while they carried
  about 300 ps of padding, and the skew across the hierarchy stays inside
  100 ps.
* The top's layout may use HB1xp67 to HB4xp67. HB4xp67 gives about 40 ps
  at FF for 0.102 um2, against about 17 ps for BUFx2's 0.073 um2.
* The global route's estimate is kept on the extraction rules.
* The ECO pads hold to 5 ps instead of 10, since it times sign-off's own
  extraction.

Trials
------

All trials ran on the partition views of ``seg_port-signoff-05``.
The flow's comments call ``seg_top-hold-02t`` trial t1.

``seg_top-hold-01t``
   The release's flow to the tree, with a report of the hold demand before
   the tree stage's repair. It reproduced the release.

``seg_top-hold-02t``
   The first four fixes. Before the tree stage's repair no RX or histogram
   input lacked hold. The tree stage inserted 3,401 hold buffers and the
   global route 5,436. Sign-off's slack alone on the routed base gave setup
   +21.2 ps and hold +8.0 ps. Its ECO, still padding to 10 ps, added 1,816
   hold buffers and left setup at +5.0 ps on ``ahb_hsel`` to
   ``u_ahb_slave.index[2]``, whose end carries three of them. That led to
   the fifth fix.

``seg_top-hold-04t``
   The ECO of ``seg_top-hold-02t`` padding hold to 5 ps. Its hold repair
   still inserted 929 buffers, although the worst end stood at +8.0 ps,
   because the router pads ends that meet the margin narrowly unless told
   to pad only those that miss it. The flow's own extraction read setup
   +9.3 ps after it.

``seg_top-hold-05t``
   The ECO padding only the ends that miss 5 ps. It inserted no hold
   buffer, and sign-off's slack alone read setup +21.2 ps and hold
   +7.9 ps. Its electrical check failed on four input ports that drive
   logic with no buffer (``ahb_hready``, ``fab2_egress_data[128]``,
   ``fab3_egress_data[128]``, ``fab3_fabric_ready``): setup repair at
   global route had taken their buffers out, which release 1.0's layout
   had kept.

``seg_top-hold-06t``
   The ECO buffering such ports again (four ``BUFx4``, kept from later
   repairs). Sign-off's slack and electrical checks passed: setup +21.2 ps,
   hold +9.2 ps. The routed top held 8,837 hold buffers in 52,480
   instances (``scripts/hold_chains.py``):

   ======================================  =======  =========
   Chains ending on                        Buffers  Endpoints
   ======================================  =======  =========
   flops and gates                         5,563    2,381
   output ports                            1,528    594
   buffer SRAM inputs                      831      1,003
   scan hops                               558      410
   histogram SRAM inputs                   355      332
   other partition inputs                  2        2
   ======================================  =======  =========

``seg_top-hold-03t``
   ``seg_top-hold-02t`` from the tree with no hold margin at global route. The stage found
   32 ends short of hold instead of 280, and still inserted 5,377 hold
   buffers, so the margin does not cause that stage's padding. The cause
   was not found, and the margin stayed at 10 ps. The trial was stopped
   after global route.
