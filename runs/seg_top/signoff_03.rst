Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record HIER_RUN=seg_top-signoff-03`` ran on a
fresh clone of commit ``6459518``, with ``build/`` linked to an empty
folder. It rebuilt both levels from the committed files, ran both whole
sign-offs with ``--record``, and then the project's own checks. It took
7,778 s (2 h 10 min) of wall time on 15 cores, with CI's test suite
running beside it for part of that time.

======================  =================================  ===========
Step                    Result                             Time
======================  =================================  ===========
``build_seg_port``      passed (run ``seg_port-eco-03``)   224 s
``signoff_seg_port``    **SIGNOFF PASS**                   1,717 s
``route_seg_top``       passed (run ``seg_top-route-08``)  about 8 min
``parasitics_seg_top``  passed                             about 8 min
``build_seg_top``       passed (run ``seg_top-eco-08``)    142 s
``signoff_seg_top``     **SIGNOFF FAIL**, ``ir`` alone     4,357 s
views, read-back        passed (LEF, Liberty SS/TT/FF)     103 s
``handoff``             passed, 22 files                   11 s
own checks              all passed with their bad cases    about 3 min
======================  =================================  ===========

The last line was ``24 passed, 1 failed``. The ``--record`` run wrote the
figures of both levels to ``runs/signoff.csv``, which is why the skew
report names the commit with uncommitted changes.

Partition
---------

Run ``seg_port-signoff-03`` repeats ``seg_port-signoff-02`` on the fixed
outline: setup +47.4 ps, hold +6.3 ps, skew 19.3 ps, IR drop 0.33%,
utilisation 54.5%, mutants 90%/90%, lines 99.6% and branches 99.0%.

Top
---

Run ``seg_top-signoff-03`` passed 28 checks and failed one item::

   PASS  lvs          7 of 7 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2344 s
   FAIL  ir           1 of 2 items passed, 2527 s
           fail drop/VSS: 2.0581 % (at most 2), 13 mV at clkbuf_leaf_8_core_clk (182.79, 157.68)
   PASS  drc          3 of 3 items passed, 4346 s

==========================================  ======================  ======================
Figure                                      ``seg_top-signoff-02``  ``seg_top-signoff-03``
==========================================  ======================  ======================
setup slack, worst mode and corner          +19.5 ps                +15.8 ps
hold slack, worst mode and corner           +10.3 ps                +8.9 ps
core clock mean arrival, SS / FF            553.5 / 344.2 ps        503.5 / 331.9 ps
IR drop VDD / VSS                           1.73 / 2.41%            1.82 / **2.06%**
n-wells without a tap                       1,048                   0
mutants caught, all / control               93.3% / 80%             96.7% / 95%
lines / branches covered                    99.6% / 99.1%           99.6% / 99.1%
cell area                                   7,928.9 um2             8,191.4 um2
wire length                                 2.352e6 um              2.365e6 um
power at SS, workload                       269 mW                  268.8 mW
==========================================  ======================  ======================

The n-wells pass since the top places the partition's tap master
(``runs/seg_top/wells_01.rst``). The bench's new checks caught one more
mutant of the whole group and three of the control group.

The project's checks on the routed hierarchy (``make check-hierarchy``,
sign-off's extraction at both corners) read flat setup +15.5 ps at SS, flat
hold +22.0 ps at SS and +6.1 ps at FF, the core clock's insertion 547.5 ps
(SS) and 370.2 ps (FF) against 595 ps, its skew across the hierarchy 79.5
ps (SS) and 68.0 ps (FF) against 100 ps, the worst RX spread 20.0 ps (SS)
and 8.8 ps (FF), and TX edges from -24.7 to -17.5 ps (SS) and -8.8 to -4.2
ps (FF) of the forwarded clock's fall. ``doc/skew_report.rst`` holds every
port's figures. SLVT cells are 4.23% of 318,645, all 24 scan chains shift
64 bits, and both floorplan checks pass.

The VSS drop
------------

The drop misses by 0.058% at the same cell as on ``seg_top-eco-07``
(1.96%, 12.4 mV), with the same cell power. The only change between the two
layouts is the tap master. The worst points are leaf buffers of the core
clock tree at the first site of a row beside an SRAM's halo: at
``clkbuf_leaf_8_core_clk`` the row starts at x = 181.926 um, east of
``u_hist6.u_ram``. Averaged over 20 um tiles, the lower strip's cells sit
9 to 11 mV down, and the leaf buffers at row ends add 2 to 3.5 mV on top.

A trial ECO round (``seg_top-eco-08t``, on the same base database) made
every BUFx24 of the tree within 3 um of such a row end a BUFx16f and moved
it 5 um into its row. That touched 249 buffers, added 1,974 cells in hold
repair and left hold at FF 5.2 ps short on five SRAM write-data inputs
(sign-off's ``slack`` alone). The drop got worse, not better::

   fail drop/VSS: 2.2697 % (at most 2), 14.3 mV at clkbuf_leaf_7_core_clk (182.574, 42.12)

The eased buffer at the row's first site was still the worst point, now
beside ``u_hist7.u_ram``: moving a buffer into its row only hands the row
end to the next cell, and the hold buffers added current nearby. It was
not kept. The drop at row ends beside the SRAMs needs the grid itself to
change there, for example M2 or M5 straps across the halo or a wider
halo, which takes a new floorplan and a whole run. The item stays in
``signoff/pending``.
