Whole sign-off with the RX delay lines, failing flat hold at FF
===============================================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-07`` ran on
a fresh clone of commit ``1566e71``, with ``build/`` linked to an empty
folder, in 4,380 s. Both levels gave **SIGNOFF PASS** (``seg_port`` 26
checks, ``seg_top`` 28), and one of the project's own checks failed. The
last line was ``26 passed, 1 failed``. The clone lay outside the project's
usual folder, so sign-off's ``lock`` check found nothing to compare and
read not applicable. It passed when run alone from the project's folder
(``--only lock``, both levels, on the same limits and testbench).

========================  ======================================  ==========
Step                      Result                                  Time
========================  ======================================  ==========
``build_seg_port``        passed                                  144 s
``signoff_seg_port``      **SIGNOFF PASS**                        1,122 s
``route_seg_top``         passed                                  356 s
``parasitics_seg_top``    passed                                  202 s
``build_seg_top``         passed                                  137 s
``signoff_seg_top``       **SIGNOFF PASS**                        2,185 s
``hierarchy``             **failed**: flat hold at FF             98 s
every other step          passed                                  about 3 min
========================  ======================================  ==========

The top's layout is that of trial ``seg_top-hold-12t``
(``runs/seg_top/hold_02.rst``): sign-off's setup +24.1 ps and hold
+5.1 ps, 11,100 hold buffers.

The failure
-----------

The hierarchy report read::

   flat hold WNS FF                         -1.5 ps     >= 0  FAIL
   flat hold TNS FF                         -3.5 ps      = 0  FAIL

   Worst paths, hold
         -1.5  u_fabric0.g_stage[1].ingress_word[35]$_DFF_P_/QN -> fab0_ingress_data[35]
         -1.1  u_fabric1.g_stage[1].ingress_word[110]$_DFF_P_/QN -> fab1_ingress_data[110]
         -0.6  u_fabric0.g_stage[1].ingress_word[85]$_DFF_P_/QN -> fab0_ingress_data[85]
         -0.3  u_fabric0.g_stage[1].ingress_word[80]$_DFF_P_/QN -> fab0_ingress_data[80]

Only output ports missed. Their budgets count from the register that
``at_mean_arrival`` picks as nearest the core clock's mean. In sign-off's
timing of the top the partitions' registers are hidden behind their
Liberty, and the pick is a top register,
``u_fabric1.g_stage[1].ingress_word[69]``, whose clock path shares the
register tree with the fabric's output registers. Flat, the 63,624
partition registers join the mean, and the pick is
``u_port2/u_egress.u_prefetch_queue.g_place[4].value[114]``, whose clock
path parts from the top's tree at the ``core_clk`` port. Its arrival at FF
is 315.0 ps early and 361.8 ps late, and with no common path to credit, an
output's hold requirement is taken at the late arrival::

   u_fabric0.g_stage[1].ingress_word[35]/CLK   320.34 ps (early)
   fab0_ingress_data[35]                       370.28 ps  data arrival
   reference register's clock (late)           361.79 ps
   uncertainty                                  10.00 ps
   required                                    371.79 ps  slack -1.50 ps

The flat mean itself is 1.1 ps earlier than the top's (338.4 against
339.5 ps at FF), so the miss comes from the lost common-path credit. In run
``seg_top-signoff-06`` the global route's repair had padded the outputs
more (1,528 buffers), which hid it. With that stage padding only ends that
miss, the outputs were left at sign-off's 5-ps ECO margin.

The fix
-------

The ECO round now times the core outputs 10 ps further in hold
(``flow/seg_top/eco.tcl``), which covers the lost credit. On this run's
routed database, as trial ``seg_top-eco-13t``, the round added 49 hold
buffers, sign-off's ``slack`` and ``electrical`` checks passed (setup +24.1
ps, hold +5.1 ps), and the hierarchy report read flat hold +4.5 ps at FF on
the flow's own extraction of the ECO's result. The whole run that followed
is ``seg_top-signoff-08`` (``runs/seg_top/signoff_08.rst``).

Other figures
-------------

IR drop 1.54% (VDD) and 1.78% (VSS) in the top and 0.33% and 0.24% in the
partition, power 268.5 mW at SS, cell area 6,853.6 um2, worst slew
288.2 ps at SS, flat setup +23.9 ps at SS, insertion 547.7 ps (SS) and
370.1 ps (FF), skew across the hierarchy 87.0 and 67.5 ps, RX spread at
most 11.2 ps (SS), TX edges -47.3 to -16.3 ps (SS) and -20.3 to -6.6 ps
(FF).
