RX shift-mode hold under the specification's budget
===================================================

Run ``seg_top-signoff-06`` (``runs/seg_top/signoff_06.rst``) timed the RX
inputs in shift mode against a 260-ps hold window that the chip was to
keep, and sign-off's ``sdc`` check failed on it: the specification's limits
give the RX ports a budget in the functional mode only, so in the shift
mode they fall to the default, a minimum of 0 against the mean clock
arrival, which at the top is the RX clock's edge at its pin. The shift
constraints now state that default again, and the integration notes ask
of the chip only that the RX buses do not change before that edge. This
record covers how the top pads those paths without giving up their
functional setup. All trials ran on the partition views of this
session's partition build (``make views-seg_port`` of commit ``6ad97ff``,
the same layout as ``seg_port-signoff-06``), with the top built to
``6_final`` and timed by sign-off's ``slack`` check alone.

The window
----------

The partition's FF view asks the RX data at its pins 39.8 ps (rising) to
49.9 ps (falling) after its ``rx_clk`` pin. With 20 ps from the
``rxN_clk`` port to that pin and 10 ps of hold uncertainty, the top's part
of each path must take about 80 ps at FF. In the functional mode the data
leave the port 961.4 ps after the clock edge, so the same part may take at
most about 243 ps at SS. The window thus allows a delay that grows at most
three times from FF to SS, before any margin::

   shift FF:  rx0_data[19] -> input1158 (BUFx3) -> 6 x BUFx2 -> hold67476 (HB1xp67) -> u_port0/rx_data[19]
              arrival 91.9 ps, required 79.9 ps (clock 20.0, uncertainty 10.0, library hold 49.9)
   func SS:   rx5_data[89] -> input1895 (BUFx3) -> 6 x BUFx2 -> hold68013 (HB1xp67) -> u_port5/rx_data[89]
              arrival 1195.1 ps, required 1206.2 ps, slack +11.1 ps

In the layout a BUFx2 took 11.2 ps at FF and 28.6 ps at SS with the
derates (2.55 times), the hold cells HB3xp67 and HB4xp67 about 30 and 34 ps
at FF and 92 and 106 ps at SS (3.1 times), and HB1xp67 14.4 and 38.5 ps.
Every chain that meets the shift-mode hold therefore leaves little setup,
and the hold cells, which the repairs take for their area, leave the least.
The flow's 10-ps hold margin costs these paths another 25 to 30 ps at SS.

Trials
------

======================  ============================================  ==========  ===========  ============  ===============
Trial                   RX padding                                    Hold bufs   Setup, base  Hold, base    After the ECO
                                                                      at base
======================  ============================================  ==========  ===========  ============  ===============
``seg_top-hold-07t``    the repair's hold cells                       6,460       +4.8 ps      -3.3 ps       +4.8 / +3.9 ps,
                                                                                                             6,467 buffers
``seg_top-hold-08t``    six BUFx2 a pin, fixed                        11,435      +11.1 ps     -3.9 ps       +11.1 / +5.8 ps,
                                                                                                             11,449 buffers
``seg_top-hold-09t``    HB4xp67 and three BUFx2 a pin, fixed          7,755       +3.3 ps      -2.6 ps       not run
``seg_top-hold-10t``    as 07t, the flow's RX edge 5 ps later         6,112       +1.7 ps      +0.1 ps       not run
``seg_top-hold-11t``    seven BUFx2 a pin, RX edge 5 ps later         10,833      +5.4 ps      -3.2 ps       +5.6 / +5.2 ps,
                                                                                                             10,945 buffers
``seg_top-hold-12t``    as 11t, the repairs aiming at +20 ps setup    11,078      +24.1 ps     -4.4 ps       +24.1 / +5.1 ps,
                                                                                                             11,100 buffers
======================  ============================================  ==========  ===========  ============  ===============

Hold buffers are counted by ``scripts/hold_chains.py`` on the routed
netlist (``hold*`` and, from 08t on, the delay lines ``rx_hold_delay*``).
Setup and hold are sign-off's worst figures over both modes and all
corners.

``seg_top-hold-07t``
   The shift constraints back at the default, and the global route's hold
   repair given ``-hold_missed_only`` (``tools/seg_top_grt_repair.tcl``).
   That stage inserted 445 hold buffers where ``seg_top-hold-02t`` inserted
   5,436, and the tree stage 6,015, of which about 2,700 on the RX inputs.
   Sign-off's ``sdc`` check passed every item on this layout, failing only
   on the pending row that no longer applied. Setup was set by the RX
   paths, each padded with an HB4xp67 and an HB3xp67 after an input buffer
   sized to HB1xp67 (+4.8 ps on ``rx6_data[59]``).
``seg_top-hold-08t``
   A fixed line of six RVT BUFx2 at each RX input pin of the partitions,
   inserted after the tree and kept from the repairs
   (``flow/seg_top/cts_repair.tcl``). Six were 2 to 3 ps short of the
   flow's margin at FF, so 762 pins got an HB1xp67 as well, which set setup
   at +11.1 ps.
``seg_top-hold-09t``
   One HB4xp67 and three BUFx2, fewer cells for the same FF delay. The
   line was short at FF too, and its top-up cells left +3.3 ps.
``seg_top-hold-10t``
   The repair's own padding, with the flow's RX shift edge 5 ps after the
   clock so that its 10-ps margin asks 5 ps of these paths. The repair
   still padded with HB4xp67 and HB3xp67, whose steps of 30 ps and more at
   FF overshoot, and setup fell to +1.7 ps.
``seg_top-hold-11t``
   Seven BUFx2 a pin with the RX edge 5 ps later: no RX pin needed a top-up
   and the RX paths kept about +20 ps. Setup was then set at +5.4 ps by a
   core path from a buffer SRAM's read data
   (``u_bank2_1.u_ram/rd_out[99]`` to ``u_bank_interface2.read_data[99]``),
   which the repairs had left at +0 on estimates.
``seg_top-hold-12t``
   As 11t, with ``SETUP_SLACK_MARGIN = 20``, so that the repairs after the
   tree and after global routing aim at +20 ps. Base setup rose to
   +24.1 ps for 245 more hold buffers. After its ECO round, sign-off's
   ``slack`` and ``electrical`` checks passed with setup +24.1 ps (the RX
   input ``rx1_data[90]``) and hold +5.1 ps, and the top held 11,100 hold
   buffers.

The combination of 12t is the one kept: the specification's shift budget,
a seven-stage BUFx2 line on each RX input pin, the flow's RX edge 5 ps
late, the global route's hold repair padding only ends that miss, and a
20-ps setup aim in the repairs. Its whole run is ``seg_top-signoff-07``.

Not done
--------

* The RX delay lines are 7,336 cells, about two thirds of the top's hold
  padding. A longer wire instead of cells would spread less between the
  corners (one RC set for both), but it was not tried.
* The partition's own RX capture path, which sets the 50-ps hold at its
  pins, was left as released.
