First placement of the top and the corner cut
=============================================

Runs ``seg_top-place-01`` to ``seg_top-place-05`` took the top's RTL through
synthesis, the floorplan and detailed placement with ``make place-seg_top``,
then routed each placement globally (``flow/seg_top/congestion.tcl``, run
after detailed placement) to measure the traffic of ports 0 to 4 where it
turns from the logic strip into the lower arm. Timing was read at SS with
ideal clocks, the 5% and 10% derates and the requirements' uncertainties.

The partition had no abstract of its own yet. Each run placed a stand-in
abstract, kept under ``build/seg_top`` and never committed, with the
partition's pins where its pin script puts them (line pins west, fabric
pins on the south edge, core pins east) and its M6 supply straps. Runs 01 to
03 used the plan's first estimate of the partition, 125.01 x 58.05 um.
Runs 04 and 05 took the outline and pins of the partition's own placement
as it stood, 148.93 x 70.20 um and then 152.66 x 71.82 um. The stand-in's
Liberty carries fixed arcs (110 ps clock to output, 40 ps setup), so every
figure that passes through a partition is an estimate.

Synthesis gave 14,146 cells for the top, 6,039 of them registers, with the
partitions and the 24 SRAMs as macros.

Cause
-----

Run 01 kept the plan's outline rule: the notch takes 30% of the box, and
the lower arm gets what remains (220.6 um for a 412 x 577 um box). It had
each histogram SRAM 6 um from its partition. The global route overflowed
by 1,119 tracks, on 1,108 gcell edges, in two places: the 6 um channels
between the partitions of ports 5 and 6 and their histogram SRAMs, where
the partition's east pins must escape round the SRAM, and the corner where
the strip meets the lower arm.

Run 02 widened that channel to 12 um and put each SRAM level with the
partition's own histogram pins. The channels cleared, and 1,048 tracks of
overflow remained, almost all horizontal (937), at the notch's inner corner
and on the south edge below the first two tile columns::

   [INFO GRT-9010] 1004 gcell edges exceed the adjusted capacity by 1048 tracks; all have free tracks.

With 220.6 um of lower arm the north row of tiles ends 17.8 um below the
notch. Ports 0 to 3 run east above that row to their tiles in the third and
fourth columns, about 2,200 signals, and over the SRAMs they have M6 alone.
The band above the tiles was too thin for them to turn in.

Fix
---

The outline script (``flow/seg_top/outline.tcl``) now gives the lower arm
at least the south band of fabric registers, two rows of tiles with their
12 um channel, and 36 um above them for the turn (240 um in all). Where the
30% notch leaves less, the notch shrinks. Commit ``cc19ea8`` holds this
rule. For the 125 x 58 um partition that grows the L by 3,800 um2 and
leaves the notch 28.4% of the box (run 03). The overflow fell to 6 tracks,
next to an SRAM's pin edge and at the notch corner, each with free tracks
beneath the router's 0.25 derate.

At the partition's present size the column sets the box at 486.4 x 680.9 um,
and the 30% notch already leaves a lower arm of 278.4 um, so the rule does
not bind (run 05). The strip is 80 um wide as planned. Run 05 overflowed
by 11 tracks, the fullest 4 x 4 gcell block standing at 95% of its
capacity next to the notch corner::

   Total         20435292       3743749           18.32%             2 /  2 / 11
   [INFO GRT-9011] Tightest area (217.7, 196.1) (220.0, 198.4) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         run 01      run 02      run 03      run 04      run 05
=============================  ==========  ==========  ==========  ==========  ==========
partition (um)                 125 x 58    125 x 58    125 x 58    149 x 70    153 x 72
box (um)                       412 x 577   412 x 577   412 x 577   474 x 664   486 x 681
notch share of the box         30.0%       30.0%       28.4%       30.0%       30.0%
lower arm (um)                 220.6       220.6       239.8       268.1       278.4
histogram SRAM channel         6 um        12 um       12 um       12 um       12 um
global-route overflow          1,119       1,048       6           6           11
worst setup, core_clk          -129.6 ps   -282.2 ps   -328.2 ps   -162.4 ps   -99.4 ps
worst hold                     -20.7 ps    -20.2 ps    +4.0 ps     -4.4 ps     -7.5 ps
top's own cell area            4,660 um2   4,686 um2   4,492 um2   4,937 um2   4,963 um2
=============================  ==========  ==========  ==========  ==========  ==========

Pictures
--------

``place_02_congestion.png`` and its ``_corner`` crop show run 02, and
``place_05_congestion.png`` with its crop show run 05. Each colours the used
share of the routing capacity, M2 to M7 together, per block of 4 x 4 gcells
(2.28 um): blue under 50%, green to 70%, yellow to 85%, orange to 100%, red
above. Partitions and SRAMs are grey, since the router counts their own
layers as used. ``place_05.png`` is the layout of run 05. The maps are drawn
by ``flow/seg_top/congestion_map.py`` from the capacity and usage that the
global route leaves, because the picture tool shows no congestion that it
has not routed itself::

   python3 flow/seg_top/congestion_map.py --usage build/seg_top/reports/asap7/seg_top/base/3_congestion.txt \
     --def build/seg_top/3_place.def --lef PARTITION.lef --lef SRAM.lef ... --out runs/seg_top/place_05_congestion.png

Timing
------

Every run misses setup on the core clock by 100 to 330 ps after placement,
before any timing repair, on one of two structural paths. The first is the
bank interface's read select, registered once and fanned out to 128 read
multiplexers that the placer spreads across the tile. The second is the
fabric output of port 0, whose register sits between the partition at the
top of the column and its pins at the south-east corner, about 850 um of
wire in run 05 with one register stage for it. The plan allows one cycle of
wire up to about 500 um, so ports 0 to 2 need a second fabric register
stage, and their buffer traffic is near the same limit. This is a matter
for the RTL and is open. The TX outputs of every port miss the forwarded
clock's window by 85 ps (the whole of the -89 ns sum) because the clocks are
ideal here, as in the partition's first placement.

Clock tree trial
----------------

One trial took run 05's placement through the clock tree stage (``make
cts-seg_top``) to try the hooks of commit ``720dcce``, which take the 24
SRAM clock pins off the core clock before the tree is built and hang each
on the ungated leaf of its nearest register afterwards. All 24 found a leaf
within 35 um. The tree is not yet tuned: the core clock reached its sinks
between 359.6 and 686.7 ps at SS, 327 ps of skew against the 40 ps that the
plan gives the top, and after repair setup stood at -57.4 ps and hold at
+12.8 ps, through the stand-in's arcs. Balancing the tree against the
partition's own latency is the next step.

Not run
-------

Detailed routing and sign-off beyond the early checks were not run. Early sign-off (``signoff run
signoff/seg_top.toml --early``) passed lock, sdc, constrained, exceptions
and the tap rule on run 05's placement with a stand-in Liberty whose views
differ by corner. The floorplan check (``scripts/check_top_floorplan.py``)
passed on run 05. All of it is to be repeated on the partition's own
abstract.
