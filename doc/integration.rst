================================
Colemanite-SEG integration notes
================================

Colemanite-SEG is the eight-port ODU4 segmenter of a 5G transport OTN
switch, delivered as one L-shaped hard block in ASAP7. Eight hardened port
partitions (``u_port0`` to ``u_port7``, all of ``seg_port``) stand in a
column against the west edge, each with its histogram SRAM beside it, and
the 16 buffer SRAMs stand in two rows of bank tiles in the lower arm. The
block needs from the chip a 1.0 GHz core clock, an RX and a TX line clock
per port, the time of day from the synchronisation unit, a fabric that
keeps the link rules below, and an AHB-Lite bus. The specification and the
interface document give the data path and the registers. Each figure
below names the run that measured it, and the skew report holds the clock
and line-interface figures of the run that it names.


Outline
=======

The outline is an L in a bounding box of 486.432 x 680.940 um, with a
notch of 246.834 x 402.570 um cut from its north-east corner for the
chip's synchronisation unit (run ``seg_top-eco-08``). Its vertices, in um
from the south-west corner:

=========  ===========  ==========
Vertex     x            y
=========  ===========  ==========
1          0.000        0.000
2          0.000        680.940
3          239.598      680.940
4          239.598      278.370
5          486.432      278.370
6          486.432      0.000
=========  ===========  ==========

The notch has two edges, its west face at x = 239.598 um (402.570 um
long) and its south face at y = 278.370 um (246.834 um long). The block
routes up to M7 and leaves M8 and above to the chip. Place the
synchronisation unit in the notch next to the west face, where its pins
are.


Pins
====

Every signal pin is a rectangle reaching 0.084 um into the die from its
edge, as wide as a wire of its layer. The pins on the notch's west face
stand 0.1 um back from it, because the router takes the cut-away corner as
an obstruction. The positions below are those of the routed layout of run
``seg_top-eco-08``, and the LEF of the hand-off is the reference.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 30 26

   * - Interface
     - Edge
     - Layer
     - Span (um)
     - Pins
   * - RX and TX line
     - west
     - M4
     - y = 18.396 to 662.508
     - 2,136 (267 a port)
   * - fabric channels and link
     - south
     - M5
     - x = 185.868 to 415.500
     - 2,144 (268 a port)
   * - synchronisation unit, ``core_clk``, ``core_rst_n``
     - notch, west face
     - M4
     - y = 467.724 to 491.580
     - 173
   * - scan
     - north
     - M5
     - x = 50.364 to 109.164
     - 50
   * - AHB-Lite
     - north
     - M5
     - x = 171.852 to 235.308
     - 114

The notch's south face and the east edge carry no signal pins.

West edge
---------

The line pins follow the framer's order, port 0 at the north and port 7 at
the south. Each port's pins face its partition's own line pins at the same
height and on the same layer, so the data and the forwarded clock of one
port take wires of equal length inside the block. From north to south,
each port's group holds:

#. ``rxN_valid``, ``rxN_parity[1]``, ``rxN_data[127:64]``
#. ``rxN_clk``
#. ``rxN_data[63:0]``, ``rxN_parity[0]``, ``rxN_rst_n``
#. ``txN_valid``, ``txN_parity[1]``, ``txN_data[127:64]``
#. ``txN_clk_fwd``, ``txN_clk``
#. ``txN_data[63:0]``, ``txN_parity[0]``, ``txN_rst_n``

Data bits run from the highest index at the north to the lowest at the
south, and neighbouring pins are 0.24 or 0.288 um apart, as the M4 tracks
fall (0.26 um on average). A group spans 69.552 um and the groups repeat
every 82.080 um, the pitch of the partitions:

====  ===========  ============  ===================  ================  ===========
Port  North end    ``rxN_clk``   ``txN_clk_fwd``      ``txN_clk``       South end
====  ===========  ============  ===================  ================  ===========
0     662.508      645.276       610.476              610.236           592.956
1     580.428      563.196       528.396              528.156           510.876
2     498.348      481.116       446.316              446.076           428.796
3     416.268      399.036       364.236              363.996           346.716
4     334.188      316.956       282.156              281.916           264.636
5     252.108      234.876       200.076              199.836           182.556
6     170.028      152.796       117.996              117.756           100.476
7     87.948       70.716        35.916               35.676            18.396
====  ===========  ============  ===================  ================  ===========

The figures are the y coordinates of the pin centres in um.

Other edges
-----------

On the south edge the ports run from port 7 at the west to port 0 at the
east, two ports below each column of bank tiles, each in a group of
28.6 um. From west to east a group holds ``fabN_ingress_data[131:0]``,
``fabN_ingress_credit``, ``fabN_port_ready``, ``fabN_fabric_ready``,
``fabN_egress_credit`` and ``fabN_egress_data[131:0]``, buses from the
highest bit down.

On the notch's west face, from north to south, lie ``sync_tod``,
``core_rst_n``, ``core_clk``, ``sync_incr_load``, ``sync_incr_value``,
``sync_tod_epoch``, ``sync_tod_load`` and ``sync_tod_value``, each bus
from bit 0 at the north. They stand about mid-height of the face, level
with the time-of-day counter.

On the north edge ``scan_en``, ``scan_mode``, ``scan_in[23:0]`` and
``scan_out[23:0]`` lie above the partitions' column, west to east. The
AHB-Lite pins lie further east, next to the notch, in the order
``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata`` (each from bit 31 down),
``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hready``,
``ahb_hreadyout`` and ``ahb_hresp``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 12 28 38

   * - Clock
     - Period (ns)
     - Source
     - Drives
   * - ``core_clk``
     - 1.000
     - chip PLL
     - the core of the top and the partitions, and the fabric,
       synchronisation unit and AHB-Lite interfaces
   * - ``rxN_clk``
     - 1.2214
     - framer, beside its RX bus
     - RX capture of port N
   * - ``txN_clk``
     - 1.2214
     - framer
     - TX output of port N
   * - ``txN_clk_fwd`` (output)
     - 1.2214
     - ``txN_clk``, inverted in the partition after its TX tree and three
       delay buffers
     - the framer's capture of the TX bus

The line clocks are asynchronous to ``core_clk`` and to each other. Only a
forwarded clock and its ``txN_clk`` are related. The block has no divided
clock.

Insertion and skew
------------------

The skew report gives, for the run it names, the core clock's insertion
and skew across the whole hierarchy at SS and FF, the arrival at each
group of registers, and the insertion of every line clock, each with the
specification's limit. In run ``seg_top-signoff-12`` the core clock's
latest register lies 519.3 ps (SS) and 363.7 ps (FF) after the
``core_clk`` pin, against the limit of 595 ps, and every clock figure
passes at both corners.

The core interfaces are timed against the mean arrival of ``core_clk`` at
the top's interface registers. Sign-off measured that mean at 483.3 ps
(SS), 384.8 ps (TT) and 327.5 ps (FF) after the ``core_clk`` pin, with
every interface register within 36.6 ps of it at any corner (run
``seg_top-signoff-12``). Balance the chip's clock tree so that the fabric,
the synchronisation unit and the AHB-Lite master see their clock edge that
much later than the block's ``core_clk`` pin, which is to say treat the pin
as one clock sink with that insertion delay at each corner. Any
difference comes out of the interface budgets below.

Forwarded clocks
----------------

RX data are timed against ``rxN_clk`` at its own pin, so the RX clocks need
no balancing against the core or against each other. The block captures
each port in flops at the west edge. Every bit of the RX bus passes a
fixed line of seven buffers in the top and then a delay in the partition
matched to its own RX clock tree. Route each port's RX bus and its clock
with matched delays from the framer, because the chip's skew between them
comes out of the data-valid window of *Interface budgets*.

The TX output flops are clocked by the rising edge of ``txN_clk``, and the
inverted clock leaves on ``txN_clk_fwd``. The data therefore change near
the falling edge of ``txN_clk_fwd``, and the framer takes each word on the
next rising edge, half a line period later. At the block's pins every data
edge lies within 100 ps of that falling edge, and the skew report gives
each port's earliest and latest edge at both corners. ``txN_clk_fwd``
falls about 228 ps (SS) and 125 ps (FF) after ``txN_clk`` rises at the
pins (run ``seg_top-eco-06``, hierarchy report), so the framer must not
rely on a fixed phase between the clock it sends and the one it gets
back. Route the TX bus and ``txN_clk_fwd`` with matched delays to the
framer. The specification's *Timing exceptions* section gives the reason
for the TX multicycle.

TX clock rate
-------------

A port's egress stream is the ODU4 of its source port, somewhere in the
switch, and arrives at the source's RX rate. Every TX clock must follow one
of these rules:

* It follows the rate of the port's egress stream and is steered by the
  port's ``FILL_LEVEL`` register, so that it runs faster than the stream
  while the fill is above its mean.
* It runs faster than any source can run, which for ODU4 sources within 20
  ppm means at least 20 ppm above the nominal 818.7 MHz.

A faster TX clock shows as gaps in ``txN_valid`` and loses nothing. The
block's own admission limit resets to the nominal rate plus 200 ppm, above
every source, so the gaps come from the stream and not from the block.

A TX clock locked to the stream's rate without steering is not enough.
After any stall (a stopped TX clock, a TX reset) the late limit discards
the cells that are too late, but the backlog behind them never drains. Up
to ``LATE_LIMIT`` of lateness then stays for good, and every later cell
counts in ``CELLS_LATE``. Only a TX clock faster than the source brings the
port back to its target delay.

A TX clock slower than its stream fills the buffer. With the 500 ns of
fabric variation that the target delay absorbs, about 2.0 cell times of
headroom remain. A mismatch of 40 ppm (source 20 ppm fast, TX 20 ppm slow)
brings 2,047 extra cells a second and uses that headroom in about 1.0 ms.
From then on cells are released late, and those later than ``LATE_LIMIT``
are discarded and counted in ``CELLS_DISCARDED``. Counting continues, but
the stream is damaged, so a slow TX clock is an integration fault.

A TX clock that stops holds the cell being sent, and the cells behind it
wait. It must not be stopped while ``core_rst_n`` is low (see *Resets*).
When it runs again the late ones are discarded, and the lateness that
remains (up to ``LATE_LIMIT``) drains only as fast as the TX clock outruns
the source, and never faster than the admission limit allows. At the reset
``TX_RATE`` that is 200 ppm, or about 0.5 ms for 100 ns of lateness, and
every cell released late meanwhile counts in ``CELLS_LATE``. The cells
evaluated before the clock runs again are not discarded. They leave with up
to the whole stop added to their residence, counted in ``CELLS_LATE`` only
if they were late at their evaluation, and a TX reset does the same.

The correction of PTP messages stays within its stated error only while the
TX FIFO fill is steady, which needs a TX clock at least at the source rate.
With a slower clock the FIFO's wait can change by up to 19.5 ns between
messages.


Interface budgets
=================

The constraints of the functional mode split each cycle between the chip
and the block as below. A core interface counts from the mean core clock
arrival of *Insertion and skew*. Its external delay is the chip's share,
for the block's inputs and outputs alike, and the block keeps the rest of
the cycle less the 30 ps of setup uncertainty. A minimum external delay
of 0 means that the chip's outputs into the block must not change before
the mean arrival, and that the block's outputs can change right after it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 26 24

   * - Interface
     - Reference edge
     - Chip's share
     - Block's share
   * - RX line
     - rising ``rxN_clk`` at its pin
     - data valid 0.26 ns either side of the edge (input delay 0.9614
       ns maximum, 0.26 ns minimum), and in the shift mode no change
       before the edge
     - capture within that window
   * - TX line
     - falling ``txN_clk_fwd`` at its pin
     - the wires to the framer, which takes each word at the next rising
       edge
     - every data edge within 0.1 ns of the reference (output delay
       -0.1 ns maximum, 0.1 ns minimum)
   * - fabric
     - mean ``core_clk`` arrival
     - 0.40 ns, minimum 0
     - 0.57 ns
   * - synchronisation unit
     - mean ``core_clk`` arrival
     - 0.35 ns, minimum 0
     - 0.62 ns
   * - AHB-Lite
     - mean ``core_clk`` arrival
     - 0.45 ns, minimum 0
     - 0.52 ns
   * - resets
     - none
     - asserted asynchronously
     - 1.0 ns from the pin to its synchroniser, hold not timed

The block meets every budget with positive slack at SS, TT and FF in run
``seg_top-signoff-12``: setup +26.8 ps and hold +5.1 ps at the worst mode
and corner. The flat timing of the same layout across the hierarchy, which
also reaches the RX capture flops inside the partitions, gives setup
+26.6 ps at SS and hold +20.1 ps (SS) and +4.9 ps (FF).

The drivers and loads of the constraints are a ``BUFx4_ASAP7_75t_R`` on
every input and 5 fF on every output. A stronger load or a weaker driver
on the chip's side must be counted in its share.


Time of day
===========

The synchronisation unit owns the time. It loads ``sync_tod_value`` with
``sync_tod_epoch`` and ``sync_incr_value`` into every block, and reads the
block's time on ``sync_tod``. A load presented in cycle c appears on
``sync_tod`` in cycle c+2 and in every port's stamps in cycle c+7. Every
port of every block stamps five cycles behind ``sync_tod``, so that delay
cancels in each residence. The increment resets to 2^32, 1 ns a cycle.

Follow these rules for loads:

* Load every block of the switch in the same core cycle with the same value
  and the same epoch bit, so that all blocks step together. A cell stamped
  in one block and corrected in another then sees the same step.
* Toggle the epoch bit with every load that steps the switch's time.
* Space loads by more than the largest residence in the switch. At most one
  load may fall between a cell's ingress stamp and its egress stamp.
* After the core reset of one block, load that block alone with the running
  time and the current epoch (not toggled). Its ``fabN_port_ready`` pins
  stay low until that load, and the load records a step of zero.

The largest residence is the largest ``TARGET_DELAY`` plus ``LATE_LIMIT``
programmed in any block, plus 100 ns. The 100 ns covers a released cell's
passage through E0 (19.5 ns), the egress pipeline and crossing FIFOs (about
20 ns) and the distance between the header and the correction-field word at
ingress (up to 16 words, about 20 ns), with margin. With the reset values
(1,000 ns and 100 ns) loads must be more than 1.2 us apart. A stopped TX
clock or a TX reset adds up to its whole length to the residence of the
cells evaluated before it ends (see *TX clock rate*), so the largest
residence must then include the longest such stop or reset.

The correction covers the time from the cell builder to stage E0. The
fixed latencies from the RX pins to the builder and from E0 to the TX pins
are not in it, and the synchronisation unit must count them as a constant
asymmetry of the switch. The RTL fixes both.

Increment loads may come at any time. One unit of the increment is 2^-32 ns
per cycle, about 0.23 ppb of the rate. A time load and an increment load in
the same cycle both apply.


Fabric link
===========

Each port has two 132-bit credit-based channels and two link signals, all on
``core_clk``. The fabric's side must behave as follows.

* The link is up while ``fabN_port_ready`` and ``fabN_fabric_ready`` are
  both high. Raise ``fabN_fabric_ready`` whenever the fabric can carry the
  port's traffic.
* When the link comes up, the port grants 30 egress credits on 30
  consecutive cycles, and one more each time a buffer slot is freed. Send an
  egress cell only with a credit, as 17 words with first on the header and
  last on word 16. A cell sent without a credit is lost and counted as
  malformed.
* Grant ingress credits by one-cycle pulses on ``fabN_ingress_credit`` only
  while the link is up. The port counts at most 63. Each ingress cell uses
  one.
* While the link is down, treat every credit in either direction as void,
  send nothing, and drop a cell that is open on either channel. Credits are
  granted anew when the link comes up.
* ``fabN_port_ready`` can fall while ``fabN_fabric_ready`` is high, during a
  core reset of the block or until its first time load. Treat it as the
  link going down.
* When ``fabN_fabric_ready`` falls, the port holds ``fabN_port_ready`` low
  until its buffer holds no cell. While the TX clock runs, that takes at
  most ``TARGET_DELAY`` plus ``LATE_LIMIT`` plus one cell time, about 1.12
  us with the reset values.

The block registers the channels and link signals twice in the top, alike
for every port. When ``fabN_fabric_ready`` falls, the port still sees the
link up for 3 more cycles, and what it sent in those cycles reaches the
pins up to 5 cycles after the fall. The fabric must therefore hold
``fabN_fabric_ready`` low for at least 6 core cycles each time, so that no
old credit or word lands on the new link.

Set ``TARGET_DELAY`` from the fabric's delay, measured from a cell's
ingress stamp to its commit in the egress buffer. It must lie between the
largest delay plus 7 ns and the smallest delay plus 547 ns. The reset value
of 1,000 ns suits a fabric whose smallest delay lies between 453 and 493 ns
with the full 500 ns of variation.


Resets
======

Every reset is active low, asserted asynchronously and released through a
two-flop synchroniser in its own domain. A domain leaves reset on the second
rising edge of its clock after the pin rises, or on the third when the first
flop goes metastable. Registers reset synchronously, so a domain's clock and
``core_clk`` must both run while its reset is low, for at least four cycles
of the slower of the two. While ``core_rst_n`` is low, every line clock must
run as well, for at least four cycles of the slowest of ``core_clk`` and the
line clocks, because the line side of each crossing FIFO takes the core
reset only on edges of its own clock. The crossing FIFOs' pointer
synchronisers have no reset and need about three cycles of each clock to
carry the reset pointers across, and the fourth is margin.

At power-up:

1. Start ``core_clk`` and every line clock, and hold ``core_rst_n``, every
   ``rxN_rst_n`` and every ``txN_rst_n`` low.
2. Release ``core_rst_n`` once every clock has run for four cycles of the
   slowest. The AHB-Lite slave takes accesses once the release has passed
   its synchroniser, and the histograms clear themselves in 256 cycles from
   the second cycle after it.
3. Program the port registers, if their reset values do not suit.
4. Load the time with its epoch from the synchronisation unit. Each port's
   ``fabN_port_ready`` rises once the load has reached it.
5. Raise ``fabN_fabric_ready``. The link comes up and the credits flow.
6. Release the RX and TX resets, in any order and at any time.

Each domain can be reset alone during traffic. A port's RX or TX reset
affects only its own direction. A core reset takes down every port's link
and empties every buffer, and the block then needs a time load before it
carries traffic again. The fabric resets its side of a port by holding
``fabN_fabric_ready`` low for the time that *Fabric link* gives. What each
reset does to cells, credits and counters is given in the specification's
*Resets* section.

The first cycle after a reset is the core or line cycle after the edge on
which the domain leaves reset. In it the block does the following, and the
interface document's *Reset timing at the pins* section gives the exact
cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - First cycle after it
   * - ``core_rst_n``
     - An AHB-Lite transfer is taken. A time load is taken and makes the
       time valid. ``fabN_port_ready`` stays low until that load has
       reached the partition, and fabric words and credits are ignored
       until the link is up.
   * - ``rxN_rst_n``
     - A word with ``rxN_valid`` high is the first one taken. The word
       sampled on the edge that ends the reset is ignored.
   * - ``txN_rst_n``
     - The TX FIFO's core side leaves reset on the second core edge after
       the pin rises, and the egress pipeline admits words again from the
       third core cycle after that. ``txN_valid`` rises once the first
       word has crossed the FIFO.
   * - ``fabN_fabric_ready`` rising
     - With ``fabN_port_ready`` high the link comes up, and the 30 egress
       credits follow on consecutive cycles.

In the shift mode (``scan_mode`` 1) every synchronised reset is held
inactive, so the reset pins have no effect.


Power
=====

The block's grid ends on M7, its top layer. VDD and VSS straps of 0.544 um
run north to south on M7 over the whole block, alternating 1.35 um apart,
so each supply has a strap every 2.7 um. The chip's grid must reach them
from M8.

The static drop is judged with ideal supplies at feed points on the M7
straps, one every 43.2 um across the straps and along them, which
``flow/seg_top/feed_points.py`` writes into ``signoff/seg_top_feeds.toml``
from the routed grid. Feed the straps at least that densely, both rails
alike: the 132 VDD points lie on that pitch, and each of the 132 VSS
points on the VSS strap beside a VDD point, 1.35 um away. The drop of the
chip's own grid up to the feed points comes on top of the figures below.

The 3% allowed per rail at SS is shared between the levels, because their
drops add: 1.0% inside a partition and 2.0% in the top.

=================  ===============  ===============  =======  =========================
Level              VDD              VSS              Limit    Run
=================  ===============  ===============  =======  =========================
partition          0.41%            0.25%            1.0%     ``seg_port-signoff-12``
top                1.49% (9.4 mV)   1.79% (11.3 mV)  2.0%     ``seg_top-signoff-12``
=================  ===============  ===============  =======  =========================

Both rails of the top stay within its share. The worst VDD point is the
SRAM ``u_bank4_1.u_ram`` (286.33, 65.66 um) in the lower arm, and the worst
VSS point the buffer ``rebuffer58827`` (297.05, 143.10 um) beside it. The two levels together stay within the 3% on both
rails.

The block draws 266.5 mW at SS on the sustained workload of the testbench
(run ``seg_top-signoff-12``). Of this, 108 mW are the SRAMs at the figures
that the requirements give (6 mW for each ``fakeram_256x128`` and 1.5 mW
for each ``fakeram7_256x32``), so the total is an estimate.


Scan
====

The block has 24 scan chains, three for each port. Chain 3N + i enters
on ``scan_in[3N + i]``, runs through chain i of ``u_portN`` (0 core, 1 RX,
2 TX) and leaves on ``scan_out[3N + i]``. The top's own core flops follow
the partition on the chains 3N. A chain never mixes clock domains and
never ends on the first stage of a synchroniser. The scan shift simulation
of run ``seg_top-signoff-12`` (``make check-scan-shift-top``) traced these
lengths and shifted 64 bits through every chain:

====  =============  ===============  ===============
Port  Core chain 3N  Top flops in it  Output inverted
====  =============  ===============  ===============
0     8,898          940              no
1     8,977          1,019            yes
2     9,424          1,466            no
3     8,914          956              no
4     8,919          961              yes
5     8,917          959              yes
6     8,978          1,020            no
7     8,852          894              no
====  =============  ===============  ===============

Every RX chain (3N + 1) holds 1,856 flops and keeps the polarity of its
bits, and every TX chain (3N + 2) holds 151 flops and returns its bits
inverted. A full load therefore takes 9,424 shift cycles, those of the
longest chain.

In the shift mode every clock pin is driven at 10 ns (100 MHz), and
``scan_en`` and ``scan_mode`` are both 1. The shift constraints give every
input and output 2 ns of the 10-ns period outside the block, with a
minimum of 0, against the mean arrival of its own clock (``core_clk`` for
the chains 3N and the core interfaces, ``rxN_clk`` for the RX chains and
``txN_clk`` for the TX chains and the TX buses). No register of the top's
own is on a line clock, so for these clocks that arrival is their edge at
the pin. Setup uncertainty is 30 ps and hold uncertainty 10 ps, and the
resets keep the 1.0-ns bound of the functional mode. Each chain and its
scan pins are timed against their own clock alone.

The RX buses follow the same rule. In the shift mode the chip need only
keep each ``rxN_data``, ``rxN_valid`` and ``rxN_parity`` from changing
before the rising edge of ``rxN_clk`` at the block's pins, and present it
at most 2 ns after that edge. No forwarded-clock window is asked of the
chip in this mode, so a tester or the chip's own test logic can drive the
RX pins. The block's RX capture flops take their scan input in this mode
and do not capture the RX data, but their hold checks stay in force, and
the top pads its RX input paths for them.

In the functional mode ``scan_en`` and ``scan_mode`` must be 0. The
functional constraints, read as *Hand-off views* describes, hold them there
and time no path from ``scan_in`` or to ``scan_out``.


Hand-off views
==============

``make views-seg_port`` and ``make views-seg_top`` each build one level's
views from its final database, under ``build/seg_port/abstract/`` and
``build/seg_top/abstract/``: the LEF abstract, Liberty at SS, TT and FF,
the routed netlist, SPEF, DEF, GDS and the constraints of both modes.
``make handoff`` collects both levels under ``build/handoff/``: the GDS
(the top's holding its eight ``seg_port`` instances), LEF, Liberty at the
three corners, netlist, SPEF of each corner and the SDC of both modes, and
it lists each file it wrote. ``make check-hierarchy`` writes the skew
report as ``doc/skew_report.rst``. The views of releases 1.0 to 1.2 are
built from their own commits (the README lists them).

Release 1.3 changes no pin, pin order, outline or constraint against
release 1.2. The AHB-Lite ERROR response (the interface document, *ERROR
response*) is in the RTL, so ``ahb_hsize`` and ``ahb_haddr[1:0]`` are
decoded and ``ahb_hresp`` is driven by a register, with the AHB-Lite budget
of the table above. Both levels also hold spare cells (the specification,
*Spare cells*). They are tied, unloaded and clocked by nothing, so they add
no pin, arc or timing path to the views. They appear in the netlists as
``spare_<cluster>_<cell>`` instances, and a metal-only ECO of a later
release rewires them on M1 to M4.

Read the functional constraints with the environment variable
``SIGNOFF_MODE`` set, as sign-off does. Without it they give the layout
flow's own reading, which keeps extra hold checks on the scan ports and the
RX inputs for the flow's repair. Both modes' files source
``/opt/signoff/sdc.tcl`` of the sign-off installation, whose
``at_mean_arrival`` gives the mean clock arrival that the budgets count
from, so that file must be present wherever you read them.

The top's LEF keeps the bounding box as its size, because the kit's
technology LEF has no overlap layer for an L outline. Its obstructions
cover the L's body on every layer up to M7 and leave the notch open, and
each pin on the notch's west face, set back 0.1 um from it, has a free M4
strip out to the face. M8 and M9 are free over the whole block. The top's
Liberty is written from the routed top with the partitions' Liberty of the
same corner, each corner in a session of its own. ``make
check-views-seg_top`` reads the LEF and the Liberty of every corner back
against the routed netlist's ports and the die outline. The SRAMs have a
typical Liberty only, so the top's SS and FF views are estimates through
them.


Estimates and open items
========================

Both levels pass sign-off (runs ``seg_port-signoff-12`` and
``seg_top-signoff-12``). Flat timing over the hierarchy reads setup
+26.6 ps at SS and hold +20.1 ps at SS and +4.9 ps at FF.

These figures are estimates:

* Every timing figure through an SRAM, including the top's Liberty views,
  because the SRAMs have a typical Liberty only, read at every corner with
  a 10% derate.
* The power and the static drop, because they rest on the requirements'
  SRAM power.

These are not checked by the block:

* Crosstalk. Sign-off does not time it, and the top's router settings leave
  out the noise repair over the partitions.
* The chip's side of every budget above, the clock balance of
  *Insertion and skew*, and the matched routing of the line buses.
* The rate of the TX clocks, the spacing of time loads and the fabric's
  minimum low time on ``fabN_fabric_ready``, which the chip's own
  verification must cover.
* The flat timing across the hierarchy covers the functional mode at SS
  and FF. The shift mode and the TT corner are timed by sign-off for each
  level alone.
* The capture cycles of a scan test. Only the shift has constraints.
