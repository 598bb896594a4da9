Second whole sign-off of the top
================================

Run ``seg_top-signoff-02`` is one whole sign-off run on the ECO database of
``seg_top-eco-06`` (the denser grid of ``runs/seg_top/route_02.rst``, commit
``8ce0125``), with the bench of commit ``b0b03f0`` and the partition's views
of ``seg_port-eco-02``::

   signoff run signoff/seg_top.toml

Since run 01 the bench checks every port's histogram, filter and reset
values and overflows two ports' RX FIFOs with exact bounds on the words
lost, and the configuration lists the AHB-Lite inputs that the register map
does not read, the constant ``ahb_hresp``, and the resets and scan inputs
that end at the partitions' pins.

=============================================  ==================  ==================  ==================
Figure                                         Limit               ``signoff-01``      ``signoff-02``
=============================================  ==================  ==================  ==================
setup slack, worst mode and corner             >= 0                +16.0 ps            +19.5 ps
hold slack, worst mode and corner              >= 0                +11.2 ps            +10.3 ps
mutants caught, all / control                  85% / 70%           80% / 70%           93.3% / 80%
static IR drop, VDD                            2.0%                6.21%               1.73%
static IR drop, VSS                            2.0%                8.66%               2.41%
structure                                      pass                34 unread inputs    pass
=============================================  ==================  ==================  ==================

The mutation check caught 28 of 30 on its draw. The two survivors (the
reset of ``residence_valid`` and bit 0 of port 0's RX read pointer
synchroniser) change nothing that a specified behaviour can show, and the
bench guide says why.

The run still judged ``crossings`` against the configuration of the time:
the top's reset entry named the line resets, which the new entries ahead of
it had already taken, and the check refused an entry that matches nothing::

   fail reset/core_rst_n: rx*_rst_n, tx*_rst_n: matches no crossing that an earlier entry has not taken

The reset entry now names ``core_rst_n`` alone. Run ``seg_top-cross-01``
(``--only crossings,structure`` on the same database) then passed both
checks but for their pending rows, which were removed.

Open items
----------

``ir`` passes on VDD and misses on VSS by 0.41 points, at a clock buffer of
the partitions' trunk beside ``u_port7`` (162.2, 73.4 um). The VSS feed
points, half a feed pitch from VDD's, number 111 against VDD's 132 on the
L's outline, so the lower-left corner is fed from farther away.

``lvs`` reports the partitions' 1,048 n-wells without a tap, as in run 01,
while the partition's own run passed the same check on the same GDS.

The hierarchy report on the same database misses the core clock's insertion
limit at ``u_port7`` (602.6 ps against 595 ps), as
``runs/seg_top/route_02.rst`` describes. ``record`` compared the run's figures with those that run 01 wrote: the
denser grid's hold buffers and detours raised the cell area from 7,767.6 to
7,928.9 um2 and the wire length from 2.2396e+06 to 2.352e+06 um, past the
recorded tolerances. The next whole run records them again.

All four stand in ``signoff/pending``. The run took 75 minutes and ended::

   SIGNOFF FAIL seg_top (not signed off): 24 passed; failed: mutants, structure, record; open: crossings, ir, lvs

where ``mutants`` and ``structure`` failed only on their pending rows, which
had nothing left under them and were removed.
