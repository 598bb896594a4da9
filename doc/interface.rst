========================
Colemanite-SEG interface
========================

``seg_top`` connects eight ``seg_port`` partitions to their framers, to
the switch fabric, to the synchronisation unit and to an AHB-Lite bus. The
top reaches each partition through the buffer, histogram, register and
time-of-day interfaces described here. Formats, budgets and the rules of the
data path are in the specification, and the sections named in italics are
those of the specification. Wherever two requests can meet on one address
or resource, the table under Meeting requests below gives the outcome.

All core-domain signals are sampled and launched on the rising edge of
``core_clk``. A "cycle" is a core cycle unless it names another clock.


Top ports
=========

``N`` is the port number, 0 to 7. Pin timing is given in *Timing budgets*
and pin sides in *Sizes and floorplan*.

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``rxN_clk``
     - in
     - 1
     - forwarded RX clock, 818.7 MHz
   * - ``rxN_rst_n``
     - in
     - 1
     - RX reset of port N, active low
   * - ``txN_clk``
     - in
     - 1
     - TX clock of port N from the framer, 818.7 MHz
   * - ``txN_rst_n``
     - in
     - 1
     - TX reset of port N, active low
   * - ``scan_en``
     - in
     - 1
     - 1 selects shift
   * - ``scan_mode``
     - in
     - 1
     - 1 in the shift mode, forces every synchronised reset inactive
   * - ``scan_in``
     - in
     - 24
     - chain 3N + i enters chain i of ``u_portN`` (0 core, 1 RX, 2 TX)
   * - ``scan_out``
     - out
     - 24
     - chain outputs, in the same order

.. list-table:: Line ports of port N
   :header-rows: 1
   :widths: 22 7 7 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rxN_data``
     - in
     - 128
     - ``rxN_clk``
     - line word, byte 0 in bits 127:120
   * - ``rxN_valid``
     - in
     - 1
     - ``rxN_clk``
     - word valid
   * - ``rxN_parity``
     - in
     - 2
     - ``rxN_clk``
     - even parity of bits 127:64 (bit 1) and 63:0 (bit 0)
   * - ``txN_clk_fwd``
     - out
     - 1
     -
     - ``txN_clk`` inverted
   * - ``txN_data``
     - out
     - 128
     - ``txN_clk_fwd``
     - line word, as on RX
   * - ``txN_valid``
     - out
     - 1
     - ``txN_clk_fwd``
     - low while no word is ready
   * - ``txN_parity``
     - out
     - 2
     - ``txN_clk_fwd``
     - as on RX

RX words are taken on the rising edge of ``rxN_clk``. TX data change at the
falling edge of ``txN_clk_fwd``, and the framer takes them on its rising
edge. While ``txN_valid`` is low, ``txN_data`` and ``txN_parity`` carry no
meaning.

.. list-table:: Fabric ports of port N (core clock)
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``fabN_ingress_data``
     - out
     - 132
     - channel word to the fabric (*Channel word*)
   * - ``fabN_ingress_credit``
     - in
     - 1
     - one-cycle pulse, one cell credit granted by the fabric
   * - ``fabN_egress_data``
     - in
     - 132
     - channel word from the fabric
   * - ``fabN_egress_credit``
     - out
     - 1
     - one-cycle pulse, one buffer slot granted to the fabric
   * - ``fabN_port_ready``
     - out
     - 1
     - link signal of the port
   * - ``fabN_fabric_ready``
     - in
     - 1
     - link signal of the fabric

The top registers every fabric signal twice on its way, alike for every
port and every signal, and the partition registers its inputs once more. A
value at the fabric pins reaches the partition's logic three cycles later,
and a partition output appears at the pins two cycles after it appears at
the partition's pin. A credit that the fabric grants in the first cycle in
which both link signals are high at the pins is counted. The first of the
30 egress credits of a new link reaches the pins in the later of two
cycles, the one after ``fabN_port_ready`` rises there and the sixth after
``fabN_fabric_ready`` rises. The credit protocol holds for these lengths
as long as ``fabN_fabric_ready`` stays low long enough each time it falls
(*Credits and link*).

.. list-table:: Synchronisation unit (core clock)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``sync_tod``
     - out
     - 64
     - time of day in 2^-16 ns, from the counter register
   * - ``sync_tod_load``
     - in
     - 1
     - load ``sync_tod_value`` and ``sync_tod_epoch`` in this cycle
   * - ``sync_tod_value``
     - in
     - 64
     - time to load, in 2^-16 ns
   * - ``sync_tod_epoch``
     - in
     - 1
     - epoch bit loaded with the time
   * - ``sync_incr_load``
     - in
     - 1
     - load ``sync_incr_value`` in this cycle
   * - ``sync_incr_value``
     - in
     - 40
     - increment per core cycle in 2^-32 ns (nominal 2^32)

The inputs are registered first. A time load presented in cycle c appears
on ``sync_tod`` in cycle c+2, and in the partitions' local time in cycle
c+7. The increment resets to 2^32.

.. list-table:: AHB-Lite slave (core clock)
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - bits 11:2 select the register, bits 1:0 must be 0, the others are
       ignored
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - must be 3'b010 (word)
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``
     - in
     - 3, 4, 1
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the bus's HREADY
   * - ``ahb_hreadyout``
     - out
     - 1
     - low for each wait state
   * - ``ahb_hresp``
     - out
     - 1
     - 1 in both cycles of an ERROR response, else 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, valid in the last cycle of the data phase


Partition ports
===============

``seg_port`` keeps the line names without the port number and adds the
interfaces to the top. Every output is driven by a flop, except
``tx_clk_fwd`` and ``scan_out``. The budgets are in *Partition port
budgets*.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock and reset
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1, 1
     -
     - RX clock and reset
   * - ``rx_data``, ``rx_valid``, ``rx_parity``
     - in
     - 128, 1, 2
     - ``rx_clk``
     - as ``rxN_*``
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     -
     - TX clock and reset
   * - ``tx_clk_fwd``
     - out
     - 1
     -
     - ``tx_clk`` inverted
   * - ``tx_data``, ``tx_valid``, ``tx_parity``
     - out
     - 128, 1, 2
     - ``tx_clk_fwd``
     - as ``txN_*``
   * - ``fab_ingress_data``, ``fab_ingress_credit``
     - out, in
     - 132, 1
     - core
     - as ``fabN_ingress_*``
   * - ``fab_egress_data``, ``fab_egress_credit``
     - in, out
     - 132, 1
     - core
     - as ``fabN_egress_*``
   * - ``fab_port_ready``, ``fab_fabric_ready``
     - out, in
     - 1, 1
     - core
     - link signals
   * - ``buf_wr_en``, ``buf_wr_addr``, ``buf_wr_data``
     - out
     - 1, 9, 128
     - core
     - buffer write request, word address
   * - ``buf_rd_en``, ``buf_rd_addr``
     - out
     - 1, 9
     - core
     - buffer read request, word address
   * - ``buf_rd_data``
     - in
     - 128
     - core
     - read data, 3 cycles after ``buf_rd_en``
   * - ``hist_ce``, ``hist_we``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 1, 8, 32
     - core
     - histogram SRAM request (``hist_we`` 1 for a write)
   * - ``hist_rdata``
     - in
     - 32
     - core
     - histogram read data, 1 cycle after ``hist_ce``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - core
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - core
     - register answer
   * - ``tod``, ``tod_epoch``, ``tod_step``
     - in
     - 64, 1, 1
     - core
     - time-of-day bus
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 3
     -
     - scan control and chain inputs (0 core, 1 RX, 2 TX)
   * - ``scan_out``
     - out
     - 3
     -
     - chain outputs

``buf_wr_addr``, ``buf_wr_data`` and ``reg_rdata`` come from gated flops
without reset, so they are unknown until the first write request or the
first answer. ``hist_addr`` is unknown until the histogram's first access,
the clear whose first write reaches the pins in the second cycle after the
core reset. The enables
that qualify them (``buf_wr_en``, ``reg_ack``, ``hist_ce``) are reset.

The buffer address splits into bank (bit 0) and bank address (bits 8:1).
The top's bank interface presents ``buf_wr_*`` and ``buf_rd_*`` to the two
SRAMs one cycle later (*Bank timing*). The ``hist_*`` outputs drive the
histogram SRAM's pins directly.

Time-of-day bus
---------------

The top drives the same bus to every partition, two registers after the
counter. The partition passes the time and the epoch through three registers
and the step through two.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Cycle at the pins
     - ``tod``
     - ``tod_step``
     - Partition's local time three cycles later
   * - ordinary
     - counter value two cycles earlier
     - 0
     - ``tod``
   * - k
     - loaded value, first sent (k = c+4 for a load at the top pins in
       cycle c)
     - 0
     - loaded value
   * - k+1
     - step of that load
     - 1
     - held at the loaded value
   * - k+2
     - counter value, two increments past the loaded value
     - 0
     - ``tod``

``tod_epoch`` carries the epoch bit with the time. In cycle k+3 the local
time shows the loaded value, and the new epoch and the new step take effect
in that same cycle. The partition's time becomes valid in cycle k+3 of the
first load after its core reset.

Register bus
------------

One access at a time runs between the top and a partition.

* The top raises ``reg_req`` for one cycle with ``reg_write``, ``reg_addr``
  (the register offset divided by 4) and ``reg_wdata`` valid in that cycle.
* The partition answers with ``reg_ack`` high for one cycle. ``reg_rdata``
  is valid with ``reg_ack`` and is 0 for a write.
* The top issues no further request to that partition before the answer.
* A read of an unmapped offset returns 0, and a write to it or to a
  read-only register is acknowledged and ignored.

For a request in cycle r the partition samples the register in cycle r+1
and answers in cycle r+2, and a write takes effect from cycle r+2. A
``HIST_DATA`` read waits for the histogram SRAM. It is answered in cycle r+6
when the SRAM is free, up to 4 cycles later when an update holds it, and
after the clear when one runs (see Meeting requests below).

The top passes each request and each answer through one register stage
between the AHB-Lite slave and the partition.


AHB-Lite behaviour
==================

The slave takes a transfer at a rising edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_hreadyout`` are high, ``ahb_htrans`` is NONSEQ or
SEQ, and the top's core is out of reset. IDLE and BUSY transfers get an OKAY
with no wait state. Bursts are taken beat by beat as single transfers.

* Only word accesses are served: ``ahb_hsize`` 3'b010 at an address whose
  bits 1:0 are 0. Every other transfer that the slave takes is refused with
  an ERROR response (see ERROR response below).
* ``ahb_haddr[11:2]`` selects the register, so the map repeats every 4 KB.
* Every word access ends OKAY.
* Every transfer takes at least one wait state, and a top register exactly
  one.
* A port register holds ``ahb_hreadyout`` low until the partition's answer
  has come back through the top. Every port register takes 6 wait states,
  except ``HIST_DATA``, which takes 10 when the histogram SRAM is free, up
  to 14 when an update holds it, and more during a clear.
* A port register write takes effect in the fifth cycle after its address
  phase, two cycles before the transfer ends.
* ``ahb_hrdata`` is valid in the cycle in which ``ahb_hreadyout`` returns
  high and carries no meaning for a write.
* An unmapped address reads 0 and ignores writes, with the wait states of
  its block (6 in a port block, one for 0x020 to 0x0FF and for 0x900 to
  0xFFF).

While the top's core is in reset, ``ahb_hreadyout`` is high, ``ahb_hrdata``
is 0 and every transfer is answered OKAY without effect, narrow and
misaligned ones too.

ERROR response
--------------

Release 1.2 added the ERROR response as an ECO of the routed top, and the
RTL holds it from release 1.3. Up to release 1.1 the slave ignored
``ahb_hsize`` and ``ahb_haddr[1:0]`` and answered every transfer OKAY, so a
byte or halfword write wrote all 32 bits of ``ahb_hwdata``.

A transfer that the slave takes in cycle t with ``ahb_hsize`` other than
3'b010, or with ``ahb_haddr[1:0]`` other than 0, is refused with the
two-cycle AHB-Lite ERROR response:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - Note
   * - t
     - 1
     - 0 or 1
     - address phase of the refused transfer
   * - t+1
     - 0
     - 1
     - first ERROR cycle
   * - t+2
     - 1
     - 1
     - second ERROR cycle, the transfer ends
   * - t+3
     - that of the next transfer
     - 0
     - 1 only if a transfer taken in t+2 is refused too

The ERROR has the timing of a top register access, whatever the address
decodes to. A refused transfer has no effect at all. No register is
written, no request reaches a partition, ``TOD_HIGH`` is not latched and no
histogram clear starts, so a port register answers a refused access in two
cycles rather than after its wait states. ``ahb_hrdata`` carries no meaning
in the two ERROR cycles.

The next transfer can be presented in cycle t+2, and the slave takes it at
the end of that cycle as after any completed transfer. Its own answer then
follows from t+3, so a narrow access presented there starts a new ERROR
response at once. A master that cancels the next transfer after the first
ERROR cycle presents IDLE in t+2, which is answered OKAY with no wait state.
Nothing presented in t+1 is taken, because ``ahb_hreadyout`` is low there.

The slave reads ``ahb_hready`` only to take a transfer. While another
slave holds ``ahb_hready`` low, a narrow access in its address phase is not
taken, and it is refused once it is taken at the first edge with
``ahb_hready`` high.

Outside a data phase of its own, for example while another slave's data
phase runs, the slave gives ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0.

A core reset cannot end a started ERROR response OKAY, because AHB-Lite
forbids that after the first ERROR cycle. The reset acts from the rising
edge after ``core_rst_n`` falls, so a cycle in which the pin falls still
shows the values that it would show without the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``core_rst_n`` falls
     - Answer
   * - in cycle t
     - The transfer is not taken. t+1 gives the reset's OKAY with no wait
       state and ``ahb_hrdata`` 0.
   * - in cycle t+1
     - t+1 is the first ERROR cycle (``ahb_hreadyout`` 0, ``ahb_hresp`` 1).
       t+2 is the second (both 1), with ``ahb_hrdata`` 0. From t+3 the
       slave behaves as in reset.
   * - in cycle t+2
     - t+2 is the second ERROR cycle, and the transfer ends there. From t+3
       the slave behaves as in reset.

The first transfer after a core reset is checked as any other, so a narrow
access in the first cycle after the reset gets an ERROR.


Registers
=========

All registers are 32 bits wide. Unused bits read 0 and ignore writes.
Times are unsigned, in 2^-16 ns, unless stated. Counters are 32 bits, wrap
at 2^32, and are cleared only by a core reset. A read does not clear them.

Top block
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x53454701
     - block identifier
   * - 0x004
     - ``TOD_LOW``
     - RO
     - 0
     - time of day, bits 31:0. A read latches bits 63:32 into
       ``TOD_HIGH``.
   * - 0x008
     - ``TOD_HIGH``
     - RO
     - 0
     - time of day, bits 63:32, as latched by the last ``TOD_LOW`` read
   * - 0x00C
     - ``INCREMENT_LOW``
     - RO
     - 0x00000000
     - increment, bits 31:0
   * - 0x010
     - ``INCREMENT_HIGH``
     - RO
     - 0x00000001
     - bits 7:0, increment bits 39:32
   * - 0x014
     - ``TOD_STATUS``
     - RO
     - 0
     - bit 0 time valid (a load since the core reset), bit 1 epoch
   * - 0x018
     - ``STEP_LOW``
     - RO
     - 0
     - step of the last load, bits 31:0
   * - 0x01C
     - ``STEP_HIGH``
     - RO
     - 0
     - step of the last load, bits 63:32 (the step is signed)

The step and the increment change only at a load, so you read their two
halves without a latch while no load is in progress.

Port blocks
-----------

Port N's block starts at 0x100 x (N + 1), so port 0 is at 0x100 and port 7
at 0x800. The offsets below are within the block.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``STATUS``
     - RO
     -
     - bit 0 In-frame, bit 1 time valid, bit 2 ``fab_port_ready``, bit 3
       ``fab_fabric_ready`` (registered), bit 4 histogram clear running,
       bit 5 RX domain in reset, bit 6 TX domain in reset
   * - 0x04
     - ``TARGET_DELAY``
     - RW
     - 0x03E80000
     - release delay after the ingress time (reset 1,000 ns)
   * - 0x08
     - ``LATE_LIMIT``
     - RW
     - 0x00640000
     - lateness above which a head cell is discarded (reset 100 ns)
   * - 0x0C
     - ``FILTER_SHIFT``
     - RW
     - 4
     - bits 3:0, the filter's ``k``
   * - 0x10
     - ``FILTER_VALUE``
     - RO
     - 0
     - filter output ``y``
   * - 0x14
     - ``TX_RATE``
     - RW
     - 0xD1A1
     - bits 15:0, E0 admission rate in words per core cycle, as a
       fraction of 2^16
   * - 0x18
     - ``HIST_BASE``
     - RW
     - 0
     - residence at the start of bin 0
   * - 0x1C
     - ``HIST_SHIFT``
     - RW
     - 16
     - bits 4:0, bin width as a power of two in 2^-16 ns
   * - 0x20
     - ``HIST_INDEX``
     - RW
     - 0
     - bits 7:0, the bin that ``HIST_DATA`` reads
   * - 0x24
     - ``HIST_DATA``
     - RO
     -
     - count of bin ``HIST_INDEX``
   * - 0x28
     - ``HIST_CLEAR``
     - WO
     -
     - any write starts a clear of all 256 bins, reads 0
   * - 0x2C
     - ``FILL_LEVEL``
     - RO
     - 0
     - bits 4:0, committed cells whose slots are not yet freed (0 to 30)
   * - 0x30
     - ``LAST_RESIDENCE``
     - RO
     - 0
     - residence of the last cell that passed E0 (clamped)
   * - 0x40
     - ``CELLS_SENT``
     - RO
     - 0
     - cells started on the ingress channel
   * - 0x44
     - ``CELLS_DROPPED``
     - RO
     - 0
     - ingress payloads dropped because the cell could not start
   * - 0x48
     - ``RX_OVERFLOW``
     - RO
     - 0
     - RX words lost at a full RX FIFO
   * - 0x4C
     - ``RX_PARITY_ERRORS``
     - RO
     - 0
     - RX words with a parity error
   * - 0x50
     - ``FRAME_LOSSES``
     - RO
     - 0
     - Out-of-frame declarations
   * - 0x54
     - ``CELLS_RECEIVED``
     - RO
     - 0
     - egress cells committed to the buffer
   * - 0x58
     - ``CELLS_LATE``
     - RO
     - 0
     - cells released late
   * - 0x5C
     - ``CELLS_DISCARDED``
     - RO
     - 0
     - head cells discarded by the late limit
   * - 0x60
     - ``CELLS_MALFORMED``
     - RO
     - 0
     - egress cells abandoned, or arriving with no free slot
   * - 0x64
     - ``EGRESS_PARITY_ERRORS``
     - RO
     - 0
     - egress channel words with a parity error
   * - 0x68
     - ``PTP_CORRECTED``
     - RO
     - 0
     - event messages corrected at egress
   * - 0x6C
     - ``HIST_DROPPED``
     - RO
     - 0
     - histogram updates dropped during a clear

Offsets 0x34 to 0x3C and 0x70 to 0xFC are unmapped. ``STATUS`` has no
single reset value, because bits 5 and 6 follow the line resets.

``TX_RATE`` must stay above the rate of the port's source, or E0 falls
behind and cells are discarded. The reset value serves every source up to
200 ppm fast. ``TARGET_DELAY`` is chosen as *Choosing the target delay*
describes.


Meeting requests
================

The table lists every place where two requests can meet on one address or
resource, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Histogram update and a ``HIST_DATA`` read of the same bin
     - The update has priority on the SRAM. The read waits, and returns the
       count including every update that has completed before its own SRAM
       read, the colliding one included. It waits for at most one update,
       4 cycles.
   * - Histogram update during a clear
     - The update is dropped and ``HIST_DROPPED`` incremented, whatever its
       bin.
   * - ``HIST_DATA`` read during a clear
     - The read waits until the clear has ended and returns the bin's count
       after it (0, unless an update has completed since). The AHB-Lite
       access then has up to 256 more wait states.
   * - ``HIST_CLEAR`` written during a clear
     - Ignored. The running clear finishes.
   * - Core reset
     - Every histogram is cleared as by ``HIST_CLEAR`` after the release,
       and ``STATUS`` bit 4 shows it.
   * - Configuration write while a cell uses the register
     - The new value applies from the cycle in which the write takes
       effect. ``TARGET_DELAY`` and ``LATE_LIMIT`` are used once per cell,
       the first when the head cell's header arrives and the second at its
       evaluation, so a waiting head cell keeps its release time.
       ``HIST_BASE`` and ``HIST_SHIFT`` are used when a cell's bin is
       computed, and counts already made stay where they are.
       ``FILTER_SHIFT`` is used at each filter update. ``TX_RATE`` is used
       every cycle and the accumulator keeps its content. These uses fall
       on internal cycles, so a check accepts either value for a cell whose
       use falls between the address phase and the end of the data phase.
   * - Counter increment and a read of the counter in one cycle
     - The order is free. The read returns the value before or after the
       increment.
   * - Time load and increment load in one cycle
     - Both apply. The counter takes the loaded value with a zero fraction,
       the step is measured against the old increment, and the new
       increment applies from the next cycle.
   * - Buffer write and read on one bank in one cycle
     - Never requested. The read scheduler issues no read to the bank that
       the writer uses in that cycle. A read issued
       in a later cycle than a write to the same address returns the new
       word.
   * - Ingress credit pulse and a cell start in one cycle
     - Both apply (count + 1 - 1). The start is decided on the count before
       the pulse, so a start at count 0 does not take the arriving credit
       and the cell is dropped.
   * - Ingress credit pulse at count 63
     - The count saturates at 63 and the credit is lost.
   * - Header of a new cell and the last payload word of the previous cell
       at the cell builder
     - The payload word goes first and the header waits one cycle behind
       it. The header keeps the time at which payload word 0 arrived. A
       cell whose payload word 0 finds both places of the builder's queue
       taken is dropped whole and counted in ``CELLS_DROPPED``.
   * - Header read and payload read in the read scheduler
     - The header read goes first and the payload read waits one cycle.
   * - Release of a head cell and an epoch change
     - Decisions and releases pause in the cycle in which the epoch changes
       and in the four cycles after it. A cell that falls due in the pause
       is released when it ends.
   * - Odd word at the TX pairing while the open entry does not hold its
       predecessor
     - Only a malformed stream does this. The odd word is placed in the
       open entry's second place all the same.
   * - Egress slot freed and a cell's first word arriving in one cycle
     - Independent. The credit for the freed slot goes out in a later
       cycle, so the arriving cell uses a slot granted earlier.
   * - Two egress credits due in one cycle (a cell read out and a malformed
       cell abandoned)
     - Sent on successive cycles. None is lost.
   * - Egress cell whose first word arrives while all 30 slots hold
       committed cells
     - The fabric has used a credit it did not have. The cell is not
       written, ``CELLS_MALFORMED`` is incremented and no credit is
       returned.
   * - Egress word in the cycle the link goes down
     - A word is taken only while the registered link is up. An open cell
       whose remaining words meet a down link is dropped and its slot is
       not committed.
   * - AHB-Lite access during a core reset
     - OKAY with no wait state, no effect, ``ahb_hrdata`` 0.
   * - Core reset asserted during the wait states of a port access
     - The transfer ends OKAY in the next cycle with ``ahb_hrdata`` 0. A
       write may or may not have reached the partition, which is reset as
       well.
   * - Core reset asserted in the first cycle of an ERROR response
     - The ERROR's second cycle follows as without the reset, with
       ``ahb_hrdata`` 0, and the reset's OKAY behaviour holds from the cycle
       after it.
   * - Refused transfer to ``HIST_CLEAR``, ``TOD_LOW`` or any register
     - ERROR in two cycles. Nothing is cleared, latched or written.
   * - AHB-Lite access during an RX or TX reset of a port
     - Served normally. ``STATUS`` bits 5 and 6 show the reset.


Reset timing at the pins
========================

A domain leaves reset on the second rising edge of its clock after its
reset pin rises, and on the third on silicon when the synchroniser's first
flop goes metastable. In simulation, with the pin changing away from a clock
edge, it is exactly the second. The cycle after that edge is the first cycle
after the reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - First cycle after
     - What the ports do
   * - core reset
     - An AHB-Lite transfer is taken. A time load is taken and makes the
       time valid. ``fab_port_ready`` stays low until that load has reached
       the partition, and fabric words and credits are ignored until the
       link is up. The histogram clear's first write (bin 0) reaches
       the pins in the second cycle after the reset, and its last (bin 255)
       255 cycles later.
   * - RX reset of port N
     - A word with ``rxN_valid`` high in this cycle is the first one taken.
       A word sampled on the edge that ends the reset is ignored. The word
       reaches the core once the RX FIFO's core side has left reset, on the
       second core edge after ``rxN_rst_n`` rises.
   * - TX reset of port N
     - The TX FIFO's core side leaves reset on the second core edge after
       ``txN_rst_n`` rises, and E0 admits words again from the third core
       cycle after that. ``txN_valid`` rises once the first entry has
       crossed.
   * - fabric up (``fabN_fabric_ready`` rises)
     - With ``fabN_port_ready`` high, the link comes up at the partition
       after the top's pipeline and the partition's input registers, and
       the 30 egress credits follow on consecutive cycles.
       An ingress credit is counted from the cycle the link is up.

Hold each reset pin low for at least four cycles of the slower of its own
clock and ``core_clk``, with both clocks running. Hold ``core_rst_n`` low
with every line clock running too, for at least four cycles of the slowest
of ``core_clk`` and the line clocks, because the line side of each crossing
FIFO takes the core reset only on edges of its own clock. The registers
reset synchronously, and the crossing FIFOs' pointer synchronisers have no
reset, so each side's reset pointer must reach the other side before the
reset ends. That takes at least about three cycles of each clock.
