============================
Colemanite-SEG specification
============================

Colemanite-SEG is the eight-port time-stamping ODU4 segmenter of a 5G
transport OTN switch, built in ASAP7. Each port takes an ODU4 stream from
its framer on a 128-bit RX bus, cuts it into time-stamped 17-word cells for
the switch fabric and, on the way back, releases every cell at a fixed delay
after its ingress time. On egress it corrects PTP event messages for the
time they spent in the switch and drives the framer's 128-bit TX bus. A
switch carries six of these blocks (48 ports), and every port's ODU4 is
switched whole as one flow.

The core runs at 1.0 GHz from the chip PLL and also clocks the fabric
channels, the synchronisation unit's interface and the AHB-Lite slave. Each
port's RX side runs on its forwarded RX clock and its TX side on the
framer's TX clock, both 818.7 MHz and asynchronous to the core and to each
other.

Figures that rest on the plan's estimates and not yet on a run are marked
as estimates. The sizes have been redone from the synthesized netlists and
fixed at RTL freeze, and *Sizes and floorplan* says which figures come from
a run and which are still estimates.


Levels
======

The design has two levels. The port partition is hardened once and placed
eight times, with no parameter override, so all copies share one GDS, LEF
and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 44

   * - Module
     - Instances
     - Cells
     - Contents
   * - ``seg_port``
     - ``u_port0`` to ``u_port7``
     - 24,394 synthesized, each (plan 24,000)
     - RX capture, RX crossing FIFO, frame aligner, cell builder, fabric
       channels and credits, buffer writer, release scheduler, egress
       pipeline, TX crossing FIFO, TX output, histogram update, port
       registers
   * - ``seg_top``
     - top
     - 18,464 of its own, synthesized at release 1.3 (plan 17,000)
     - time-of-day counter, 16 buffer SRAMs and 8 histogram SRAMs behind
       wrappers, bank interfaces, fabric and register pipelines, AHB-Lite
       slave

The partition's figure is from its synthesis in run ``seg_port-cts-02``,
on the RTL that has not changed since. Earlier syntheses gave 24,217 to
27,404 cells, depending on the synthesis goal, with about 9,950 flops. The
top's figure is from its synthesis with two fabric register stages, with
the partitions as black boxes (8,215 registers, of which 2,144 belong to
the second stage, 268 for each port), as run ``seg_top-signoff-01``
recorded it. The requirements estimate 8 x 24,000 + 17,000 = 209,000
placed cells. The
routed hierarchy holds 306,658 logic cells besides the 24 SRAM macros (run
``seg_top-signoff-08``), much of the growth being hold buffers: 4,210 in
each partition and 11,127 in the top, 7,336 of these in the delay lines of
the RX inputs.

The partition's sizing parameter is ``CROSS_DEPTH``, the number of RX
crossing FIFO entries (default 6, accepted 4 to 8). It is set from the
first synthesis to bring the partition nearest 24,000 cells. Synthesized
at 4, 6 and 8 entries with nothing else changed, the partition has 23,468,
24,275 and 24,950 cells (runs ``seg_port-synth-d4``, ``-d6`` and ``-d8``),
so ``CROSS_DEPTH`` is 6, 275 cells (1.1%) above the requirements'
estimate. Placement adds scan flops, repair buffers and taps on top of the
synthesized count. The TX crossing FIFO is fixed at 8 entries (see
*Crossing FIFO depths*).

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 8 16 56

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - cell buffer, two banks per port behind ``buffer_ram``
       (``u_bank<N>_<B>``), 510 of 512 words used
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - residence histogram, one per port behind ``histogram_ram``
       (``u_hist<N>``)

The kit has typical Liberty only for these macros, so their timing carries a
10% derate and every figure that rests on it is an estimate. The kit's
behavioural model ORs a write into the old contents. The testbench uses the
project's own models, in which a write replaces the word.


Data path
=========

Ingress runs from the RX pins to the fabric:

1. RX capture (RX clock) registers ``rx_data``, ``rx_valid`` and
   ``rx_parity`` in flops at the west edge.
2. The RX crossing FIFO carries two words per entry into the core domain.
   The RX side never waits. An entry that meets a full FIFO is lost, and its
   one or two words are counted in ``RX_OVERFLOW``.
3. The frame aligner checks parity, finds the frame alignment signal at any
   of the 16 byte offsets, shifts the stream into alignment and numbers each
   word with its frame word index.
4. The cell builder cuts the aligned stream into 16-word payloads, stamps
   each with the local time of day and corrects the ingress part of a PTP
   correction field.
5. The fabric ingress channel carries one 132-bit word a cycle at most, one
   fabric credit per cell.

Egress runs from the fabric to the TX pins:

6. The buffer writer stores each cell from the fabric egress channel in one
   of 30 slots of the port's two buffer banks.
7. The release scheduler releases the oldest cell at its ingress time plus
   ``TARGET_DELAY``, or discards it when it is too late.
8. The egress pipeline stamps each word at stage E0, measures the cell's
   residence for the filter and the histogram, and completes the correction
   of PTP event messages.
9. The TX crossing FIFO carries word pairs into the TX domain.
10. TX output drives ``tx_data``, ``tx_valid`` and ``tx_parity`` from flops
    at the west edge and forwards the inverted TX clock on ``tx_clk_fwd``.


Line words and the ODU4 frame
=============================

A line word is 128 bits with byte 0 (the first on the line) in bits 127:120
and byte 15 in bits 7:0. ``parity[1]`` is the even parity (XOR) of bits
127:64 and ``parity[0]`` that of bits 63:0. A word with wrong parity is
counted in ``RX_PARITY_ERRORS`` and kept. TX words use the same coding.

An ODU4 frame is 4 rows of 3,824 bytes, 15,296 bytes or exactly 956 words.
The frame alignment signal is bytes 0 to 5 of frame word 0, F6 F6 F6 28 28
28. The frame word index runs from 0 to 955 and counts valid words only.

Frame alignment
---------------

The aligner works in the core domain on valid words from the RX FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Rule
   * - Hunt
     - The six FAS bytes are searched at every byte offset 0 to 15 of the
       32-byte window made of the previous and the current valid word. On a
       hit the offset is fixed, the frame word starting at that byte of the
       previous word gets index 0, and the aligner goes to Presync. If
       several offsets hit at once, the lowest wins.
   * - Presync
     - 956 valid words later the FAS is checked at the same offset. A hit
       declares In-frame. A miss returns to Hunt, and the search resumes
       with the next valid word.
   * - In-frame
     - The FAS is checked at every word with index 0. A hit clears the miss
       count. Five consecutive misses declare Out-of-frame, add one to
       ``FRAME_LOSSES`` and return to Hunt. Aligned words keep flowing to the
       cell builder during the misses.

Each aligned word goes to the cell builder with its index and with the
In-frame flag as it stands after that word's own check. The index-0 word on
which In-frame is declared is therefore delivered in frame, and the word
with a Presync miss or with the fifth miss is delivered out of frame.

An RX reset, as seen in the core domain, sends the aligner to Hunt at once.
It is not counted as a frame loss.


Cells and the fabric channel
============================

Cutting the stream
------------------

While the aligner is In-frame, the aligned stream is cut into payloads of 16
consecutive words. The first cut is at the index-0 word on which In-frame is
declared, so that word is payload word 0 of the first cell, and a cut
follows every 16 words. The count runs over every in-frame word, whether its
cell starts, is dropped or is aborted, so the cut phase is kept across a
link drop. Because 16 and 956 are even, every cell starts at an even frame
word index, which the TX pairing relies on.

Because 956 = 59 x 16 + 12, frame word 0 moves 12 places in the cell each
frame, so any given frame word returns to the same place in its cell every
four frames. With the cut at frame word 0 the correction-field word (index
9) lies at payload places 9, 5, 1 and 13 in four successive frames. In
general its places are four values that differ by 4, and when the place is
13 or more, the CRC word (index 12) lies in the following cell.

At payload word 0 the builder decides whether the cell starts. It starts
when the link is up (``fab_port_ready`` and ``fab_fabric_ready`` both high),
the time is valid, the ingress credit count is above zero and the builder's
queue has a free place. Otherwise all 16 words are dropped and
``CELLS_DROPPED`` is incremented. A started cell always has exactly 17
words. Idle cycles (valid = 0) may fall between the words of a cell.
``CELLS_SENT`` counts started cells.

The builder sends payload words through a queue of two places, so each
leaves one cycle after it arrives, while a header passes straight through
when the queue is empty. A constant patch stage and the channel's output
register follow. When nothing waits, the header therefore reaches
``fab_ingress_data`` two cycles after payload word 0 reaches the builder,
and every payload word three cycles after it arrives. A header can meet the
last payload word of the previous cell. It then waits one cycle behind that
word, and the queue holds two words until the stream has an idle cycle. A
cell whose payload word 0 finds both places taken is dropped whole and
counted in ``CELLS_DROPPED``. At the line rate the stream has an idle core
cycle about every five, so only a backlog in the RX FIFO can cause such a
drop.

If the aligner declares Out-of-frame or the RX side is reset while a cell is
open, the builder completes the cell with all-zero payload words, one a
cycle, so the fabric never sees a short cell. A link that goes down or a core
reset aborts an open cell, and the fabric drops it.

The ingress time in the header is the partition's local time of day in the
cycle payload word 0 reaches the builder, also when the header waits in the
queue.

Header word
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 63:0
     - ingress time, unsigned, in 2^-16 ns
   * - 73:64
     - frame word index of payload word 0 (0 to 955)
   * - 74
     - epoch bit of the ingress time
   * - 127:75
     - zero

The header carries no offset for the correction-field word (see *PTP
correction*). The egress side numbers every payload word from bits 73:64,
modulo 956, so it needs no aligner of its own.

Channel word
------------

Both directions use the same 132-bit word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 127:0
     - data (header or payload word)
   * - 128
     - valid
   * - 129
     - first, set on the header word
   * - 130
     - last, set on payload word 15 (word 16 of the cell)
   * - 131
     - parity, even over bits 127:0

An idle cycle has valid = 0 and drives the other bits to 0. The receiver
ignores them. During a core reset only valid is defined, because the top's
fabric pipeline clocks its data bits through the reset.

Credits and link
----------------

The ingress credits belong to the fabric. It grants them by one-cycle pulses
on ``fab_ingress_credit``. The port counts them from 0 to 63 and saturates
there. A cell start uses one credit. A pulse and a start in the same cycle
both apply, and the start is decided on the count before the pulse.

The egress credits belong to the port, one for each of its 30 buffer slots.
When the link comes up, the port pulses ``fab_egress_credit`` on 30
consecutive cycles, and then once each time a slot is freed (a cell fully
read, discarded, or abandoned as malformed). Slots are freed in ring order
(see *Release*), so the credit of a discarded cell can come later than its
discard. Credits that fall due in the same cycle are sent on successive
cycles, and none is lost.

The link is up when the registered ``fab_port_ready`` and
``fab_fabric_ready`` are both high. ``fab_port_ready`` is high when the core
is out of reset, the time is valid (a time-of-day load has been taken since
the core reset) and the port is not in egress drain. Egress drain starts
when ``fab_fabric_ready`` falls while ``fab_port_ready`` is high, and ends
when the buffer holds no cell.

While the link is down:

* both credit counts stay at their reset values (ingress count 0, egress
  grant not given),
* no cell starts and an open ingress cell is aborted,
* an egress cell that is being written is dropped and its slot is not
  committed,
* cells already in the buffer stay, and are released or discarded as usual.

A reset of the core alone or of the fabric alone therefore leaves no credit
counted twice or lost (see *Resets*).

Between the partition and the fabric pins the top registers every channel
and link signal twice, and the partition registers its inputs once more.
Every signal of a port passes the same registers in each direction, so a
credit never reaches either end ahead of the link signal that makes it
valid, and the first egress credit reaches the fabric after it has seen the
link come up. When ``fab_fabric_ready`` falls, the port sees the link up for
three more cycles, and what it sends in them reaches the fabric pins up to
five cycles after the fall. The fabric must therefore hold
``fab_fabric_ready`` low for at least 6 cycles each time, so that no credit
or word of the old link arrives after it has raised the signal again. The
same length keeps the fabric from seeing a false link at the start of a
drain, because ``fab_port_ready`` falls at the fabric pins 6 cycles after
``fab_fabric_ready`` when the buffer holds cells.


Time of day
===========

The top holds one time-of-day counter: 64 bits in 2^-16 ns with a 16-bit
fraction below them. Each core cycle it adds a 40-bit increment in 2^-32 ns.
The nominal increment is 2^32 (1 ns a cycle), which is also its reset value.
An increment step of one changes the rate by 2^-32, about 0.23 ppb. The
integer part wraps after 2^48 ns (3.26 days), and every time comparison is
made modulo 2^64.

The synchronisation unit loads the time and the increment. Its inputs are
registered first.

* A time load (``sync_tod_load``) sets the counter to ``sync_tod_value``
  with a zero fraction and sets the epoch bit to ``sync_tod_epoch``. It also
  records the step, which is the loaded value minus the value the counter
  would have reached in that cycle. The first load after a core reset
  records a step of zero and makes the time valid.
* An increment load (``sync_incr_load``) applies from the next cycle's step.
* A time load and an increment load in the same cycle both apply. The step
  is measured against the old increment, and the new one applies from the
  next cycle.

``sync_tod`` shows the counter's integer part from the counter register.

Distribution
------------

The time reaches every partition through two pipeline registers in the top.
Inside the partition the time and the epoch pass three registers and the
step two, so every port's local time is the counter's value five cycles
earlier, and a new epoch and its step take effect in the same cycle. The bus
is ``tod[63:0]``, ``tod_epoch`` and ``tod_step``. In the cycle after a
load's value is first sent, the bus carries the step on ``tod[63:0]`` with
``tod_step`` high, and the partition holds its local time for one cycle in
its place. The partition's time becomes valid with the first step after its
core reset, in the cycle in which its local time first shows the loaded
value.

Epoch and step
--------------

The step lets a load move the time without stalling release or entering a
correction field. A cell whose header epoch differs from the current epoch
was stamped before the last load, and egress adds the recorded step to its
ingress time. This holds when loads are spaced by more than the largest
residence, so that at most one load lies between any cell's two stamps. The
epoch comes from the synchronisation unit, so every block of the switch
agrees on it, even after one block's core reset. The integration notes give
the spacing rule.


Egress buffer
=============

Each port has 30 slots of 17 words in a 512-word buffer, 30 being the most
whole cells that 512 words hold (30 x 17 = 510). The word address is
``slot * 17 + word``, with word 0 the header. Bit 0 of the address selects
the bank and bits 8:1 the bank address, so consecutive words of a cell
alternate between the two single-port SRAMs. Slots are used as a ring in
arrival order, and cells are released in arrival order.

Writer
------

A word with first = 1 opens a cell in the next ring slot. The partition
registers each channel word and writes it in the next cycle. A cell is
committed when its word 16 arrives with last = 1. It then counts in
``FILL_LEVEL`` and ``CELLS_RECEIVED``.

An open cell is abandoned when a first = 1 word arrives, when last = 1 comes
before word 16, or when word 16 comes without last. The slot is not
committed and is used by the next cell, ``CELLS_MALFORMED`` is incremented
and one egress credit is returned. A first = 1 word that ends an open cell
opens the next one. A word without first while no cell is open is ignored.

A cell whose first word arrives while all 30 slots hold committed cells has
no credit behind it. It is not written, it is counted in
``CELLS_MALFORMED``, and no credit is returned for it.

Words with a parity error are kept and counted in ``EGRESS_PARITY_ERRORS``.

Writes never wait, because the channel has no flow control within a cell.

Bank timing
-----------

The top registers the partition's requests beside the macros and registers
the read data on the way back, so a read has a fixed latency of 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Read
     - Write
   * - t
     - ``buf_rd_en`` and ``buf_rd_addr`` from a partition flop
     - ``buf_wr_*`` from a partition flop
   * - t+1
     - top request register drives the SRAM
     - top request register drives the SRAM, word written at the end of
       the cycle
   * - t+2
     - SRAM output
     -
   * - t+3
     - top read-data register drives ``buf_rd_data``
     -

Reads and writes take the same path, so a read issued in a later cycle than
a write to the same address returns the new word.

The read-data register takes its bank select in cycle t+2 from four copies
of one register, one for every 32 bits, because a single select register
fanned out to all 128 multiplexers across the tile missed setup by 99 ps in
the first top placement (run ``seg_top-place-05``). The latency stays
exactly 3 cycles.

Read scheduler
--------------

The reader follows the head cell's words in order. In each cycle it may
issue the oldest unissued word of a two-word window, ``next`` and
``next + 1``, whose bank the writer does not use in that cycle. The writer
counts as using a bank for every registered channel word with valid = 1,
also one that it ignores (no cell open, link down, or no free slot).
``next`` is
the oldest unissued word of the head cell's sequence. A header read takes
the cycle before any payload read. Returned words are put back in order in
the prefetch queue, which has 8 places, and a payload word is issued only
when a place is free for it.

A window of one word loses half the read rate when the fabric spaces its
words one cycle apart, because every write then lands on the bank of the
next read. With two consecutive words in the window, one of them is always
in the other bank. The exception is the end of a cell, where the window
holds one word, or two words of one bank (words 16 and 1 of successive slots
share a bank), and this costs at most one cycle per cell.

The head cell's header is read ahead into a header register while the
previous cell's payload is still being read.

Release
-------

For the head cell the scheduler computes

* ``release_time = ingress_time + step (only if the header epoch differs
  from the current epoch) + TARGET_DELAY``, modulo 2^64,
* ``lateness = tod - release_time``, as a signed 64-bit value.

The comparison of the 64-bit times is split into halves over three pipeline
stages, so every decision sees the local time of three cycles earlier. The
scheduler evaluates the head cell once, six cycles after its header has
arrived in the header register. It takes ``TARGET_DELAY`` as it stands when
the header arrives and ``LATE_LIMIT`` as it stands at the evaluation:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition at evaluation
     - Outcome
   * - ``lateness > LATE_LIMIT``
     - The cell is discarded whole with no payload read.
       ``CELLS_DISCARDED`` is incremented, and the slot is freed with its
       credit once every released cell ahead of it has been read.
   * - ``0 < lateness <= LATE_LIMIT``
     - ``CELLS_LATE`` is incremented and the cell is released at once.
   * - ``lateness <= 0``
     - The cell is released exactly 3 cycles after the first cycle in which
       the local time reaches its release time. For a cell that waits for
       nothing else, its first payload read shows on ``buf_rd_en`` two
       cycles after the release, five after the local time reaches the
       release time.

A cell can be released while the previous cell's payload is still being
read. It then waits, and its first payload read follows the previous cell's
last one. A release that falls due while a released cell waits in this way,
or while two released cells still have words to pass E0, is held until
neither is the case. Decisions
and releases also pause in the cycle in which the epoch changes and in the
four cycles after it, while the release time takes up the new step.

Released payload words are read in order into the prefetch queue. A cell's
slot is freed when the read of its last payload word has been issued.
Slots are freed in ring order, so the slot of a discarded cell stays held
until the cells released ahead of it (the one being read and the one
waiting behind it) have been read. The writer therefore never reaches a
slot whose cell still has reads to issue, even while E0 admits nothing.
``FILL_LEVEL`` is the number of committed cells whose slots are not yet
freed (0 to 30).

The late limit bounds how late cells leave after a stall, such as a stopped
TX clock. Cells found later than ``LATE_LIMIT`` are discarded, the first one
within the limit is released at once, and the cells behind it follow at the
pace of the TX clock. If the TX clock runs at exactly the source rate, that
backlog never drains. Up to ``LATE_LIMIT`` of lateness then stays, and every
later cell counts in ``CELLS_LATE``. The port regains its target delay only
when the TX clock runs faster than the source, or is steered by
``FILL_LEVEL`` (see *Clocks and modes*).

The late limit sees only cells evaluated after the stall. A cell evaluated
before E0 admits again, released or waiting, is not evaluated again. A
stopped TX clock or a TX reset therefore adds up to its whole length to its
residence, and ``CELLS_LATE`` counts it only if it was late at its
evaluation.

Choosing the target delay
-------------------------

The target delay must absorb up to 500 ns of fabric delay variation (the
requirements, section 1). Let ``f`` be the time from a cell's ingress stamp
to its commit in the egress buffer. A cell occupies its slot for
``TARGET_DELAY - f`` plus about one cell time for writing and one for
reading. A cell time at full rate is 16 x 1.2214 ns = 19.54 ns. So:

* no cell is late if ``TARGET_DELAY >= f_max + 7 ns``,
* the 30 slots suffice if ``TARGET_DELAY - f_min <= 28 x 19.54 ns = 547 ns``.

The 7 ns are needed because the head cell is evaluated about 11 cycles
after its commit (the header read, 3 cycles of read latency and the six
cycles to the evaluation), on the local time of three cycles earlier. A cell
committed less than 7 ns before its release time is late even in an empty
buffer. You therefore choose ``TARGET_DELAY`` between ``f_min + 507 ns`` and
``f_min + 547 ns`` when the variation is the full 500 ns, which leaves 40 ns
(2.0 cell times) of headroom. The reset value of 1,000 ns suits a fabric
whose ``f_min`` lies between 453 ns and 493 ns.


Egress pipeline
===============

Admission at E0
---------------

A word moves from the prefetch queue into stage E0 only when the rate
accumulator allows it and, if the word opens a TX FIFO entry, an entry is
reserved for it. In each cycle a word may enter when the accumulator is at
least 1.0. The accumulator then adds ``TX_RATE`` (a 16-bit fraction),
subtracts 1.0 for an entering word, and saturates at 2.0. It resets to 0.

E0 takes the room from the TX FIFO's free-entry count, less the entries
that it has reserved and that are not yet written. The count follows the
read pointer through its synchroniser and lags it, so it is never above the
true room. E0 admits nothing while the TX FIFO's write side is in reset.

The reset value of ``TX_RATE`` is the nominal line rate plus 200 ppm:

   818.7 MHz / 1,000 MHz x 1.0002 = 0.818864 words a cycle, and
   0.818864 x 65,536 = 53,665 = 0xD1A1.

The limit sits above the rate of any source within the usual 20 ppm
tolerance, so it never loses cells from a fast source. It keeps E0 from
running far ahead of the line. The TX FIFO reservation sets the long-term
rate, so nothing behind E0 ever stalls and the TX FIFO holds a steady fill.

TX FIFO pairing
---------------

A TX FIFO entry holds two word places, each with a valid bit. Pairs are
formed by the frame word index:

* A word with an even index opens an entry. An entry that is still open is
  first written alone, with its second place invalid.
* A word with an odd index is written at once, in the second place of the
  open entry, or alone with the first place invalid when no entry is open.
* An open entry with no partner is written alone after two cycles with no
  word.

Every cell starts at an even index, so in a well-formed stream the open
entry always holds the odd word's predecessor. Only a malformed stream, such
as a header from the fabric with an odd index, brings an odd word that does
not follow the open even word, and that word is placed in the open entry's
second place all the same.

Every word leaves the pipeline a constant 6 cycles after E0. An odd word is
written into the FIFO as it leaves, and an even word waits up to two cycles
more for its partner. The reservation counts entries. E0 reserves one for
each word that opens an entry under the same rule, and the TX side frees it
when it has read the entry and the read pointer has returned through the
synchroniser.

TX output sends the valid places of each entry, one word a TX cycle, and
spends no cycle on an invalid place. ``tx_valid`` is low only while the
FIFO is empty.

Stamp-to-FIFO latency
---------------------

The correction-field word has the odd index 9, so it is always the second
word of its entry or alone. Its egress stamp is the local time of day in the
cycle it is in E0 (cycle t), and the entry holding the corrected field is
written at the clock edge that ends cycle t+5. This latency is a constant 6
core cycles for every message, within the limit that the requirements set in
section 7. It binds the correction-field word. Even words can take up to 8
cycles, because they wait for their partner. An RTL assertion checks the
latency on every correction-field word, except across a TX reset, which
empties the pipeline.

Residence, filter and histogram
-------------------------------

A cell's residence is the stamp at E0 of its payload word 0 minus its
ingress time, with the step added to the ingress time for an old epoch. It
is clamped to 32 bits unsigned (a negative value gives 0, anything above
0xFFFFFFFF gives 0xFFFFFFFF, which is 65.5 us). Discarded cells have no
residence. Each residence updates ``LAST_RESIDENCE``, the filter and the
histogram.

The delay-variation filter is first order:

   ``y = y + ((x - y) >>> k)``

with ``x`` the residence, ``y`` the 32-bit filter value and ``k`` =
``FILTER_SHIFT`` (0 to 15). The difference is taken on 33 bits and shifted
arithmetically, and the sum is kept to 32 bits. ``y`` resets to 0 and reads
as ``FILTER_VALUE``.

The histogram bin is

   ``bin = (residence - HIST_BASE) >> HIST_SHIFT``, clamped to 0 to 255,

with a residence below ``HIST_BASE`` counted in bin 0 and one past the last
bin in bin 255. With the reset values (``HIST_BASE`` 0, ``HIST_SHIFT`` 16)
the bins are 1 ns wide and cover 0 to 255 ns, so at the reset
``TARGET_DELAY`` every residence falls in bin 255. You program
``HIST_BASE``, for example to ``TARGET_DELAY`` less 128 ns, to centre the
bins on the target. Each cell does one read-modify-write of a 32-bit saturating count in
the histogram SRAM. Requests to the SRAM are driven from partition flops in
cycle t, and read data arrive on ``hist_rdata`` in cycle t+1. The interface
document gives the order of updates, register reads and clears.


PTP correction
==============

The synchronisation message slot is frame words 9 to 12 (64 bytes). Slot
byte b is byte b mod 16 of word 9 + b / 16. At most one message lies in a
frame, the correction field lies in one word and the CRC follows it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Field
     - Slot bytes
     - Place
   * - messageType
     - 0, low nibble
     - word 9, bits 123:120
   * - versionPTP
     - 1, low nibble
     - word 9, bits 115:112
   * - correctionField
     - 8 to 15
     - word 9, bits 63:0, big-endian signed 64-bit in 2^-16 ns
   * - CRC-32
     - 60 to 63
     - word 12, bits 31:0, least significant byte first (bits 31:24 hold
       CRC bits 7:0, bits 7:0 hold CRC bits 31:24)

The slot holds an event message when versionPTP is 2 and messageType is 0 to
3 (Sync, Delay_Req, Pdelay_Req, Pdelay_Resp). General messages and idle
slots pass unchanged. The correction field is in the same unit as the time
of day, so a residence adds to it with no scaling, modulo 2^64.

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF, as Python's ``zlib.crc32``) over
slot bytes 0 to 59. Bytes 8 to 15 are followed by 44 unchanged bytes, so the
change in the CRC is a fixed linear map of the XOR change in the field:
``delta_crc = L(old_field ^ new_field)``. The RTL computes ``L`` by a
constant function, with no generated tables.

Ingress and egress parts
------------------------

The header goes out when payload word 0 arrives, before the correction-field
word has arrived, so the header cannot carry that word's ingress offset.
The correction is split instead:

* At ingress, when the correction-field word reaches the builder, the
  builder subtracts ``T_w - T_h`` from the field and patches the CRC in word
  12. ``T_w`` is the local time in that cycle and ``T_h`` the cell's header
  time. If a load fell between them (the epoch changed), ``T_w`` is taken
  minus the step.
* At egress, with the stamp ``T_e`` at E0 of the correction-field word, the
  pipeline adds ``T_e - T_h'`` to the field, where ``T_h'`` is the header
  time plus the step for an old epoch, and patches the CRC again.

The net change is the word's own egress stamp minus its own ingress stamp.
``PTP_CORRECTED`` counts messages corrected at egress. The CRC word is
patched wherever it lies, in the same cell or in the next one. If the egress
stream breaks before word 12 (the next word's index is out of sequence,
because a cell was dropped or discarded), the pending patch is dropped and
the message leaves with a CRC that does not match.

Remaining error
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Term
     - Size
     - Notes
   * - RX FIFO wait of the correction-field word
     - varies by up to 3.2 ns
     - one RX cycle (first or second word of its entry) plus two core
       cycles (synchroniser phase and the core-edge stamp)
   * - TX FIFO wait of the corrected word
     - varies by up to 4.7 ns while the fill is steady
     - one core cycle for the partner word of an entry, one TX cycle of
       synchroniser phase, and up to two TX cycles behind an entry whose
       two places are being sent
   * - Time held after a load
     - up to 1 ns
     - a stamp taken in the step cycle sees the local time held for one
       cycle, only at a load
   * - Fixed latencies outside the stamps
     - constant
     - RX pin to the builder and E0 to the TX pin are not in the
       correction, and the synchronisation unit takes them as a fixed
       asymmetry
   * - Line capture and launch
     - below 0.2 ns
     - RX spread of 120 ps at the capture flops and TX launch within
       100 ps of the forwarded clock

While the TX FIFO fill is steady, the variable part is bounded by the first
two rows, about 7.9 ns per message. The fill is steady when the TX clock
runs at least at the source rate, because the FIFO then stays close to
empty. A slower TX clock fills the FIFO to its reservation limit, and while
the fill moves between empty and full, as it does around discards, the wait
of a corrected word can change by up to the FIFO's 8 entries of two words
(19.5 ns). The bound does not hold then.


Resets
======

Each clock domain has its own active-low reset pin (``core_rst_n`` and, per
port, ``rxN_rst_n`` and ``txN_rst_n``). A reset is asserted asynchronously
and released through a two-flop synchroniser in its own domain, so the
domain leaves reset two rising edges of its clock after the pin rises (three
on silicon when the first flop goes metastable). Registers use the
synchronised reset. In the top, each port's fabric pipeline takes a
registered copy of the core reset, because its registers next to the pins
lie farther from the synchroniser than one cycle of wire. The pipelines
enter and leave reset one cycle after the rest of the core domain. At the
release nothing reaches them in that cycle, because the link stays down
until a time load has reached the partition. At the assertion they carry
one more cycle of the traffic already under way, as they would for a reset
one cycle later. Each side of a crossing FIFO is held in reset while
either domain is in reset. Its reset is the AND of its own domain's
synchronised reset and a synchronised copy of the other domain's, so a reset
of one domain alone empties the FIFO on both sides. The FIFO's pointer
synchronisers have no reset, so a reset pin must stay low for at least
about three cycles of both clocks that the FIFO joins, until each side's
reset pointer has crossed to the other side.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Effect
   * - Core
     - Every core register of the top and the partitions takes its reset
       value, and both sides of every crossing FIFO are held in reset. The
       time-of-day counter is 0, the increment nominal and the time invalid.
       Every buffer is emptied (``FILL_LEVEL`` 0), credit counts are reset,
       counters and configuration registers take their reset values, and
       each histogram is cleared automatically after the release (256
       cycles). An open ingress cell is aborted. ``fab_port_ready`` stays
       low until the first time-of-day load after the release, and that
       load records a step of zero.
   * - RX of port N
     - RX capture and both sides of the RX FIFO are reset and the words in
       the FIFO are lost (not counted as overflow). The aligner goes to
       Hunt without counting a frame loss. An open cell is completed with
       zero words. Egress and the counters are unaffected.
   * - TX of port N
     - TX output and both sides of the TX FIFO are reset. ``tx_valid``,
       ``tx_data`` and ``tx_parity`` are low while ``tx_clk_fwd`` keeps
       running. E0 admits nothing while the TX side is in reset. Words
       inside the egress pipeline and the TX FIFO at the reset are lost, and
       a cell that was passing E0 goes on with its next word afterwards. A
       cell whose payload word 0 was stamped at E0 and then lost may not
       update ``LAST_RESIDENCE``, the filter and the histogram.
       Cells keep arriving and wait. When the TX side leaves reset, release
       resumes with the head cell, and every cell found later than
       ``LATE_LIMIT`` at its evaluation is discarded, its credit returned
       once its slot is freed. The port then returns to its target delay as *Release*
       describes. Ingress is unaffected.
   * - Fabric side of port N (``fab_fabric_ready`` falls)
     - The link goes down as in *Credits and link*. If ``fab_port_ready``
       was high, the port enters egress drain and holds ``fab_port_ready``
       low until the buffer holds no cell. Stored cells are released or
       discarded as usual. When ``fab_fabric_ready`` is high again and the
       drain has ended, the link comes up and the port grants 30 new
       credits. Granting them earlier would give the fabric more credits
       than free slots.

No port accepts a transfer while the logic behind it is in reset:

* RX words are ignored while the port's RX domain or the core is in reset.
* Egress words and ingress credits are ignored while the link is down, which
  it is throughout a core reset.
* Time and increment loads are ignored while the top's core is in reset.
* AHB-Lite accesses during a core reset are answered OKAY with no wait state
  and have no effect.
* The TX pins are idle (``tx_valid`` low) while the port's TX domain or the
  core is in reset.

The first transfer after a release is taken normally. The interface document
gives the cycle-by-cycle rules.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Clock
     - Partition pin
     - Period (ns)
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.000
     - core of the top and all partitions, fabric, synchronisation unit,
       AHB-Lite
   * - ``rx0_clk`` to ``rx7_clk``
     - ``rx_clk``
     - 1.2214
     - RX capture and the write side of the RX FIFO
   * - ``tx0_clk`` to ``tx7_clk``
     - ``tx_clk``
     - 1.2214
     - read side of the TX FIFO and TX output
   * - ``tx0_clk_fwd`` to ``tx7_clk_fwd``
     - ``tx_clk_fwd``
     - generated
     - inverted TX clock, forwarded beside the TX bus

All clocks are asynchronous to each other, except a forwarded clock and its
master. There are no divided clocks. The line period is 128 bits of the
ODU4 rate, 1 / 818.7 MHz.

The egress stream of a port arrives at the rate of its source port's RX
clock. The port's TX clock must either follow that rate while being steered
by the port's ``FILL_LEVEL``, or run faster than any source. A faster clock
shows as gaps in ``tx_valid`` and loses nothing, and after a stall it drains
the backlog, so the port returns to its target delay. A clock locked to the
source rate without steering carries the stream, but after a stall it keeps
up to ``LATE_LIMIT`` of lateness for good, and every later cell counts as
late (see *Release*). A slower clock fills the buffer until the late limit
discards cells, which are counted.

There are two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` every clock pin is driven at 10 ns (100 MHz) and both are 1.
``scan_mode`` forces every synchronised reset inactive. Clock gates are the
kit's ICG behind the ``clock_gate`` wrapper. They gate the wide registers of
the partition and the top (FIFO entries, pipeline stages, request and read
data registers, configuration and counters), with ``scan_en`` as test
enable. A partition has three chains (0 core, 1 RX, 2 TX), and the top
carries 24: chain 3N + i runs through chain i of ``u_portN``, and the top's
own core flops join the chains 3N. Chains never mix clock domains, and no
chain ends on the first stage of a synchroniser.


Sizes and floorplan
===================

The partition's outline is derived below from its frozen netlist, and the
top's die from the partition's outline. The flow builds both as they are
derived here, and the routed top of run ``seg_top-eco-12`` stands on them.
Each table keeps its inputs apart from its derivation.

Partition outline
-----------------

The partition's outline was sized from its netlist by the rule below, and
is fixed at RTL freeze as the numbers that rule gave for the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Quantity
     - Value
     - Basis
   * - cells, synthesized
     - 24,394
     - run ``seg_port-cts-02`` (plan 24,000)
   * - flops
     - 9,951
     - the frozen netlist (plan 5,900)
   * - scan netlist area
     - 5,175.1 um2
     - every flop as its scan twin
   * - growth to the routed design
     - x 1.16
     - midpoint of the 8 to 24% that scan, the trees, repair and RX
       delay matching add
   * - routed cell area
     - 6,003 um2
     - 1.16 x 5,175.1
   * - core at 56% utilisation
     - 10,720 um2
     - 6,003 / 0.56
   * - core
     - 151.578 x 70.740 um (10,722.6 um2)
     - at the plan's aspect ratio of 2.155 (125 x 58 um), rounded up to
       whole rows and sites
   * - partition outline
     - 152.658 x 71.820 um (10,963.9 um2)
     - the core and a margin of 0.54 um on each side
   * - utilisation after routing
     - 54.1%
     - the floorplan check of run ``seg_port-signoff-05``

The flow takes the core and the die as fixed numbers (``DIE_AREA`` and
``CORE_AREA``), so that no synthesis setting moves the partition and with
it the whole top. The specification's outline goal for the partition is
11,070 um2.

The plan's figures (3,500 um2 of cells, an outline of 125 x 58 um) are
replaced by these. The first placements applied the same rule to earlier
netlists. In run ``seg_port-place-01`` a scan netlist of 5,182 um2 (24,878
cells) gave 152.9 x 71.8 um, and the first synthesis at the balanced goal
(27,404 cells, 4,757 um2) would have made the outline about 3% larger in
each direction.

The flops are well above the plan's 5,900 because the FIFOs, the egress
pipeline and the prefetch queue are wide. The TX FIFO holds about 2,100
flops (8 entries of 258 bits), the RX FIFO 1,600 (6 entries of 262 bits),
the egress pipeline 1,340 and the prefetch queue 1,040 (8 words of 128
bits). The cell count still lands near the plan, because most of the other
logic is narrow (see *Levels*).

The floorplan check accepts a routed utilisation of 52 to 56%. The frozen
scan netlist fills 48.3% of the core, and the least growth of 8% that
scan, the trees and repair add takes it to 52.1%. A lower figure means
cells were lost or the outline grew, and a partition about 7% larger than
planned already fails. The test suite judges the placed partition against
48% instead, because the trees and repair are not yet in it.

Die
---

The eight partitions stand in one column against the west edge, all placed
R0, port 0 at the north, so that every port's pins follow the framer's order
and its line flops lie within a few microns of the die edge. The
requirements fix the rest of the outline's shape: a bounding box 1.4 times
as tall as it is wide, with about 30% cut away at the north-east corner.
The column's height therefore sets the whole box, and
``flow/seg_top/outline.tcl`` computes it from the partition's LEF:

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Quantity
     - Derivation
     - Value (um)
   * - partition pitch
     - 71.82 + 10 channel, rounded up to 2.16 um (the tracks)
     - 82.08
   * - column height
     - 7 x 82.08 + 71.82
     - 646.38
   * - box height
     - 646.38 + 2 x 17.28 margin, on the 0.54-um row pair
     - 680.94
   * - box width (1.4 : 1)
     - 680.94 / 1.4, on the 0.054-um site
     - 486.432
   * - vertical arm
     - 6.912 west margin + 152.658 partition + 80 strip
     - 239.598
   * - notch width
     - 486.432 - 239.598
     - 246.834
   * - notch height (30% of the box)
     - 0.30 x 486.432 x 680.94 / 246.834
     - 402.57
   * - lower arm height
     - 680.94 - 402.57, on the row
     - 278.37
   * - L area
     - 331,231 - 99,368
     - 231,863 um2

The 17.28-um margins at the north and south ends of the column hold the
AHB-Lite slave's escapes and the corner of the fabric register row. The
lower arm is as tall as three partitions and a half, more than the bank
tiles and the fabric register row need (about 240 um). The bounding box,
331,231 um2, is the outline fixed at RTL freeze, and the specification's
goal for it is 334,500 um2.

The bank tiles end at x = 409.6 um. The east end of the lower arm, 76.9 x
278.4 um, holds no logic: only decap, filler and tap cells under the power
grid (run ``seg_top-eco-07``). It is there because the box must be 1.4
times as tall as it is wide with the notch at 30%, and the logic needs
none of it.

Regions
-------

* The strip, 80 um wide, runs between the column and the notch's west face.
  It holds the histogram SRAMs of ports 0 to 4 beside their partitions (pins
  facing west), the time-of-day counter at mid-height next to the ``sync_``
  and ``core_`` pins, the AHB-Lite slave at the north end, and the repeaters
  and pipeline registers of the traffic that turns the corner. It is the
  top's own region.
* The lower arm holds, east of the column, the histogram SRAMs of ports 5 to
  7 beside their partitions, then the eight bank tiles in two rows of four.
  A tile is two buffer SRAMs whose pin edges face each other across a 12-um
  strip of bank-interface logic, 2 x 16.72 + 12 = 45.44 um by 84 um. A row
  is 4 x 45.44 + 3 x 12 = 217.8 um, against the 326 um east of the column.
  The tiles are ordered so that each port's route from its partition is
  short and crosses no other port's.
* The fabric I/O registers sit in a row along the south edge, and each
  port's fabric pins lie below its own bank tile, so the fabric and buffer
  traffic of one port share one route. A second register stage of every
  fabric channel is placed along that route, halfway between the partition
  and the row.

The top's own cells, 18,482 synthesized (plan 17,000), fill 6,855 um2
once routed with their trees and repair (run ``seg_top-signoff-08``), far
less than the strip's 32,200 um2 beside the notch (80 x 402.6 um), so the
top's regions are sized by routing, not by cell area.

Channels
--------

Channels between hardened blocks and macros are at most 12 um wide (the
requirements, section 6).

* Between partitions they are 10.26 um, which is 38 rows of 0.27 um. They
  hold the repeaters of the top's M7 traffic over the column, which then
  runs at most 82 um between repeaters, and the partitions' clock entry.
  1.74 um stay below the limit.
* Inside a bank tile the strip is 12 um, the limit itself. It holds up to
  about 400 flops of the bank interface and, at five hold buffers for each of the
  276 SRAM inputs, about 1,400 buffers. That is about 200 um2, 20% of the
  strip's 1,008 um2 (estimate).

Corner cut
----------

The traffic from ports 0 to 4 to the lower arm crosses the line at y =
278.4 um, over the column and the strip. The global router derates M2 to
M7 by 0.25 on this platform, so it sees 0.75 of each layer's tracks.

.. list-table:: Signals through the cut
   :header-rows: 1
   :widths: 40 20 20 20

   * - Traffic
     - Per port
     - Ports
     - Signals
   * - fabric channels and link
     - 268
     - 0 to 4
     - 1,340
   * - buffer requests and read data
     - 276
     - 0 to 4
     - 1,380
   * - time-of-day bus
     - 66
     - 5 to 7
     - 198
   * - register bus
     - 73
     - 5 to 7
     - 219
   * - scan
     - 6
     - 5 to 7
     - 18
   * - total
     -
     -
     - 3,155

.. list-table:: Vertical tracks at the cut
   :header-rows: 1
   :widths: 24 30 16 14 16

   * - Region
     - Layers (pitch)
     - Raw
     - Seen (x 0.75)
     - Less straps (about 20%)
   * - column, 152.7 um
     - M7 (0.064)
     - 2,385
     - 1,789
     - 1,431
   * - strip, 80 um
     - M3 (0.036), M5 (0.048), M7 (0.064)
     - 5,139
     - 3,854
     - 3,083
   * - total
     -
     - 7,524
     - 5,643
     - 4,514

The cut then stands at 3,155 / 4,514 = 70% of what the router sees. A strip
narrower than about 45 um would put it above 100%. The first top
placements drew the congestion map of the cut (runs ``seg_top-place-01`` to
``seg_top-place-05``), and run 05 left 11 tracks of global-route overflow
next to the notch corner. The routed top has no router violation (run
``seg_top-route-11``).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - Edge
     - Interfaces
     - Pins
     - Density
   * - west
     - RX and TX line, port 0 north to port 7 south, each port's RX group
       above its TX group, each clock in the middle of its bus
     - 2,136
     - 3.1 per um on 681 um, 9% of the M4 and M6 tracks
   * - south
     - fabric channels and link, each port below its bank tile
     - 2,144
     - 9.3 per um on 230 um (28.7 um for each port), 26% of the M5 and M7
       tracks
   * - notch, west face
     - synchronisation unit, ``core_clk`` and ``core_rst_n``, at the strip's
       mid-height
     - 173
     - 7.2 per um on 24 um, 20% of the M4 and M6 tracks
   * - north
     - AHB-Lite and scan
     - 164
     -

The partition has its 267 line pins on its west edge, its 268 fabric pins
on the east half of its south edge, and the other 499 on its east edge,
toward the strip and the banks: 6.9 pins per um on 71.8 um, 19% of the M4
and M6 tracks. Partitions route to M6 and the top to M7, so
over the column the top has M7 alone, running north to south.


Crossing FIFO depths
====================

Both FIFOs are one design. Their pointers are Gray-coded over 2 x DEPTH
codes, placed so that any depth works, and each pointer crosses through a
two-flop synchroniser without reset. The entries are flops behind one clock
gate each, with ``scan_en`` as test enable. The write side gives a
free-entry count besides the full flag, and E0's reservation uses it on the
TX FIFO.

A synchroniser is counted as one to two cycles of the receiving clock after
the pointer changes.

RX FIFO
-------

The RX side never waits, so an entry must be free again before the writer
needs it. The loop runs from the write of an entry to the writer seeing it
read:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time (ns)
   * - write-pointer register (one RX cycle)
     - 1.22
   * - two core synchroniser stages
     - up to 2.00
   * - pop
     - 1.00
   * - two RX synchroniser stages for the read pointer
     - up to 2.44
   * - loop
     - 6.7

At 0.8187 words a ns the loop holds 5.5 words, 2.75 two-word entries. With
the entry that is being filled, 4 entries keep the full rate, 6 leave 2.25
entries (5.5 ns) of margin, and 8 is the most the requirements accept
(section 2).

TX FIFO
-------

Room is reserved when a word enters E0, so the TX loop holds the egress
pipeline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time (ns)
   * - E0 to the FIFO write of a pair (8.0 when the rate leaves a gap
       between the two words)
     - 7.0
   * - two TX synchroniser stages for the write pointer
     - 1.22 to 2.44
   * - two TX reads
     - 2.44
   * - two core synchroniser stages for the read pointer
     - 1.00 to 2.00
   * - reservation update
     - 1.00
   * - loop
     - 12.7 to 14.9 (15.9 with a gap)

At 0.8187 words a ns, 14.9 ns is 12.2 words and 15.9 ns is 13.0 words, so
6.5 entries are in flight at worst. Seven entries are needed and 8 are
built, which also covers an entry that carries a lone word. At 4 entries TX
would carry about 71% of the rate. The TX depth is therefore not
``CROSS_DEPTH``.


Clock tree budget
=================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Top
     - Partition
     - Limit
   * - core insertion, pin to register or macro clock pin
     - 300 ps
     - 295 ps
     - 595 ps
   * - core skew, built
     - 40 ps
     - 50 ps
     - 80 ps in a partition
   * - core skew, flat
     - 40, and 10 for the shift between corners
     - 50
     - 100 ps
   * - line clock insertion
     - wire only
     - under 350 ps
     - 350 ps

The top's 300 ps was not reached. Its registers sit 478 to 525 ps from the
pin at SS (trial ``seg_top-route-07t``), because the tree's latency is set by its deepest branches
behind the clock gates and every other branch is padded to them, and the
partitions' trunk is balanced to that (``runs/seg_top/clock_01.rst``). The
latest register of the hierarchy lies at 547.8 ps at SS in run
``seg_top-signoff-08``, within the 595 ps limit, and the shorter partition
budget keeps the total there.

The top's 40 ps covers the partitions' clock pins, its own registers and
the buffer SRAMs' clock pins, which hang on the register tree. Each
histogram SRAM, which only its partition writes and reads, hangs instead on
the leaf of the partitions' trunk that reaches its partition's clock pin,
and is padded to 40 ps ahead of the registers' mean at SS. Its inputs then
share that part of the clock path with the partition's registers, and the
early clock serves their hold, which their setup slack affords. The flat
skew of 100 ps counts these pins too. The top is balanced to
the routed partition's latency at each corner. The partition's 50 ps also
keeps its port registers close to the mean arrival that the port budgets
count from. RX capture takes the data through a delay matched to the local
tree, so that data minus clock at each port's capture flops spreads by at
most 120 ps.

A clock gate whose registers lie in two groups more than 250 um apart is
split before the tree is built, and the far group gets a copy of the gate on
the same enable, placed at its centre. Bank interfaces clock registers both
beside their partition and in their tile, up to 300 um apart, and a single
gate between them at the corner cut left a gated net that routing led round
the crowded corner. A buffer SRAM whose pin has no ungated net of the
register tree within 80 um hangs on the net within 200 um whose arrival
comes nearest the registers' mean. An SRAM still more than 12 ps late is
moved to the net within 200 um whose arrival, corrected by the lateness
seen, comes nearest the mean, where that gains at least 5 ps, and an early
one is padded. The nets of the trees' upper levels are routed on M4 to M7,
since M6 and M7 alone are crowded at the corner cut.
``runs/seg_top/spares13_01.rst`` and ``runs/seg_top/slots14_01.rst`` give
the trials.


Timing budgets
==============

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets. Setup uncertainty is 30 ps on the core and 35 ps on line
clocks, and hold uncertainty 10 ps (the requirements, section 6).

.. list-table:: Top pins
   :header-rows: 1
   :widths: 34 22 44

   * - Interface
     - External delay (ns)
     - Reference
   * - RX line
     - 0.26 min, 0.9614 max
     - RX clock at its pin (valid 0.26 ns either side of the rising edge,
       1.2214 - 0.26 = 0.9614)
   * - TX line
     - 0.1 min, -0.1 max
     - falling edge of the forwarded clock at its pin
   * - fabric
     - 0 min, 0.40 max
     - mean core clock arrival
   * - synchronisation unit
     - 0 min, 0.35 max
     - mean core clock arrival
   * - AHB-Lite
     - 0 min, 0.45 max
     - mean core clock arrival

Gray pointers and reset synchronisers are bounded by a maximum delay of 1.0
ns that ignores clock latency, and their hold checks are cut.

In the shift mode every port counts from its own clock's mean arrival,
with 2 ns outside and a minimum of 0. The RX clocks reach no register of
the top, so an RX input may change at its clock's edge at the pin, while
the partition's RX inputs hold up to 50 ps after its ``rx_clk`` pin at FF.
The top's part of each RX path must then take about 80 ps at FF, and the
functional budget leaves it about 243 ps at SS. A fixed line of seven
BUFx2 at each RX input pin of the partitions, five RVT and then two LVT,
meets both: the shift mode's hold at FF keeps 5.1 ps and the flat setup at
SS 26.6 ps (run ``seg_top-signoff-12``). An LVT stage's delay grows about
2.3 times from FF to SS, an RVT stage's 2.5 times and the kit's hold
cells' about three times; seven RVT stages left 10.3 ps of flat setup (run
``seg_top-signoff-11``), and the hold cells 2 to 5 ps.

Timing exceptions
-----------------

Each exception of the constraints has its reason written beside it. The
one inside a clock is the TX multicycle, which compares the TX outputs
with the forwarded clock's falling edge at the same instant as the TX
clock edge that launches them (setup multiplier 0, hold -1). It holds for
these reasons:

- ``tx_clk_fwd`` is the TX clock through one inverter (``clock_forward``),
  so each of its falling edges comes from the rising TX clock edge that
  clocks the TX output registers. The forwarded clock is a generated clock
  on that inverter's output port, so both edges are traced from the same
  source edge.
- The framer takes each word on the next rising edge of ``tx_clk_fwd``,
  half a line period after the change, so the data-edge window of the
  requirements (100 ps either side of the falling edge) is the only timing
  that the framer sees. Without the multicycle, setup would be checked
  against the falling edge one period later and hold against the one
  before, and neither is the window.
- The TX checker of the testbench takes every word at that rising edge
  (the falling edge of ``txN_clk``), checks there that ``txN_clk_fwd`` is
  high, and compares the word, its parity and ``txN_valid`` with the
  expected stream. The workload run checks all eight ports in this way,
  and every other run the ports that carry its traffic.

Partition port budgets
----------------------

Every core-clock output of the partition is launched by a partition flop and
caught by a top register (or the histogram SRAM) after at most one cycle of
top wire. Every core-clock input comes from a top register (or the histogram
SRAM) within one cycle. The top keeps 0.55 ns of each cycle for its wire,
repeaters and register, so the partition has 1.000 - 0.030 - 0.55 = 0.42
ns. A path from a partition to its bank or to the fabric registers is at
most one cycle of wire and repeaters. In the die of *Sizes and floorplan*
the longest, from port 0 at the north end of the column to a bank tile at
the far end of the lower arm, is near 800 um of route (estimate), more than
the 500 um that the plan allowed. The first top placement must show it
within the top's 0.55 ns. For the fabric it did not. Port 0's fabric route
measured about 850 um in run ``seg_top-place-05`` and missed setup at the
pins by 94 ps with one register stage, so the top now registers every
fabric channel twice in each direction and leaves each stage under 500 um
of wire.

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 10 20

   * - Partition ports
     - Dir
     - Max (ns)
     - Min
     - Left in the partition (ns)
   * - ``buf_wr_*``, ``buf_rd_en``, ``buf_rd_addr``, ``fab_ingress_data``,
       ``fab_egress_credit``, ``fab_port_ready``, ``reg_ack``,
       ``reg_rdata``, ``hist_ce``, ``hist_we``, ``hist_addr``,
       ``hist_wdata``
     - out
     - 0.55
     - 0.0
     - 0.42
   * - ``buf_rd_data``, ``fab_egress_data``, ``fab_ingress_credit``,
       ``fab_fabric_ready``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``tod``, ``tod_epoch``, ``tod_step``
     - in
     - 0.55
     - 0.0
     - 0.42
   * - ``hist_rdata`` (SRAM clock-to-output 0.24 ns with the derate, plus
       wire)
     - in
     - 0.45
     - 0.0
     - 0.52
   * - ``rx_data``, ``rx_valid``, ``rx_parity``, against ``rx_clk`` at the
       pin (top 0.9614 plus 15 ps of top wire)
     - in
     - 0.9764
     - 0.26
     - 0.21 before the matched delay
   * - ``tx_data``, ``tx_valid``, ``tx_parity``, against the falling edge
       of ``tx_clk_fwd`` at the pin (100 ps less 10 ps for the top's wires)
     - out
     - -0.09
     - 0.09
     - within 90 ps of the edge

Core-clock budgets count from the mean clock arrival. Every partition output
is driven by a flop, except ``tx_clk_fwd`` and ``scan_out``. Every input is
registered first, except clocks, resets and scan, and ``buf_rd_data`` and
``hist_rdata`` go straight into a flop.


Power
=====

The partition's grid runs to M6 with its pins on M6. The top adds M7 straps
over everything and joins the partitions and SRAMs by macro grids. The 3%
static drop allowed per rail at SS is shared between the levels, because
their drops add:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.63 V
   * - partition, from its M6 pins
     - 1.0%
     - 6.3 mV
   * - top, from its feed points to the partition and macro pins
     - 2.0%
     - 12.6 mV
   * - total
     - 3.0%
     - 18.9 mV

The macros draw 16 x 6 mW + 8 x 1.5 mW = 108 mW, 171 mA at 0.63 V. The
cells' power comes from the activity of the testbench's workload run.

The chip's grid above the block is an assumption of this project, since
the chip is not built here. It is taken to reach the top's M7 straps every
43.2 um across and along them, with a via stack for each rail at every
feed site: VDD on a VDD strap, and VSS on the VSS strap beside it, 1.35 um
away, at the same height. A chip's M8 and M9 mesh carries both rails at the
same pitch, so both rails are fed alike along every edge of the L that the
grid reaches, 132 points each (``flow/seg_top/feed_points.py`` writes them
for sign-off). An earlier model put VSS half a feed pitch from VDD in both
directions, which left VSS 111 points on the L's outline and read 2.41%
against VDD's 1.73% (run ``seg_top-signoff-02``). The SRAMs' current gathers in the lower arm, so the top's M6 and M7
carry straps of the kit's widest width (0.544 um) every 2.7 um, 40% of each
layer. With a quarter of that the lower arm's cells sat 30 to 35 mV down
(run ``seg_top-signoff-01``). The M7 straps thus take about twice the share
of tracks that the corner-cut estimate above allowed, which the routed top
absorbed.

The M5 straps join the rows' M1 and M2 rails, 0.018 um wide, to M6. They
are 0.216 um wide and stand every 2.7 um for each net, so that a row that
ends at an SRAM's halo has a strap of either net within 2.7 um of its first
site. With one every 5.4 um, the large clock buffers at such row ends read
up to 13.0 mV on VSS, 2 to 4 mV more than the cells around them (run
``seg_top-signoff-03``); with one every 2.7 um the flow's own result read
11.3 mV (1.79%) on VSS and 9.4 mV (1.49%) on VDD (trial ``seg_top-ir-02``,
``runs/seg_top/ir_02.rst``), and the whole run ``seg_top-signoff-04`` the
same. Straps of 0.12 um at the same pitch read the same within 0.01% (trial
``seg_top-ir-03``), but the placement that came with them left less setup
slack.


Spare cells
===========

Both levels carry spare cells from release 1.3, so that a later fix can be
made as a metal-only ECO. Such an ECO holds M5 and above, with V4 and the
vias above it, and redraws only M1 to M4 with V0 to V3. The spares are
rewired on M2 to M4, inside their own level.

Fix class
---------

The spares are sized for one fix like that of release 1.2. It needed 25
logic cells, 2 registers, an output buffer and 4 repair buffers, all in the
AHB-Lite slave. A later fix is taken to need up to 30 logic cells and 2
registers in one unit, with buffers for hold or slew on top.

Cluster
-------

Spares come in clusters of RVT cells, placed together:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - ``INVx1``, ``INVx2``
     - 1 each
     - 0.102
     - inversion, small fixes of polarity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - 0.175
     - repair, hold and slew
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 0.175
     - gating and decode
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
     - and-or terms
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 0.350
     - compare and parity
   * - ``AO22x1``
     - 1
     - 0.131
     - two-input mux
   * - ``SDFHx1``
     - 2
     - 0.729
     - new registers
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.087
     - hold every spare input
   * - cluster
     - 15
     - 2.041
     - 11 logic cells and 2 flops

Three clusters hold 33 logic cells and 6 flops, one fix of the class.

Every input of a spare is tied, to the cluster's TIELO or TIEHI cell, and
no output is connected. The logic cells, the ties and the tie nets are
dont_touch, so that no repair of timing, hold or slew takes a spare. The
flops are not dont_touch, because the clock tree builder stops on a
dont_touch flop. Their clock, data, scan input and scan enable are tied
low instead, so that they are no clock sink, lie on no chain and have no
path that a repair could see. The checks tell a spare flop by that
structure, not by its name. Cells are named ``spare_<cluster>_<cell>``.

Distance bounds
---------------

A fix wires a register to spares and back on M2 to M4. At the top these
layers cannot cross a partition, whose abstract blocks M1 to M6, or an
SRAM, which blocks M1 to M4. So a spare serves a register only where one of
the two L-shaped routes between them misses every macro, and only within
the level's bound. The cost of the bound is the Elmore delay of a wire
twice its length (0.5 r c L\ :sup:`2`), at the platform's values for M3
(36.3 ohm/um, 0.154 fF/um) and M4 (20.3 ohm/um, 0.189 fF/um).

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Level
     - Derivation
     - Bound
     - Wire of twice the bound
   * - ``seg_port``
     - An 8 x 4 grid over the 151.58 x 70.74 um core has pitches of 18.95
       and 17.69 um, so no point lies farther than 9.47 + 8.84 = 18.3 um
       from a site.
     - 20 um
     - 4.5 ps on M3
   * - ``seg_top``
     - A cluster at mid-height of a tile's 12 um strip reaches both ends of
       the 84 um strip at 42 + 6 = 48 um. The strip and the lower arm are
       held to the same bound.
     - 50 um
     - 28 ps on M3, 19 ps on M4

A fix at the top must budget that wire. The partition's rows are 51 to 56%
full and its M2 to M4 are crowded, so its bound is kept short.

Placement
---------

The spares are made after global placement, after the scan stitching has
removed its unloaded tie cells and after the placement repair, and before
detailed placement, which legalizes them next to their site
(``flow/spare_cells.tcl`` with ``flow/spare_plan.py``). Each site is moved
onto the nearest core-clock register, so that the spare flops stand beside
a leaf of the core tree. Registers that global placement left off the rows
are not counted, since legalization moves them. The sites are planned 2 um
inside the bound in the partition and 4 um at the top, because
legalization moves registers and spares alike (by up to 1.8 um at the top
in trial ``seg_top-spares-01t``).

* ``seg_port`` has a cluster at each point of an 8 x 4 grid over the core,
  32 clusters or about 2% of its synthesized cells, then one more for each
  group of registers still beyond 18 um. The RX and TX line flops at the
  west edge may take a site of their own domain, whose flops then stand
  beside that domain's leaves.
* ``seg_top`` places its clusters by unit and distance. Each bank tile has
  one in its bank-interface strip, between its two SRAMs. The AHB-Lite
  slave and the time-of-day counter with its distribution have three each,
  at the centres of their registers, which is one fix of the class within
  each unit. Each histogram SRAM has one at its pins, and the ``ahb_`` and
  ``sync_`` pin groups one each. Clusters are then added, each at the
  register that brings the most registers within the bound, until every
  register is within 46 um of one. That leaves few in the fabric register
  rows and none in an empty channel. The histogram logic at the top is the
  SRAM and the wires to its partition, so its points lie at the SRAM's pin
  edge.

The spares are counted apart from the synthesized cells, against which
the specification's size targets stand. ``scripts/spare_report.py`` gives
each level's count by type, the largest distance from a register to its
nearest cluster against the bound, the spares that serve each unit of the
top against the fix class, and that every spare input is tied, no output
loaded and no spare flop clocked or on a chain.


Throughput
==========

At full rate a port moves one cell every 16 x 1.2214 = 19.54 core cycles.
The channels then carry 17 words in 19.54 cycles (87% of the cycles), the
buffer sees 0.87 writes and 0.87 reads a cycle across its two banks, and E0
takes 0.8187 words a cycle, below ``TX_RATE``. The testbench's workload run
reports the worst port's average core cycles between cells, at the fabric
ingress channel and at the TX pins, and the specification's limit for it is
19.6.
