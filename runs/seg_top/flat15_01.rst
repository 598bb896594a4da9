===============================================
Flat hold, flat setup and the top's hold buffers
===============================================

Release 1.4's layout (run ``seg_top-signoff-11``) missed three of the
targets that both levels are held to: flat hold over the hierarchy at SS
(-3.2 ps, against >= 0), flat setup at SS (+10.3 ps, against +15 ps) and
the routed top's hold buffers (13,754, against 12,000). These trials traced
each to its cause in the layout. They ran in clones of the project beside
it, on release 1.4's partition and the top's placement, which the flow
rebuilds bit for bit. Trials 01t and 03t repeated only the top's ECO round
on release 1.4's routed top; 02t and 04t took the top again from its clock
tree. The figures come from sign-off's ``slack`` and ``electrical`` checks
(``--only``) and the hierarchy report on sign-off's extraction of each
trial's top.

Causes
======

Hold buffers. The second round of the top's ECO (``repair_routed_timing``)
ran its hold repair without ``-hold_missed_only``. In run 11 it found 7
ends under the 5-ps margin and inserted 3,047 hold buffers and resized 476
cells. Two of them, with one from the flow, stood on the AHB-Lite slave's
``index[4]`` data pin (126 ps at SS), where sign-off's timing of the top at
FF then left 47.8 ps of hold.

Flat hold. The port budgets count from the register that ``at_mean_arrival``
finds nearest the core clock's mean. At SS, flat over the hierarchy, that
was a partition's register (``u_port0/u_egress.u_tx_fifo.g_entry[1].value[52]``),
whose clock path parts from the top's tree at the ``core_clk`` port::

   fab0_ingress_data[90] hold, SS      top's timing    flat
   reference register, late arrival    517.8 ps        527.2 ps
   common path credit                  20.2 ps         0.0 ps
   slack                               +26.4 ps        -3.2 ps

The ECO round pads the core outputs' hold 10 ps further, but its session
holds both corners, and there the reference was a register on the same
clock leaf as these outputs' registers (40.5 ps of credit at FF), so the
margin never reached them. Flat at FF the reference in run 11 was a top
register (19.7 ps of credit); counted without the credit, the same eleven
outputs read -9.3 ps at FF.

Flat setup. Two groups were short. The RX inputs into the partitions
(+10.3 ps) pass a fixed line of seven RVT BUFx2 whose length the shift
mode's hold at FF sets (10.6 ps left there in run 11); a stage gives
11.2 ps at FF and 27.9 ps at SS, so the functional setup at SS pays 2.5
times what the FF hold needs. Behind them, ``ahb_htrans[1]`` into the
AHB-Lite slave read +12.7 ps flat (+21.2 ps in the top's timing), on the
path that carried the routed repair's hold buffers.

Trials
======

``seg_top-flat-01t``
   Release 1.4's routed top, ECO round again with the routed repair's hold
   limited to missed ends, and the first form of the flat padding: the
   routed top timed flat before the repairs, one corner a session, without
   common-path credit, and BUFx2 stages before each core output under 5 ps,
   counted at 24 ps a stage at SS and 10 at FF (86 buffers). The routed
   repair inserted one hold buffer and the top held 10,694 (without the
   padding). Flat hold read +14.4 ps at SS and -0.6 ps at FF on
   ``fab1_ingress_data[130]`` and ``[90]``: one stage gave about 4 ps at FF.
   A blanket 30-ps rise of the core inputs' setup budgets in the round
   found no violation there, since the round's reference differs again.

``seg_top-flat-02t``
   The top from its tree with the last two stages of each RX delay line
   LVT (about 9.3 ps at FF and 21 ps at SS), ECO round with the routed
   repair's hold limited, no flat padding. Flat setup +26.6 ps, shift-mode
   hold of the RX inputs at FF +5.1 ps, the worst AHB-Lite input
   (``ahb_hready`` into ``index[4]``) +71.9 ps in the top's timing at SS,
   with the blanket rise of 01t in its round, RX spread at most 17.0 ps, hold buffers 10,941. Flat
   hold +20.1 ps at SS and -4.8 ps at FF (TNS -121.5 ps, fabric 1 outputs).
   Skew across the hierarchy 92.5 / 81.5 ps (the top's latest register at
   519.3 ps at SS, against 513.7).

``seg_top-flat-03t``
   01t with the padding counted at 15 ps a stage at SS and 6 at FF, to
   10 ps (188 buffers). Flat hold +22.3 / +4.8 ps, flat setup +11.4 ps
   (RX), hold buffers 10,882 with the padding.

``seg_top-flat-04t``
   02t's routed top with 03t's round (107 padding buffers), which raised
   instead only the budgets of inputs short flat before the repairs, and
   found none. Sign-off's
   ``slack`` and ``electrical`` passed and the hierarchy report passed:
   flat setup +26.6 ps, flat hold +20.1 ps at SS and +4.9 ps at FF (the
   worst now partition registers into the top's register slaves), insertion
   519.3 ps, skew 92.5 / 81.5 ps, within a partition 18.4 ps, RX spread at
   most 17.0 ps, TX skew -45.3 ps and up, hold buffers 11,048 (107
   padding, 2,644 on top flops and gates), and the worst AHB-Lite input
   +71.8 ps in the top's timing at SS.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Trial
     - Change
     - Flat setup SS
     - Flat hold SS / FF
     - Skew SS / FF
     - Hold buffers
   * - run 11
     - release 1.4
     - +10.3
     - -3.2 / +7.6
     - 89.3 / 72.0
     - 13,754
   * - 01t
     - missed ends only, padding 24/10 ps a stage to 5 ps
     - +11.4
     - +14.4 / -0.6
     - 89.3 / 71.9
     - 10,694 + 86
   * - 02t
     - LVT delay stages, no padding
     - +26.6
     - +20.1 / -4.8
     - 92.5 / 81.5
     - 10,941
   * - 03t
     - 01t, padding 15/6 ps a stage to 10 ps
     - +11.4
     - +22.3 / +4.8
     - 89.3 / 71.9
     - 10,882
   * - 04t
     - 02t with 03t's round
     - +26.6
     - +20.1 / +4.9
     - 92.5 / 81.5
     - 11,048

``seg_top-flat-05t``
   04t's round again with the committed flow (commit ``a5768d3``), which
   leaves out the budget step: 107 padding buffers and every figure of 04t,
   with the top's sign-off slack +26.8 ps setup and +5.1 ps hold.

The AHB-Lite setup came back without any rise of the input budgets, with
the routed repair's hold buffers gone, so the whole run took 04t's flow
without that step.
