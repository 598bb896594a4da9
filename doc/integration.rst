================================
Colemanite-SEG integration notes
================================

Colemanite-SEG is an L-shaped hard block of 486.432 x 680.940 um, with a
notch of 246.834 x 402.570 um cut from its north-east corner, and eight
port partitions in a column against its west edge. Its north-east corner is
left free for the chip's synchronisation unit. The block needs from the
chip a core clock, a line clock pair per port, the time of day, a fabric
that keeps the link rules below, and an AHB-Lite bus. The rules of the data
path and the registers are in the specification and the interface
document.


Clocks
======

``core_clk`` comes from the chip PLL at 1.0 GHz and also clocks the fabric
channels, the synchronisation unit's interface and the AHB-Lite bus. Each
port takes its forwarded RX clock from the framer with the RX bus, and the
framer's TX clock on ``txN_clk``. The block forwards the inverted TX clock
on ``txN_clk_fwd`` beside the TX bus. All of these are asynchronous to each
other.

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
fabric variation that the target delay absorbs, about 2.4 cell times of
headroom remain. A mismatch of 40 ppm (source 20 ppm fast, TX 20 ppm slow)
brings 2,047 extra cells a second and uses that headroom in about 1.2 ms.
From then on cells are released late, and those later than ``LATE_LIMIT``
are discarded and counted in ``CELLS_DISCARDED``. Counting continues, but
the stream is damaged, so a slow TX clock is an integration fault.

A TX clock that stops holds the cell being sent, and the cells behind it
wait. When it runs again the late ones are discarded, and the lateness
that remains (up to ``LATE_LIMIT``) drains only as fast as the TX clock
outruns the source, and never faster than the admission limit allows. At
the reset ``TX_RATE`` that is 200 ppm, or about 0.5 ms for 100 ns of
lateness, and every cell released late meanwhile counts in ``CELLS_LATE``.

The correction of PTP messages stays within its stated error only while the
TX FIFO fill is steady, which needs a TX clock at least at the source rate.
With a slower clock the FIFO's wait can change by up to 19.5 ns between
messages.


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
(1,000 ns and 100 ns) loads must be more than 1.2 us apart. The rule holds
while every TX clock runs, because a stopped TX clock can hold a released
cell for longer.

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
largest delay and the smallest delay plus 547 ns. The reset value of 1,000
ns suits a fabric whose smallest delay lies between 453 and 500 ns with the
full 500 ns of variation.


Reset sequencing
================

Every reset is active low, asserted asynchronously and released through a
synchroniser in its own domain. Registers reset synchronously, so a domain's
clock and ``core_clk`` must both run while its reset is low, for at least
four cycles of the slower of the two. The crossing FIFOs' pointer
synchronisers have no reset and need about three cycles of each clock to
carry the reset pointers across, and the fourth is margin.

At power-up:

1. Start ``core_clk`` and every line clock, and hold ``core_rst_n``, every
   ``rxN_rst_n`` and every ``txN_rst_n`` low.
2. Release ``core_rst_n``. The AHB-Lite slave takes accesses once the
   release has passed its synchroniser (two core cycles, three on silicon),
   and the histograms clear themselves in the next 256 cycles.
3. Program the port registers, if their reset values do not suit.
4. Load the time with its epoch from the synchronisation unit. Each port's
   ``fabN_port_ready`` rises once the load has reached it.
5. Raise ``fabN_fabric_ready``. The link comes up and the credits flow.
6. Release the RX and TX resets, in any order and at any time.

Each domain can be reset alone during traffic. A port's RX or TX reset
affects only its own direction. A core reset takes down every port's link
and empties every buffer, and the block then needs a time load before it
carries traffic again. What each reset does to cells, credits and counters
is given in the specification's *Resets* section.

In the shift mode (``scan_mode`` 1), every synchronised reset is held
inactive, so the reset pins have no effect.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Interfaces and order
     - Layers
   * - west
     - RX and TX line buses, 267 pins a port. Port 0 is at the north and
       port 7 at the south, each port's RX group above its TX group, and
       each clock in the middle of its own bus.
     - M4 and M6
   * - south
     - fabric channels and link signals, 268 pins a port, each port below
       its own bank tile
     - M5 and M7
   * - notch faces
     - synchronisation unit on both faces, ``core_clk`` and ``core_rst_n``
       on the west face
     - M4 to M7
   * - north
     - AHB-Lite and scan
     - M5 and M7

The block routes to M7 and leaves M8 and above to the chip. The pin
positions of the delivered LEF are the reference, and the order along the
south edge follows the bank tiles of the floorplan. The pin timing is given
in the specification's *Timing budgets* section.

Power enters on the top's M7 straps. The block takes 2.0% of the supply as
static drop from its feed points and 1.0% inside each partition, so the
chip's grid above M7 must deliver the supply to the feed points. The
block's drop is judged with one feed point on an M7 strap every 43.2 um
across the straps and along them, VSS half that pitch away from VDD both
ways (``signoff/seg_top_feeds.toml``), so the chip must feed the straps at
least that densely. The SRAMs draw 108 mW at SS, and the cells' power
follows the workload run (268 mW for the whole block at SS in the last
sign-off run).


Hand-off views
==============

The Makefile builds every view from a clean checkout. ``make
views-seg_port`` writes the partition's views to ``build/seg_port/abstract/``,
``make eco-seg_top`` the top's GDS, DEF, netlist and SPEF to
``build/seg_top/results/asap7/seg_top/eco/``, and ``make check-hierarchy``
the skew report to ``build/checks/hierarchy/hier_report.txt``. The top's own
LEF abstract and Liberty models are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the top with its eight ``seg_port`` instances and 24 SRAMs
   * - LEF
     - the top's abstract, and the partition's abstract used inside it
   * - Liberty
     - timing models of the top and the partition at SS and FF
   * - Netlist
     - routed Verilog of the top and the partition
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of the top and the partition, for the ``func`` and
       ``shift`` modes
   * - Skew report
     - for each placed port, the RX data-minus-clock spread and the TX
       skew at both corners, from extracted parasitics

The SRAMs have typical timing only, so every timing figure that passes
through them carries a 10% derate and is an estimate. The README of the
repository gives the figures that the last sign-off run reached and says
which targets are still open.
