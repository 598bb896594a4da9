=========================================
Release 1.3 trials: fold and spare cells
=========================================

Release 1.3 folds the ERROR response of release 1.2 into the RTL and adds
spare clusters to both levels (the specification, *Spare cells*). These
trials ran on the commits named with each, in the project's folder or in a
clone beside it, before the whole run.

Fold, ``seg_top-fold-01``
=========================

Commit ``d1d7674``. Before any layout, sign-off ran ``lock``,
``structure``, ``bench`` and ``faults`` of ``signoff/seg_top.toml`` on the
folded tree. ``structure`` read the top's new synthesized netlist (18,543
cells, 8,217 registers) through an unplaced DEF written from it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 7 s
           note: unread inputs that are listed: 29
   PASS  bench        31 of 31 items passed, 98 s
   PASS  faults       9 of 9 items passed, 542 s

Each of the nine ERROR-response mutants, now planted in
``rtl/top/ahb_slave.sv``, failed the bench.

Partition, ``seg_port-spares-01t``
==================================

Commit ``4f77b0d``. The first spare stage stopped in detailed placement
with ``ODB-0373`` (a pin connected to a dont_touch net), because the tie
nets were set dont_touch before their loads were connected. The stage now
sets dont_touch last. The partition then had 495 spares in 33 clusters (the
32 of the grid and one more at the west edge), and its flow closed at +17.1
ps of setup and +10.0 ps of hold.

Its sign-off passed every check but ``record``, whose figures the new
placement changes: setup +36.5 ps and hold +8.2 ps, cell area 5,787.7 um2,
power 7.70 mW. ``structure``, ``equiv``, ``rtl``, ``clocks`` and
``constrained`` accepted the tied and unloaded spares. The partition's
floorplan check read a utilization of 54.0% and 66 spare flops, and the
partition held 3,242 hold buffers.

The spare report on that layout failed twice::

   FAIL: largest register distance 20.9 um (u_ingress.u_rx_capture.capture_data[60]$_DFF_P_ at 1.32, 52.52, cluster cover00), bound 20 um, 6 registers beyond it
   FAIL: largest spare flop distance to a core_clk register 19.4 um (spare_cover00_flop0), bound 10 um

Legalization had moved registers past a site planned at the bound itself,
so the sites are now planned 2 um inside it. The west cluster stands among
the RX line flops, which it serves, so in the partition the flops of every
clock count as sinks of the spare flops.

Top, ``seg_top-spares-01t``
===========================

Commit ``4f77b0d``, sites planned to 50 um. The top held 675 spares in 45
clusters. The spare report failed on one fabric register at 51.8 um, moved
by legalization, so the top's sites are now planned 4 um inside the bound.
Its sign-off before the ECO round read setup +12.7 ps and hold -1.8 ps, as
in earlier releases. The sign-off of its ECO round stopped after 948 s on
a full disk (``OSError: [Errno 28] No space left on device``) while the
timing checks wrote their reports. ``sdc``, ``exceptions`` and ``clocks``
ended in ERROR and the rest did not run. Before that, ``lock``, ``size``,
``structure``, ``equiv``, ``placement``, ``design``, ``rtl``,
``crossings``, ``bench`` (31 of 31), ``grid``, ``parasitics``,
``electrical``, ``corners``, ``slack`` (42 of 42), ``coverage``,
``macros``, ``gatesim``, ``power`` and ``lvs`` passed. Older build folders
were removed to free the disk.

Top, ``seg_top-spares-02t``
===========================

Commit ``3e69087``, in a clone. With the sites planned to 46 um, the tree
step stopped in ``flow/seg_top/cts_repair.tcl``, which hangs each buffer
SRAM's clock pin on an ungated core leaf within 80 um: no leaf lay within
80 um of ``u_bank1_1.u_ram`` (160 leaves). The hook now takes the nearest
ungated leaf where none is that close, and warns::

   [WARNING FLW-0932] cts_repair.tcl: u_bank1_1.u_ram hangs on the nearest ungated leaf, 80.5 um away

The partition passed the spare report (35 clusters, 525 cells, 71.44 um2,
largest register distance 19.1 um, spare flops at most 1.6 um from a
sink). The top failed it on one bank-interface register at 59.4 um. Global
placement had left that register above the notch, off the rows, and the
planner had left such registers out. It now moves them onto the nearest
row first, as legalization does (59 registers in this placement).

Top, ``seg_top-spares-03t``
===========================

Commit ``9ad2283``, in the same clone. The top held 690 spares in 46
clusters (93.90 um2). The spare report passed on the routed top before and
after its ECO round:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``seg_port`` (02t)
     - ``seg_top`` (03t, ECO round)
   * - Clusters / spare cells / area
     - 35 / 525 / 71.44 um2
     - 46 / 690 / 93.90 um2
   * - Largest register distance (bound)
     - 19.1 um (20 um)
     - 47.6 um (50 um)
   * - Largest spare flop distance to a sink (bound)
     - 1.6 um (10 um)
     - 3.6 um (10 um)
   * - Hold buffers (goal)
     - 3,532 (4,420)
     - 10,766 (12,000)

Its sign-off before the ECO round read setup +12.0 ps and hold -0.7 ps.
The test suite on a fresh clone of the same commit, with an empty
``HOME``, gave 25 passed, 0 failed in 8.6 minutes.

The sign-off of its ECO round passed every check that ran but one::

   FAIL  slack        40 of 42 items passed, 350 s
           fail hold/func/FF: -0.000244 ns (at least 0), ahb_haddr[11] to u_ahb_slave.port_access$_DFFE_PP_/D; 1 of 23566 endpoints miss, by 0.000244 ns in all

``lock``, ``size``, ``structure``, ``equiv``, ``rtl``, ``placement``,
``design``, ``crossings``, ``bench`` (31 of 31), ``grid``,
``parasitics``, ``electrical``, ``corners``, ``coverage``, ``gatesim``,
``macros``, ``power``, ``lvs``, ``mutants``, ``exceptions``, ``clocks``,
``constrained`` and ``sdc`` passed. The run was stopped before ``ir``,
``drc``, ``routing`` and ``faults`` ended, to free the machine.

ECO round, ``seg_top-spares-04t``
=================================

On 03t's routed top, in a copy of its build folder, the ECO round was run
again three times, each followed by sign-off's ``slack`` and
``electrical`` and the flat timing of the hierarchy:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Sign-off hold
     - Flat hold, FF
     - Kept
   * - 3 ps more hold margin in the routed repair
     - -0.2 ps
     - -13.2 ps (the flow's SPEF)
     - no
   * - constraints read after sign-off's parasitics
     - +5.5 ps
     - -9.3 ps
     - yes
   * - and 10 ps more hold margin at the core inputs
     - +6.1 ps
     - +0.2 ps
     - yes

The first change did nothing to the failing end, so the routed repair's
extraction was not the cause. Timed as the ECO round timed it, with the
constraints read before the parasitics, the end had +11.3 ps. The port
budgets count from the register that ``at_mean_arrival`` finds nearest
the clock's mean when the constraints are read, and without parasitics it
found one clocked 10.6 ps after sign-off's at FF. Read after them, the
round saw the end as sign-off did and padded it. Flat over the hierarchy,
the AHB-Lite and fabric egress inputs then missed hold at FF, by up to 9.3
ps (``ahb_haddr[10]`` to ``u_ahb_slave.port_select[1]``), for the reason
that release 1.1 gave the core outputs a 10-ps margin. The core inputs now
have the same. The round added 9 hold buffers more.

The hierarchy report of the same layout failed on the core clock::

   core_clk insertion SS                   639.6 ps   <= 595  FAIL
   core_clk skew, hierarchy SS             189.7 ps   <= 100  FAIL
   core_clk skew, hierarchy FF             154.5 ps   <= 100  FAIL

121 write-data registers of ``u_bank_interface1`` were clocked up to
639.6 ps. Their write gate stood at the corner cut (268.2, 276.5 um),
between registers beside partition 1 (y = 442 um) and in tile 1. The
gated net ``clknet_0__13407_`` was routed 402 um for a half perimeter of
186 um, round the corner's crowded upper layers, and the buffer after it
took 156 ps. It was one of only two clock nets routed more than 1.6 times
their half perimeter.

Without spares, ``seg_top-spares-05t``
======================================

The same commit with the spare stage left out of the top, to tell whether
the spares moved the tree. Its base layout read a skew across the
hierarchy of 158.1 ps at SS, with flat setup +12.1 ps, so the spares were
not the cause. The folded RTL and the rebuilt partition changed the
placement, and release 1.2's tree had not depended on where a gate stood.

Split clock gates, ``seg_top-spares-06t`` and ``07t``
=====================================================

Before the tree, ``flow/seg_top/cts_setup.tcl`` now splits a clock gate
whose registers fall into two groups far apart, and gives the far group a
copy of the gate on the same enable at its centre. With groups 100 um
apart, eight gates were split (06t), and global routing then failed
(``GRT-0116``, 3,339 nets across an edge of 3,092 tracks beside tile 6).
With groups 250 um apart, two gates were split (07t), the bank interfaces
1 and 2 write and read gates::

   cts_setup: u_bank_interface1.u_write_gate.u_cell split, 16 and 121 registers 301 um apart
   cts_setup: u_bank_interface2.u_read_gate.u_cell split, 57 and 71 registers 263 um apart

07t routed, and sign-off's ``slack``, ``electrical`` and ``clocks``
passed (setup +12.3 ps, hold +5.3 ps). The hierarchy report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 04t
     - 07t
   * - Core clock insertion, SS
     - 639.6 ps
     - 529.7 ps
   * - Top registers, SS
     - 485.5 to 639.7 ps
     - 444.7 to 510.2 ps
   * - Skew across the hierarchy, SS / FF
     - 189.7 / 154.5 ps
     - 108.5 / 81.7 ps
   * - Flat setup, SS
     - +11.8 ps
     - +12.1 ps
   * - Flat hold, SS / FF
     - +18.4 / +0.2 ps
     - +19.2 / +5.9 ps
   * - Hold buffers in the top
     - 10,766 (03t)
     - 9,837

The skew left at SS lies between the histogram SRAMs, clocked about 40 ps
ahead of the registers on purpose (421.2 ps), and ``u_bank1_1``, 529.7
ps. The SRAM clock hook found no ungated net within 80 um of
``u_bank1_1``'s pin and took the nearest, 83.8 um away, which clocked it
74 ps after the registers' mean. The hook now takes, within 200 um, the
net whose arrival comes nearest the mean.

SRAM clock hook, ``seg_top-spares-08t``
=======================================

Commit ``053d2d9`` (the two changes above), in the same clone. The hook
hung ``u_bank1_0`` and ``u_bank1_1`` on ungated nets 144.0 and 172.3 um
away, and ``u_bank1_1`` came to 499.9 ps at the tree step against a mean of
465.9 ps. After the ECO round:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 07t
     - 08t
   * - Core clock insertion, SS
     - 529.7 ps
     - 508.5 ps
   * - Skew across the hierarchy, SS / FF
     - 108.5 / 81.7 ps
     - 86.0 / 72.9 ps
   * - Flat setup, SS
     - +12.1 ps
     - +14.6 ps
   * - Flat hold, SS / FF
     - +19.2 / +5.9 ps
     - -2.6 / +5.5 ps
   * - Sign-off setup / hold
     - +12.3 / +5.3 ps
     - +14.8 / +5.0 ps
   * - Hold buffers in the top
     - 9,837
     - 9,898

The spare report passed. Flat hold at SS now missed by 2.6 ps on four
outputs of fabric 1's second stage (``u_fabric1.g_stage[1].ingress_word[92]``
to ``fab1_ingress_data[92]`` the worst), which already carry the 10-ps
output margin. No further trial was run before the whole run.
