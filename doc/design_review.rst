============================
Colemanite-SEG design review
============================

The plan of Colemanite-SEG was reviewed before design work, against the
requirements alone, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the design's own hazards. Each row
below is a fault shown by a failing case, with its fix and the test or run
that covers it. No requirement was eased.

The specification holds the fixes as settled. The results of the covering
tests and runs are kept with the run records, not here.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Room in the TX crossing FIFO is reserved at E0, so its loop holds the
       egress pipeline, 12.7 to 14.9 ns or 12.2 words at line rate. At 4
       entries the TX side carries about 71% of the rate.
     - serious
     - The TX FIFO is fixed at 8 two-word entries. ``CROSS_DEPTH`` sizes
       the RX FIFO alone, whose loop is 6.7 ns (5.5 words).
     - Bench run ``+test=workload`` at ``CROSS_DEPTH`` 6, with cycles per
       cell at the fabric and at the TX pins within 19.6, and the RTL
       assertion ``tx_fifo_room``. No bench run was made at 4 or 8
       entries. Depth 8 was only synthesized (run ``seg_port-synth-d8``),
       and depth 4 synthesized and placed (runs ``seg_port-synth-d4`` and
       ``seg_port-place-06``).
   * - R2
     - Back-to-back egress cells arrive while reads run at the TX pace.
       Writes collide with reads three times a cell, and a two-word write
       queue overflows inside the first cell.
     - serious
     - There is no write queue. A write always wins its bank and the read
       waits, now by the two-word read window (S6).
     - Bench run ``+test=egress``, with back-to-back egress cells on port
       0 while it releases, every TX word checked against the cell that
       the fabric delivered, and the RTL assertion ``bank_conflict``.
   * - R3
     - Because 956 = 59 x 16 + 12, the correction-field word moves through
       four places in its cell. A per-cell stamp breaks the 6-cycle rule
       (15 cycles at place 14), and stamping the word against the cell's
       ingress time is wrong by up to 17 ns, swinging 14.7 ns from frame
       to frame.
     - serious
     - The correction-field word is stamped at E0 and corrected against its
       own ingress time, now split between ingress and egress (S4), with
       the constant latency of S5.
     - Bench run ``+test=ptp``, with the word at each of its four places
       and every field change checked against the word's pin-to-pin time,
       and the RTL assertion ``correction_latency``.
   * - R4
     - The source RX clock runs 20 ppm fast and the egress TX clock 20 ppm
       slow. 2,047 extra cells a second fill the 2.5 spare slots in 1.2
       ms, and from then on every cell is late.
     - serious
     - The TX clock rate rule is stated for chip integration, and the late
       limit (R7) bounds the loss.
     - Bench runs ``+test=tx_clock +variant=0`` and ``+variant=1``, with
       a TX clock 3% slow (late and discard counters move, no credit is
       lost) and one 3% fast (gaps in ``tx_valid``, no loss).
   * - R5
     - Port 3 holds 20 cells with 8 credits unused in the fabric. After a
       core reset it grants 30 more, so the fabric holds 38 credits for 30
       slots.
     - serious
     - Link signals ``fabN_port_ready`` and ``fabN_fabric_ready``. While
       either is low, both ends hold their credits at reset values, no
       cell starts and an open cell is dropped. S3 completes the rule.
     - Bench runs ``+test=reset_core`` and ``+test=reset_fabric``, each
       in mid-traffic with a transfer in the first cycle after the reset,
       credit accounts kept by the bench's fabric, and the RTL assertion
       ``credit_bound``.
   * - R6
     - A time step back of 1 ms holds every waiting cell for 1 ms. A step
       forward of 1 s puts 1 s into correction fields, the filter and the
       histogram.
     - serious
     - An epoch bit in the header and a recorded step, added to the
       ingress time of cells from the previous epoch. Loads are spaced by
       more than the largest residence. S2 settles where the epoch comes
       from.
     - Bench run ``+test=tod``, with loads 5 us forward and 3 us back
       while cells wait, release times and corrections checked by the
       bench.
   * - R7
     - Port 5's TX clock stops for 2 us. The buffer fills, and afterwards
       every cell leaves about 586 ns late with no headroom left.
     - serious
     - A head cell later than ``LATE_LIMIT`` is discarded whole, counted,
       and its credit returned. The target delay returns only with a TX
       clock faster than the source (see the changes below).
     - Bench run ``+test=tx_clock +variant=1``, with port 0's TX clock
       3% fast and stopped for 800 ns, its discards counted and its last
       ten cells within ``LATE_LIMIT`` plus 10 ns of its best latency.
   * - R8
     - About 3,150 signals turn the corner to the lower arm. The router
       derates M2 to M7 by 0.25 and sees 2,960 tracks, so the cut stands
       at 106% before placement.
     - serious
     - The strip is widened to 80 um. The router then sees about 4,250
       tracks and the cut stands near 74%.
     - Runs ``seg_top-place-01`` to ``seg_top-place-05``, with the
       congestion map of the cut (11 tracks of global-route overflow left
       in run 05), and the routed top with no router violation (run
       ``seg_top-route-07``).
   * - R9
     - An outline sized from the pre-layout area (3,500 um2 at 56%, 6,250
       um2) ends at 60 to 69% once scan, the trees, repair and RX delay
       matching add 8 to 24%.
     - serious
     - The outline is sized from 1.16 times the scan netlist's area, about
       7,250 um2 (125 x 58 um), and the die regrown to 406 x 568 um.
     - Partition floorplan check (``scripts/check_floorplan.py``, 52 to
       56%) on the routed partition in ``make signoff``, and sign-off's
       utilisation figure (run ``seg_port-signoff-02``).
   * - R10
     - A partition at its 80 ps limit (255 to 335 ps) with top arrivals of
       300 to 330 ps gives 110 ps of flat skew.
     - serious
     - The partition is built to 50 ps and the top to 40 ps, with 10 ps
       for the shift between corners. The top is balanced to the routed
       partition at each corner, and the SRAM clock pins hang on the
       register tree. The histogram SRAMs have since moved to the
       partitions' trunk (see the changes below).
     - Hierarchy report (``make check-hierarchy``) with flat skew and
       insertion at SS and FF on the routed hierarchy, run in ``make
       signoff`` (run ``seg_top-signoff-08``).
   * - R11
     - The strip runs only beside the notch, so the histogram SRAMs of
       ports 5 to 7 have no place beside their partitions.
     - minor
     - They stand in the lower arm beside their partitions, and the lower
       arm's width counts them.
     - Top floorplan check (``scripts/check_top_floorplan.py``) of macro
       places and orientation, in ``make signoff``.

R8 and R9 rest on the plan's cell estimates. The specification has since
redone the outline by the same rule from the synthesized netlist and fixed
it at RTL freeze, and the covering checks apply to its figures (see the
changes below).

Second review
=============

A second review of the fixed plan worked six more cases through it. Each
is now settled as the specification states.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - With E0 limited to the nominal word rate, a source 20 ppm fast
       delivers more words than E0 admits. The buffer fills and cells are
       lost.
     - serious
     - ``TX_RATE`` resets to the nominal rate plus 200 ppm (0xD1A1). The
       TX FIFO reservation sets the long-term rate.
     - Bench run ``+test=workload``, with source and TX clock at the
       nominal rate and no cell late or discarded, and the reset value of
       ``TX_RATE`` read in ``+test=hist``. No bench run has a source 20 ppm
       fast. The model's unit test
       ``test_e0_rate_passes_a_fast_source_on_a_slow_core``
       (``tests/test_model.py``) shows that the reset rate admits a source
       20 ppm fast against a core clock 100 ppm slow, and that the nominal
       rate does not.
   * - S2
     - After one block's core reset its epoch bit restarts and no longer
       matches the other blocks, so cells between them get the wrong step.
     - serious
     - The epoch bit is loaded with the time from the synchronisation unit
       (``sync_tod_epoch``). ``fabN_port_ready`` stays low until the first
       load after the reset, and that load's step is recorded as zero.
     - Bench run ``+test=reset_core``, with ``fabN_port_ready`` low until
       the load after the reset, ``STEP_LOW`` 0 after it, and the later
       releases and corrections checked by the bench.
   * - S3
     - The fabric resets while the buffer still holds cells, and on return
       it receives 30 new credits, more than there are free slots.
     - serious
     - When ``fabN_fabric_ready`` falls, ``fabN_port_ready`` goes low and
       stays low until the buffer holds no cell. Only then are the 30
       credits granted.
     - Bench run ``+test=reset_fabric`` on ports 0 and 6 in mid-traffic,
       with ``fabN_port_ready`` low until the stored cells are out and the
       egress credits held by the bench's fabric never above the 30
       slots.
   * - S4
     - The header leaves when payload word 0 arrives, before the
       correction-field word, so it cannot carry that word's ingress
       offset.
     - serious
     - At ingress the builder subtracts the word's ingress offset from the
       correction field and patches the CRC. Egress adds its stamp minus
       the header time. The header carries no offset.
     - Bench run ``+test=ptp``, with the word at each of its four places,
       including the one whose CRC word falls in the next cell, and field
       and CRC checked at the fabric and at the TX pins.
   * - S5
     - Writing the TX FIFO in pairs as words arrive puts the corrected
       field first or second in its pair, so its latency varies.
     - serious
     - Pairs are formed by frame word index. The correction-field word has
       the odd index 9, so it is always second in its pair or alone, and
       enters the FIFO a constant 6 cycles after its stamp.
     - The RTL assertion ``correction_latency`` on every corrected word,
       and the pairing rule in the model's unit tests
       (``tests/test_model.py``).
   * - S6
     - Fabric words spaced one cycle apart land each time on the bank of
       the next read, which halves the buffer's read rate.
     - serious
     - The read scheduler issues the oldest unissued word of a two-word
       window whose bank the writer does not use, and a prefetch queue
       restores the order.
     - Bench run ``+test=egress``, with fabric words every second cycle
       on port 0 while it releases, no cell late or discarded and the
       release latency within its 10-ns spread.

Changes after the reviews
=========================

The RTL, the first synthesis and the layout brought the changes below. The
specification states each of them. They have not had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Change
     - Effect
     - Covered by
   * - The partition places 27,197 cells with about 9,950 flops (runs
       ``seg_port-place-01`` and ``seg_port-place-02``), against 24,000
       and 5,900 planned.
     - The outline grows to 152.658 x 71.820 um, fixed at RTL freeze, and
       the top's box to 486.432 x 680.940 um, with an 80-um strip and a
       278.4-um lower arm. The corner cut falls to about 70% of the
       router's tracks, and the longest partition to bank route grows to
       near 800 um. ``CROSS_DEPTH`` = 6 brings the synthesized partition
       nearest 24,000 cells (24,275, run ``seg_port-synth-d6``).
     - Runs ``seg_top-place-04`` and ``seg_top-place-05`` on the larger
       partition, and the partition and top floorplan checks
       (``scripts/check_floorplan.py``, ``scripts/check_top_floorplan.py``)
       in ``make signoff`` (run ``seg_top-signoff-08``).
   * - The cell builder queues a header behind the last payload word of
       the previous cell, in two places.
     - A cell whose payload word 0 finds both places taken is dropped and
       counted. Only a backlog in the RX FIFO can cause it.
     - No run is aimed at this drop. Every bench run that allows no drop
       fails on a cell dropped while credits were available.
   * - The release compare is pipelined over three stages.
     - A cell is released 3 cycles after its release time, and decisions
       pause for five cycles at each epoch change.
     - Bench run ``+test=tod``, whose time loads change the epoch while
       cells wait, with every release at or after its target delay and
       within the bench's 10-ns spread. No run checks the 3 cycles or the
       pause exactly.
   * - The late limit discards late cells but cannot drain the backlog
       behind them.
     - With a TX clock at the source rate, up to ``LATE_LIMIT`` of
       lateness stays after a stall. The TX clock rule in the integration
       notes asks for a faster or steered clock.
     - Bench runs ``+test=reset_tx`` (port 0) and ``+test=tx_clock
       +variant=0`` (port 2), which stall a TX clock at the source rate
       and accept the last ten cells up to ``LATE_LIMIT`` above the best
       latency.
   * - The TX FIFO wait is steady only while the TX clock keeps up with
       the source.
     - The correction error bound of about 7.9 ns holds only then.
     - Every bench run, which holds the spread of each port's correction
       error to 5.6 ns, a bench limit below the bound plus 0.2 ns for
       line capture and launch. The port with the 3% slow TX clock in the
       ``tx_clock`` runs is left out, and the ``tod`` run, whose time runs
       1/64 fast, allows 3 ns more.
   * - The top's first placements (runs ``seg_top-place-01`` to
       ``seg_top-place-05``) missed setup on two structural paths, a
       serious fault because repair alone cannot close them. In run 05
       port 0's fabric route, about 850 um with one register stage,
       missed the pins by 94 ps, and the bank read select, one register
       fanned out to 128 multiplexers, missed by 99 ps. A second fabric
       stage would also take the core reset about 650 um from its
       synchroniser, beyond one cycle of wire.
     - The top registers every fabric channel and link signal twice in
       each direction, copies the read select once for every 32 bits and
       gives each port's fabric pipeline a registered copy of the core
       reset. The read latency stays 3 cycles. ``fabN_fabric_ready`` must
       now stay low for at least 6 cycles each time it falls (4 with one
       stage).
     - Bench runs ``+test=workload``, ``+test=reset_fabric`` and
       ``+test=reset_core``, and the routed top, which meets setup from
       run ``seg_top-route-04`` on.
   * - To reduce the top's hold padding, each histogram SRAM hangs on the
       leaf of the partitions' trunk that reaches its partition's clock
       pin, and no longer on the register tree (R10).
     - The SRAM is clocked 40 ps ahead of the registers' mean at SS. Its
       inputs share that part of the clock path with the partition's
       registers, and the early clock serves their hold at the cost of
       setup slack. The skew across the hierarchy counts these pins and
       rises, inside its 100 ps.
     - Sign-off's timing of the top and the hierarchy report's flat
       timing and skew (run ``seg_top-signoff-08``).
   * - In the shift mode the RX inputs may change from their clock's edge
       at the pin (the specification's default budget), and each
       partition's RX inputs hold up to 50 ps after its ``rx_clk`` pin at
       FF. The top pads each RX input pin of the partitions with a fixed
       line of seven BUFx2 after the tree, and the repairs leave it.
     - The line delays the functional RX path by about 200 ps at SS, out
       of about 243 ps that its input budget leaves the top, and every bit
       of a port gets the same line, so the data-minus-clock spread at the
       capture flops does not grow. The hold cells that the repairs would
       use spread more between corners and left 2 to 5 ps of setup
       (``runs/seg_top/hold_02.rst``).
     - Sign-off's timing of the top in both modes, and the hierarchy
       report's RX spread at SS and FF (run ``seg_top-signoff-08``).

Release 1.2 functional ECO
==========================

The AHB-Lite ERROR response for narrow and misaligned accesses (the
interface document, *ERROR response*) is made as an ECO on release 1.1's
routed top. The change was reviewed against the requirements and the
interface document before its RTL was written, with the same aim as the
reviews above. The plan was kept with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench's AHB-Lite driver always drives ``ahb_hsize`` 3'b010 and
       fails on any ``ahb_hresp`` other than 0, its files are locked, and
       the design description already has the twelve runs that sign-off
       allows.
     - serious
     - The bench change is part of the ECO's patch (``eco/``) and is
       applied to a copy with the RTL change, so ``tb/`` stays as released.
       The new cases go into existing runs, which keep their names and
       their earlier checks. They are written from the interface document,
       not from the RTL change.
     - The ECO's sign-off ``bench``, ``coverage`` and ``mutants`` on the
       copy, and ``lock`` on the tree.
   * - E2
     - A byte write is taken in cycle t, and t+1 gives ``ahb_hreadyout`` 0
       with ``ahb_hresp`` 1. A core reset in t+1 would reset the slave, so
       t+2 would give ``ahb_hreadyout`` 1 with ``ahb_hresp`` 0, which
       AHB-Lite forbids after an ERROR's first cycle.
     - serious
     - The interface document states that the second ERROR cycle still
       follows, and the reset's OKAY behaviour holds from the cycle after
       it. The response register takes the first cycle's state even in
       reset.
     - Bench cases with the core reset asserted in each cycle of an ERROR
       response, and an ERROR access in the first cycle after the reset.
   * - E3
     - New sinks on a clock leaf reroute it and move other sinks' arrivals
       (hold at +5.1 ps at sign-off, +3.3 ps flat at FF in 1.1). The error
       decode loads ``ahb_hready`` and the transfer start, whose paths had
       +2.8 to +20 ps. ``ahb_hresp`` becomes a register output and needs the
       core outputs' extra hold margin.
     - serious
     - The ECO repairs every end that misses its margin after the edit,
       keeps the 10-ps output hold margin of release 1.1 on ``ahb_hresp``
       too, decodes the error into a register of its own so that the
       address registers' paths gain no load, and compares flat setup and
       hold before and after.
     - Sign-off ``slack`` of the ECO, and flat timing before and after in
       the ECO's run record.
   * - E4
     - ``ahb_hsize[2:0]`` and ``ahb_haddr[1:0]`` drive nothing in 1.1, so
       they have no port buffer, and ``electrical`` wants one at every
       switching port. Goals counted from the changed cone alone leave out
       port, hold, scan and repair cells.
     - serious
     - The ECO buffers each newly used input port (an inverter at the port
       serves as in 1.1). Its goals on cells added and removed, cells
       moved and nets rerouted are set from the first trial with their
       headroom stated, and are not moved afterwards.
     - Sign-off ``electrical``, ``frozen`` and ``goals`` of the ECO.
   * - E5
     - The upper half of the time changes only every 65.5 us, so a byte
       read of ``TOD_LOW`` that wrongly latches ``TOD_HIGH`` reads back the
       same value, and a narrow write to the write-only ``HIST_CLEAR``
       shows nothing on read-back.
     - serious
     - Cases that load the time just below a carry into bit 32, latch with
       a word read, let the carry pass, make the narrow read and then read
       ``TOD_HIGH`` unchanged. A narrow write to the clear is followed by
       its status bit and a bin count, both unchanged.
     - Bench cases in existing runs, and mutants of the new decode caught.

The review also found smaller points, each settled in the ECO. Only the
newly used inputs leave the unread-input allowance of the sign-off
configuration, and ``ahb_hresp`` leaves the constant-output one. The
project's own checks (four-state reset, scan shift, flat timing and skew)
read the ECO's RTL copy and database, not release 1.1's. A changed register
keeps its scan flop with only its D input rewired, and the two new
registers join core chain 6 (behind ``u_port2``) right after
``u_ahb_slave.hreadyout``, which makes that chain two flops longer.
The stale sentences of the interface document and of ``seg_top.sv`` change
with the ECO.

Release 1.3 respin with spare cells
===================================

Release 1.3 rebuilds both levels from RTL, with the ERROR response of
release 1.2 in the RTL and spare cells placed for a later metal-only ECO
(see *Spare cells* in the specification). The plan was reviewed against
the requirements and the repository at release 1.2, and kept with the
fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``scripts/check_floorplan.py`` takes every ``SDF*`` instance for a
       scan flop and wants it in a chain. The spare flops, made before
       detailed placement, are in the placed partition that the test
       suite's ``floorplan_seg_port`` step reads, so that step fails.
     - serious
     - The partition's and the top's floorplan checks and the scan shift
       script tell a spare flop by its structure (clock, scan enable, scan
       input and data tied, output unloaded), not by its name, and print
       how many they found. A flop off every chain with a loaded output or
       a live clock still fails.
     - Bad cases of both kinds in ``tests/cases``, the test suite's
       ``floorplan_seg_port`` step, and the floorplan and scan shift steps
       of ``make signoff`` on both routed levels.
   * - S2
     - The top's sign-off configuration still lets ``ahb_hresp`` be a
       constant output and lists ``ahb_haddr[1:0]`` and ``ahb_hsize`` as
       unread, which the folded RTL drives and reads. The fault patches
       of the ERROR response point at the ECO's copy of the RTL, which no
       longer exists.
     - serious
     - ``signoff/seg_top.toml`` keeps only true allowances, and the nine
       fault patches point at ``rtl/top/ahb_slave.sv`` from
       ``tests/cases/ahb_error_faults``. Sign-off's ``lock``,
       ``structure``, ``bench`` and ``faults`` are run on the folded tree
       before any layout.
     - Sign-off ``structure`` and ``faults`` of ``seg_top`` in
       ``make signoff``.
   * - S3
     - At 2% of its cells, spread by register count, the top gets about 22
       clusters, half of them in the fabric register stages, and the
       AHB-Lite slave (133 flops) a third of one. Release 1.2's fix of that
       slave needed 25 logic cells and 2 registers. A new register on a
       leaf about 100 um away broke the clock slew limit in trial
       ``seg_top-eco12-01t``, and with the upper masks held, lower-metal
       routes cannot cross an SRAM.
     - serious
     - The fix class is sized from release 1.2's fix. The top places its
       clusters by unit and distance (three in the AHB-Lite slave, three
       in the time of day, one at each histogram SRAM, one in each tile's
       strip, one at each of the ``ahb_`` and ``sync_`` pin groups, then
       cover to 50 um), and each site is moved onto a core-clock register.
       The specification states the held masks and a bound for each level.
     - The spare report on both routed levels in ``make signoff``, against
       the bounds and, for each unit of the top, the fix class.

The review also found smaller points. A cluster of the listed cells is
about 2 um2, so 32 clusters add about 0.6 points to the partition's
utilization, inside its band. The partition's scan stitching ends by
deleting every unloaded tie cell, so the spare stage runs after it. The
bank-interface logic lies in the 12 um strip inside each tile, between its
two SRAMs. The flat timing script's ``all_registers -clock core_clk``
already leaves out flops with a tied clock.
