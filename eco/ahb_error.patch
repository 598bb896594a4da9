diff --git a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
index 3c4aaf7..c8c0865 100644
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -5,7 +5,8 @@ module ahb_slave (
   input  logic           rst_n,
   input  logic           scan_en,
   input  logic           hsel,
-  input  logic [11:2]    haddr,
+  input  logic [11:0]    haddr,
+  input  logic [2:0]     hsize,
   input  logic           htrans_active,
   input  logic           hwrite,
   input  logic [31:0]    hwdata,
@@ -29,6 +30,9 @@ module ahb_slave (
   localparam logic [31:0] IDENTIFIER = 32'h5345_4701;
 
   logic        transfer_start;
+  logic        error_decode;
+  logic        error_start;
+  logic        error_phase;
   logic        data_phase;
   logic        waiting;
   logic [7:0]  port_decode;
@@ -50,11 +54,34 @@ module ahb_slave (
   logic        tod_high_clk;
   logic [31:0] tod_high;
 
-  assign hresp = 1'b0;
-
   // Accept a transfer only while out of reset and not busy
   assign transfer_start = hsel & htrans_active & hready & hreadyout;
 
+  // Refuse all but a word access on a word address
+  assign error_decode = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
+  assign error_start = transfer_start & error_decode;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_phase <= 1'b0;
+    end
+    else begin
+      error_phase <= error_start;
+    end
+  end
+
+  // Hold HRESP high in both cycles of an ERROR response
+  // A core reset in the first cycle still lets the second cycle end the
+  // ERROR, since AHB-Lite allows no OKAY after an ERROR's first cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hresp <= error_phase;
+    end
+    else begin
+      hresp <= error_phase | error_start;
+    end
+  end
+
   // Decode the block in the address phase, the ports at 0x100 to 0x8FF
   always_comb begin
     port_decode = '0;
@@ -82,8 +109,9 @@ module ahb_slave (
     end
   end
 
-  assign issue = data_phase & port_access;
-  assign local_finish = data_phase & !port_access;
+  // A refused transfer issues no request and reads nothing
+  assign issue = data_phase & port_access & !error_phase;
+  assign local_finish = data_phase & !port_access & !error_phase;
   assign port_finish = waiting & |(reg_ack & port_select);
 
   // Hold the data phase until the access is answered
@@ -99,7 +127,7 @@ module ahb_slave (
       if (transfer_start) begin
         hreadyout <= 1'b0;
       end
-      else if (local_finish | port_finish) begin
+      else if (local_finish | port_finish | error_phase) begin
         hreadyout <= 1'b1;
       end
     end
diff --git a/rtl/top/seg_top.sv b/rtl/top/seg_top.sv
index e8f1e98..e50d3ac 100644
--- a/rtl/top/seg_top.sv
+++ b/rtl/top/seg_top.sv
@@ -155,7 +155,7 @@ module seg_top (
   input  logic         sync_incr_load,
   input  logic [39:0]  sync_incr_value,
 
-  // The upper address bits, htrans[0] and the transfer attributes are not decoded.
+  // The upper address bits, htrans[0], hburst, hprot and hmastlock are not decoded.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic         ahb_hsel,
   input  logic [31:0]  ahb_haddr,
@@ -281,7 +281,8 @@ module seg_top (
     .rst_n         (core_rst_sync_n),
     .scan_en       (scan_en),
     .hsel          (ahb_hsel),
-    .haddr         (ahb_haddr[11:2]),
+    .haddr         (ahb_haddr[11:0]),
+    .hsize         (ahb_hsize),
     .htrans_active (ahb_htrans[1]),
     .hwrite        (ahb_hwrite),
     .hwdata        (ahb_hwdata),
diff --git a/tb/README.rst b/tb/README.rst
index 38c3912..2a5c52f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,7 +27,17 @@ Each port has three bench components:
   pin time minus its RX pin time, and it checks the CRC.
 
 ``ahb_driver`` and ``sync_driver`` drive the register bus and the
-synchronization unit. ``vector_check`` reads the reference model's vectors in
+synchronization unit. The driver's word reads and writes fail on any ERROR.
+Its sized transfers and sequences take the transfer size and the expected
+response, and they check ``ahb_hreadyout`` and ``ahb_hresp`` in every cycle,
+from the address phase to the cycle after the last transfer. A sequence runs
+its transfers back to back as a pipelined master does. A transfer in it can
+instead be presented only in the second ERROR cycle of the one before it, be
+withdrawn there, or wait behind another slave's transfer whose data phase
+holds the bus's ``ahb_hready`` low for a given number of cycles. Apart from
+those cycles, ``ahb_hready`` is the slave's ``ahb_hreadyout``.
+
+``vector_check`` reads the reference model's vectors in
 ``tests/cases`` at time zero and checks the bench's own CRC, correction,
 residence, histogram and filter arithmetic against them, so a run fails when
 the files are missing or disagree.
@@ -81,9 +91,13 @@ That saves about two thirds of the simulation time.
        credits are withheld for 250 ns. Port 1 is granted 70 credits that are
        not returned, so the count saturates at 63.
    * - ``+test=reset_core``
-     - Core reset during a port read that waits behind a histogram clear,
-       with the fabric sending words and credits throughout. A register write
-       and a time load come in the first cycle after the reset. Every port's
+     - Three core resets before the lines start, in each cycle of an ERROR
+       response, with narrow transfers inside a reset, in its last cycle and
+       in the first cycle after it (see Refused transfers below). Then a core
+       reset during a port read that waits behind a histogram clear, with the
+       fabric sending words and credits throughout. A narrow write in that
+       reset gets an OKAY with no wait state. A register write and a time load
+       come in the first cycle after the reset. Every port's
        ``LAST_RESIDENCE`` and ``FILTER_VALUE`` must read 0 afterwards.
    * - ``+test=reset_rx``
      - Port 1's line stops right after a frame alignment word, and its RX
@@ -110,6 +124,10 @@ That saves about two thirds of the simulation time.
        residence are checked. Ports 0, 1 and 5 carry traffic, and the change
        to the fast time brings the releases of their waiting cells closer
        together, so that a cell is released while the one before it is read.
+       After the drain, a word read of ``TOD_LOW`` latches ``TOD_HIGH`` 40
+       cycles before a carry into bit 32. Refused reads of ``TOD_LOW`` after
+       the carry must leave ``TOD_HIGH`` as it was, and a word read then
+       latches the carried value.
    * - ``+test=tx_clock +variant=0``
      - Port 0's TX clock 3% slow, port 1's 3% fast, port 2's stopped for
        800 ns with a cell sent into its full buffer.
@@ -119,10 +137,13 @@ That saves about two thirds of the simulation time.
      - Port 0 loses five FAS in a row, slips to byte offset 5 and realigns,
        with parity errors on the line.
    * - ``+test=hist``
-     - Register reset values, unmapped and read-only addresses, reads of the
-       bin that every cell updates, two overlapping clears, a read during a
-       clear, binning and filter changes while cells use them, and a target
-       delay change while cells wait.
+     - Register reset values, unmapped and read-only addresses, refused
+       transfers (see below), reads of the bin that every cell updates, two
+       overlapping clears, a read during a clear behind a refused
+       ``HIST_DATA`` read, binning and filter changes while cells use them,
+       and a target delay change while cells wait. After the drain, refused
+       writes to ``HIST_CLEAR`` of ports 0 and 1 must start no clear and leave
+       the counts.
 
 In ``reset_rx`` the aligner takes at most one word a core cycle, and the RX
 FIFO and the capture flops hold 14 words. The fast burst's part of
@@ -158,6 +179,49 @@ The correction error (field change minus pin-to-pin time) must lie between
 5.4 ns plus 0.2 ns for line capture and launch), except on a TX clock that
 breaks the integration rules. Release jitter on a port may not exceed 10 ns.
 
+Refused transfers
+-----------------
+
+Every transfer other than a word access on a word address must get the
+two-cycle ERROR of the interface document and have no effect. The hist run
+presents byte, halfword, doubleword and 1024-bit transfers to top registers,
+port registers of ports 0 and 7, unmapped addresses and the map's repeat,
+word transfers at offsets 1, 2 and 3, and writes to every byte lane of port
+7's ``TARGET_DELAY``, whose value is read back by word reads. Sequences then
+put refused transfers between word transfers that are presented in the first
+or the second ERROR cycle, withdraw a write in the second ERROR cycle, run
+five refused transfers back to back, follow ``HIST_DATA`` and ``STATUS``
+reads that wait 10 to 14 and 6 cycles, and hold ``ahb_hready`` low for 1 to
+5 cycles before refused and word transfers. Every word transfer must keep
+the wait states of its register.
+
+In ``reset_core``, each of the three resets falls in a cycle of a refused
+transfer whose address phase is cycle t. A word read of ``ID`` is presented
+in the next cycle, or in t+2 for the last two cases.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Reset pin falls
+     - Expected answers
+   * - in cycle t
+     - The refused transfer and the read are not taken. Each gets an OKAY
+       with no wait state and ``ahb_hrdata`` 0.
+   * - in cycle t+1
+     - ERROR cycles in t+1 and t+2 as without the reset, with ``ahb_hrdata``
+       0 in t+2. The read gets the reset's OKAY in t+3.
+   * - in cycle t+2
+     - The ERROR ends in t+2. The read gets the reset's OKAY in t+3.
+
+The interface document gives these answers cycle by cycle. The pin
+falls 0.25 cycle after the address is presented in t, or 0.37 cycle into
+t+1 or t+2, and rises 0.25 cycle after an edge at least four cycles later.
+The core then leaves reset on the second rising edge. A narrow read in the
+cycle before that edge gets the reset's OKAY, and a narrow write in the
+first cycle after the reset must get an ERROR and leave ``TARGET_DELAY`` at
+its reset value.
+
 Running it
 ----------
 
@@ -177,12 +241,17 @@ port that carried traffic.
 Results
 -------
 
-All twelve runs pass in both simulators. The workload gives
+All twelve runs pass in both simulators on the RTL with release 1.2's
+ERROR response. With release 1.1's slave, which answers every transfer OKAY,
+the hist, reset_core and tod runs fail at their refused transfers. The
+workload gives
 ``FIGURE cycles_per_cell 19.5459``, the worst port's mean at the TX pins over
 its steady window. A cell of 16 words at 1.2214 ns takes 19.5424 ns, and the
 mean over a window of about 200 cells moves by a few thousandths with the
 window's ends. The sign-off bench check (design and bench groups only)
-passed all twelve runs in 20.1 s of simulation, the workload 3.2 s of it. A run
+passed all twelve runs in 18.0 s of simulation, the workload 3.3 s of it. The
+refused transfers add 172 core cycles of simulated time to the three runs
+that hold them. A run
 that fails is listed in ``signoff/pending``, the project's one list of open
 items, with its symptom.
 
diff --git a/tb/ahb_driver.sv b/tb/ahb_driver.sv
index 8b3723c..6a55f4c 100644
--- a/tb/ahb_driver.sv
+++ b/tb/ahb_driver.sv
@@ -1,6 +1,8 @@
 // AHB-Lite master
 
-module ahb_driver (
+module ahb_driver
+  import seg_tb_pkg::*;
+(
   input  logic        clk,
   output logic        hsel,
   output logic [31:0] haddr,
@@ -23,11 +25,23 @@ module ahb_driver (
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] NONSEQ = 2'b10;
 
+  // Codes of the data phase in progress, beside a transfer's index in a sequence
+  localparam int NO_TRANSFER = -1;
+  localparam int OTHER_SLAVE = -2;
+  localparam int SEQUENCE_CYCLE_LIMIT = 3000;
+
   bit busy = 1'b0;
   int last_wait_cycles = 0;
 
-  // A single slave, so the bus's HREADY is the slave's own
-  assign hready = hreadyout;
+  // The bus's HREADY is the slave's own, except while another slave's data phase holds it low
+  bit ready_held = 1'b0;
+  assign hready = hreadyout && !ready_held;
+
+  // Slave outputs and HREADY at the rising edge that ends the last bus cycle
+  logic seen_ready;
+  logic seen_response;
+  logic seen_bus_ready;
+  logic [31:0] seen_data;
 
   initial begin
     hsel = 1'b0;
@@ -72,13 +86,13 @@ module ahb_driver (
     while (hreadyout !== 1'b1) begin
       last_wait_cycles++;
       if (last_wait_cycles > 2000) begin
-        seg_tb_pkg::fail($sformatf("AHB transfer to %h never completed", address));
+        fail($sformatf("AHB transfer to %h never completed", address));
         break;
       end
       @(posedge clk);
     end
     if (hresp !== 1'b0) begin
-      seg_tb_pkg::fail($sformatf("AHB error response at %h", address));
+      fail($sformatf("AHB error response at %h", address));
     end
     read_data = hrdata;
     busy = 1'b0;
@@ -101,11 +115,195 @@ module ahb_driver (
     hwdata <= value;
     @(posedge clk);
     if (hreadyout !== 1'b1) begin
-      seg_tb_pkg::fail($sformatf("AHB wait state for a transfer that was not taken, at %h", address));
+      fail($sformatf("AHB wait state for a transfer that was not taken, at %h", address));
     end
     busy = 1'b0;
   endtask
 
+  task automatic claim_bus();
+    while (busy) begin
+      @(posedge clk);
+    end
+    busy = 1'b1;
+  endtask
+
+  task automatic release_bus();
+    ready_held <= 1'b0;
+    busy = 1'b0;
+  endtask
+
+  // Drive one cycle from its falling edge and sample the slave at the rising edge that ends it
+  task automatic bus_cycle(input bit selected, input bit started, input bus_transfer transfer,
+                           input logic [31:0] write_data, input bit held);
+    @(negedge clk);
+    hsel <= selected;
+    htrans <= started ? NONSEQ : IDLE;
+    haddr <= transfer.address;
+    hwrite <= transfer.write;
+    hsize <= transfer.size;
+    hwdata <= write_data;
+    ready_held <= held;
+    @(posedge clk);
+    seen_ready = hreadyout;
+    seen_response = hresp;
+    seen_bus_ready = hready;
+    seen_data = hrdata;
+  endtask
+
+  // Run transfers back to back as a pipelined master does, and check the slave's outputs in every cycle
+  // against the response that each transfer expects
+  task automatic run_sequence(input bus_transfer transfers [$], output bus_response responses [$]);
+    bus_transfer other_transfer;
+    bus_transfer address_bus;
+    logic [31:0] write_data;
+    int next;
+    int current;
+    int phase;
+    int held_left;
+    int cycles;
+    bit other_taken;
+    bit present;
+    bit other;
+    bit held;
+    string name;
+
+    claim_bus();
+    responses = {};
+    foreach (transfers[k]) begin
+      responses.push_back('0);
+    end
+    other_transfer = make_transfer(1'b0, SIZE_WORD, 32'h0000_F000, 32'h0, 1'b0);
+    next = 0;
+    current = NO_TRANSFER;
+    phase = 0;
+    held_left = 0;
+    cycles = 0;
+    other_taken = 1'b0;
+    address_bus = other_transfer;
+
+    while (next < transfers.size() || current != NO_TRANSFER) begin
+
+      // Choose the address phase of this cycle
+      present = 1'b0;
+      other = 1'b0;
+      held = 1'b0;
+      if (next < transfers.size()) begin
+        if (transfers[next].mode == PRESENT_CANCELLED && !(current >= 0 && transfers[current].error)) begin
+          fail("bench: a cancelled transfer must follow one that expects an ERROR");
+        end
+        if (transfers[next].mode == PRESENT_HELD && !other_taken) begin
+          other = 1'b1;
+        end
+        else if (current >= 0 && transfers[current].error && phase == 1
+                 && transfers[next].mode == PRESENT_CANCELLED) begin
+          next++;
+        end
+        else if (current >= 0 && transfers[current].error && phase == 0) begin
+          present = (transfers[next].mode != PRESENT_LATE);
+        end
+        else begin
+          present = 1'b1;
+          held = (current == OTHER_SLAVE && held_left > 0);
+        end
+      end
+      if (present) begin
+        address_bus = transfers[next];
+      end
+      else if (other) begin
+        address_bus = other_transfer;
+      end
+      write_data = (current >= 0 && transfers[current].write) ? transfers[current].write_data : 32'h0;
+      bus_cycle(present, present || other, address_bus, write_data, held);
+
+      // Check the data phase in progress
+      if (current >= 0) begin
+        phase++;
+        name = transfers[current].write ? "write" : "read";
+        name = $sformatf("AHB %s of size %0d at %h", name, transfers[current].size, transfers[current].address);
+        if (transfers[current].error) begin
+          if (phase == 1) begin
+            check(seen_ready === 1'b0 && seen_response === 1'b1,
+                  $sformatf("%s: hreadyout %b hresp %b in the first ERROR cycle", name, seen_ready, seen_response));
+          end
+          else if (phase == 2) begin
+            check(seen_ready === 1'b1 && seen_response === 1'b1,
+                  $sformatf("%s: hreadyout %b hresp %b in the second ERROR cycle", name, seen_ready, seen_response));
+          end
+          else if (phase == 3) begin
+            fail($sformatf("%s: ERROR response longer than two cycles", name));
+          end
+        end
+        else begin
+          check(seen_response === 1'b0, $sformatf("%s: hresp %b in its data phase, expected OKAY", name,
+                                                  seen_response));
+          if (seen_ready !== 1'b1) begin
+            responses[current].wait_cycles++;
+          end
+        end
+      end
+      else begin
+        check(seen_ready === 1'b1 && seen_response === 1'b0,
+              $sformatf("AHB: hreadyout %b hresp %b with no transfer of the slave in its data phase", seen_ready,
+                        seen_response));
+      end
+
+      // End the data phase and take the presented transfer where HREADY is high
+      if (seen_bus_ready === 1'b1) begin
+        if (current >= 0) begin
+          responses[current].completed = 1'b1;
+          responses[current].error = seen_response;
+          responses[current].read_data = seen_data;
+        end
+        current = NO_TRANSFER;
+        if (present) begin
+          current = next;
+          phase = 0;
+          next++;
+          other_taken = 1'b0;
+        end
+        else if (other) begin
+          current = OTHER_SLAVE;
+          held_left = transfers[next].held_cycles;
+          other_taken = 1'b1;
+        end
+      end
+      else if (held) begin
+        held_left--;
+      end
+
+      cycles++;
+      if (cycles > SEQUENCE_CYCLE_LIMIT) begin
+        fail($sformatf("AHB sequence of %0d transfers never completed", transfers.size()));
+        break;
+      end
+    end
+
+    // The cycle after the last transfer is an IDLE's, answered OKAY at once
+    bus_cycle(1'b0, 1'b0, address_bus, 32'h0, 1'b0);
+    check(seen_ready === 1'b1 && seen_response === 1'b0,
+          $sformatf("AHB: hreadyout %b hresp %b in the cycle after a sequence", seen_ready, seen_response));
+    hsize <= SIZE_WORD;
+    release_bus();
+  endtask
+
+  // One transfer of any size, answered OKAY or ERROR as expected
+  task automatic sized_transfer(input bit write, input logic [2:0] size, input logic [31:0] address,
+                                input logic [31:0] write_data, input bit error, output logic [31:0] read_data);
+    bus_transfer transfers [$];
+    bus_response responses [$];
+    transfers.push_back(make_transfer(write, size, address, write_data, error));
+    run_sequence(transfers, responses);
+    last_wait_cycles = responses[0].wait_cycles;
+    read_data = responses[0].read_data;
+  endtask
+
+  // A transfer that must be refused with an ERROR
+  task automatic refused_transfer(input bit write, input logic [2:0] size, input logic [31:0] address,
+                                  input logic [31:0] write_data);
+    logic [31:0] ignored;
+    sized_transfer(write, size, address, write_data, 1'b1, ignored);
+  endtask
+
   task automatic read(input logic [31:0] address, output logic [31:0] value);
     transfer(1'b0, address, 32'h0, value);
   endtask
@@ -117,11 +315,11 @@ module ahb_driver (
 
   // Port register blocks start at 0x100
   task automatic port_read(input int port, input logic [7:0] offset, output logic [31:0] value);
-    read(32'h100 * (port + 1) + {24'd0, offset}, value);
+    read(port_address(port, offset), value);
   endtask
 
   task automatic port_write(input int port, input logic [7:0] offset, input logic [31:0] value);
-    write(32'h100 * (port + 1) + {24'd0, offset}, value);
+    write(port_address(port, offset), value);
   endtask
 
 endmodule
diff --git a/tb/seg_tb.sv b/tb/seg_tb.sv
index 8f3a3a2..2b930f9 100644
--- a/tb/seg_tb.sv
+++ b/tb/seg_tb.sv
@@ -489,6 +489,96 @@ module seg_tb;
     core_rst_n = 1'b1;
   endtask
 
+  // Drop the core reset pin in cycle t, t+1 or t+2 of the first transfer of a sequence, t being its address
+  // phase
+  task automatic reset_in_sequence(input int cycle, input bus_transfer transfers [$],
+                                   output bus_response responses [$]);
+    fork
+      u_ahb.run_sequence(transfers, responses);
+      begin
+        wait (ahb_hsel === 1'b1 && ahb_htrans === 2'b10);
+        if (cycle == 0) begin
+          #(0.25 * core_period_ns);
+        end
+        else begin
+          repeat (cycle) @(posedge core_clk);
+          #(0.37 * core_period_ns);
+        end
+        $display("[%0.3f ns] bench: core reset asserted in cycle t+%0d of a refused transfer", $realtime, cycle);
+        core_in_reset = 1'b1;
+        core_rst_n = 1'b0;
+      end
+    join
+  endtask
+
+  // Hold the core reset for four more cycles and return in its last cycle, the one before the first cycle
+  // after the reset
+  task automatic end_core_reset();
+    core_cycles(4);
+    release_core_reset();
+    @(posedge core_clk);
+    core_in_reset = 1'b0;
+  endtask
+
+  // Core resets in each cycle of an ERROR response, ahead of any line traffic
+  task automatic check_reset_refusals();
+    bus_transfer transfers [$];
+    bus_response responses [$];
+    logic [31:0] target;
+    logic [31:0] value;
+    target = port_address(0, REG_TARGET_DELAY);
+    core_cycles(3);
+
+    // Assert the reset in the address phase, so that neither the narrow write nor the read behind it is taken
+    transfers = {make_transfer(1'b1, SIZE_BYTE, target + 1, 32'hFFFF_FFFF, 1'b0),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0)};
+    reset_in_sequence(0, transfers, responses);
+    expect_okay(responses[0], 0, 0, 1'b1, 32'h0, "narrow write with the core reset in its address phase");
+    expect_okay(responses[1], 0, 0, 1'b1, 32'h0, "ID read behind a narrow write cut by the core reset");
+
+    // Answer narrow and misaligned transfers in the reset at once
+    u_ahb.sized_transfer(1'b1, SIZE_HALFWORD, target, 32'hFFFF_FFFF, 1'b0, value);
+    check(value === 32'h0 && u_ahb.last_wait_cycles == 0,
+          $sformatf("halfword write in core reset: %0d wait states, hrdata %h", u_ahb.last_wait_cycles, value));
+    u_ahb.sized_transfer(1'b0, SIZE_WORD, REG_ID + 1, 32'h0, 1'b0, value);
+    check(value === 32'h0 && u_ahb.last_wait_cycles == 0,
+          $sformatf("misaligned read in core reset: %0d wait states, hrdata %h", u_ahb.last_wait_cycles, value));
+
+    // Present a narrow read in the last cycle of the reset and a narrow write in the first cycle after it
+    end_core_reset();
+    transfers = {make_transfer(1'b0, SIZE_BYTE, REG_ID, 32'h0, 1'b0),
+                 make_transfer(1'b1, SIZE_BYTE, target, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0, PRESENT_LATE),
+                 make_transfer(1'b0, SIZE_WORD, target, 32'h0, 1'b0)};
+    u_ahb.run_sequence(transfers, responses);
+    expect_okay(responses[0], 0, 0, 1'b1, 32'h0, "narrow read in the last cycle of a core reset");
+    expect_okay(responses[2], 1, 1, 1'b1, ID_VALUE, "ID read after an ERROR in the first cycle after a core reset");
+    expect_okay(responses[3], 6, 6, 1'b1, 32'h03E8_0000,
+                "port 0 TARGET_DELAY after a refused write in the first cycle after a core reset");
+
+    // Assert the reset in the first ERROR cycle. The second follows with hrdata 0, and the read behind it is
+    // not taken.
+    core_cycles(2);
+    transfers = {make_transfer(1'b1, SIZE_HALFWORD, target + 2, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0, PRESENT_LATE)};
+    reset_in_sequence(1, transfers, responses);
+    check(responses[0].read_data === 32'h0,
+          $sformatf("hrdata %h in the second ERROR cycle after a core reset in the first", responses[0].read_data));
+    expect_okay(responses[1], 0, 0, 1'b1, 32'h0,
+                "ID read presented in the second ERROR cycle, core reset in the first");
+    end_core_reset();
+    core_cycles(2);
+
+    // Assert the reset in the second ERROR cycle. The ERROR still ends, and the read behind it is not taken.
+    transfers = {make_transfer(1'b0, SIZE_WORD, target + 3, 32'h0, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0, PRESENT_LATE)};
+    reset_in_sequence(2, transfers, responses);
+    expect_okay(responses[1], 0, 0, 1'b1, 32'h0, "ID read presented in the second ERROR cycle, core reset there");
+    end_core_reset();
+    core_cycles(2);
+    expect_port(0, REG_TARGET_DELAY, 32'h03E8_0000, "TARGET_DELAY after the core resets");
+  endtask
+
   // Reset, load the time and bring every link up
   task automatic bring_up(input bit default_registers);
     logic [31:0] value;
@@ -516,6 +606,9 @@ module seg_tb;
     end
     release_core_reset();
     port_ready_low_expected = 1'b1;
+    if (test_name == "reset_core") begin
+      check_reset_refusals();
+    end
 
     // Start the frames once every crossing FIFO is out of reset, so that the first FAS is seen
     #(20.0);
@@ -951,6 +1044,9 @@ module seg_tb;
     check(ahb_hreadyout === 1'b1, "hreadyout low in core reset");
     u_ahb.read(32'h000, value);
     check(value === 32'd0 && u_ahb.last_wait_cycles == 0, $sformatf("ID read in core reset gave %h", value));
+    u_ahb.sized_transfer(1'b1, SIZE_BYTE, port_address(0, REG_HIST_CLEAR), 32'd1, 1'b0, value);
+    check(value === 32'd0 && u_ahb.last_wait_cycles == 0,
+          $sformatf("byte write in core reset: %0d wait states, hrdata %h", u_ahb.last_wait_cycles, value));
     u_sync.load_ignored(64'h1234_5678, current_epoch);
     for (int p = 0; p < PORTS; p++) begin
       expected_cells[p].delete();
@@ -1327,6 +1423,39 @@ module seg_tb;
                     real'(fast_residence) / 65536.0, real'(residence) / 65536.0));
     wait_until(5600.0);
     stop_and_drain();
+    check_tod_latch();
+  endtask
+
+  // Latch TOD_HIGH 40 cycles before a carry into bit 32, and read TOD_LOW by refused transfers after the
+  // carry, which must not latch again
+  task automatic check_tod_latch();
+    logic [63:0] running;
+    logic [63:0] loaded;
+    logic [31:0] low;
+    logic [31:0] high;
+    running = tod_at($realtime);
+    loaded = {running[63:32], 32'h0} + 64'h1_0000_0000 - 64'd40 * tod_nominal_step;
+    $display("[%0.3f ns] bench: TOD_HIGH latched below a carry, refused TOD_LOW reads after it", $realtime);
+    load_time(loaded, current_epoch);
+    u_ahb.read(REG_TOD_LOW, low);
+    check(low >= loaded[31:0] && low < loaded[31:0] + 32'd20 * tod_nominal_step[31:0],
+          $sformatf("TOD_LOW reads %h just after a load of %h", low, loaded));
+
+    // Let the carry pass
+    core_cycles(50);
+    u_ahb.refused_transfer(1'b0, SIZE_BYTE, REG_TOD_LOW, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, REG_TOD_LOW, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_WORD, REG_TOD_LOW + 1, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_DOUBLEWORD, REG_TOD_LOW, 32'h0);
+    u_ahb.read(REG_TOD_HIGH, high);
+    check(high === loaded[63:32], $sformatf("TOD_HIGH reads %h after refused TOD_LOW reads, latched %h", high,
+                                            loaded[63:32]));
+
+    // Latch the carried value by a word read
+    u_ahb.read(REG_TOD_LOW, low);
+    u_ahb.read(REG_TOD_HIGH, high);
+    check(high === loaded[63:32] + 32'd1 && low < 32'd100 * tod_nominal_step[31:0],
+          $sformatf("TOD_HIGH:TOD_LOW reads %h:%h after the carry from %h", high, low, loaded));
   endtask
 
   // TX clocks slower, faster and stopped
@@ -1378,6 +1507,174 @@ module seg_tb;
                                                 last_ingress_frame(0)));
   endtask
 
+  // Check an OKAY answer of a sequence, its wait states and, where known, its read data
+  function automatic void expect_okay(input bus_response response, input int wait_low, input int wait_high,
+                                      input bit data_known, input logic [31:0] expected, input string name);
+    check(response.completed && !response.error && response.wait_cycles >= wait_low
+          && response.wait_cycles <= wait_high && (!data_known || response.read_data === expected),
+          $sformatf("%s: completed %0d, hresp %0d, %0d wait states, data %h, expected OKAY after %0d to %0d%s",
+                    name, response.completed, response.error, response.wait_cycles, response.read_data, wait_low,
+                    wait_high, data_known ? $sformatf(" with %h", expected) : ""));
+  endfunction
+
+  // Narrow, wider and misaligned transfers to top and port registers
+  task automatic check_refused_transfers();
+    logic [31:0] target;
+    logic [31:0] value;
+    target = port_address(7, REG_TARGET_DELAY);
+    $display("[%0.3f ns] bench: refused transfers to top and port registers", $realtime);
+
+    // Read with each size other than a word
+    u_ahb.refused_transfer(1'b0, SIZE_BYTE, REG_ID, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, REG_ID + 2, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_BYTE, REG_INCREMENT_HIGH, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, REG_TOD_STATUS, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_BYTE, port_address(0, REG_STATUS), 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, port_address(0, REG_CELLS_SENT), 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_BYTE, target + 3, 32'h0);
+    u_ahb.refused_transfer(1'b0, SIZE_DOUBLEWORD, target, 32'h0);
+
+    // Write every byte lane and both halves of a known port register, and top registers
+    for (int lane = 0; lane < 4; lane++) begin
+      u_ahb.refused_transfer(1'b1, SIZE_BYTE, target + lane, 32'hA5C3_0F96);
+    end
+    u_ahb.refused_transfer(1'b1, SIZE_HALFWORD, target, 32'hA5C3_0F96);
+    u_ahb.refused_transfer(1'b1, SIZE_HALFWORD, target + 2, 32'hA5C3_0F96);
+    u_ahb.refused_transfer(1'b1, SIZE_DOUBLEWORD, target, 32'hA5C3_0F96);
+    u_ahb.refused_transfer(1'b1, SIZE_LARGEST, target, 32'hA5C3_0F96);
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, 32'h0000_3000 + target, 32'hA5C3_0F96);
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, port_address(0, REG_TARGET_DELAY), 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b1, SIZE_HALFWORD, port_address(0, REG_HIST_INDEX), 32'h0000_00FF);
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, REG_ID, 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b1, SIZE_HALFWORD, REG_INCREMENT_HIGH, 32'hFFFF_FFFF);
+
+    // Refuse unmapped addresses with the timing of a top register too
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, 32'h020, 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, 32'hA00, 32'h0);
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, port_address(0, 8'h34), 32'hFFFF_FFFF);
+
+    // Present word transfers at each misaligned offset
+    for (int offset = 1; offset < 4; offset++) begin
+      u_ahb.refused_transfer(1'b1, SIZE_WORD, target + offset, 32'h1111_1111 * offset);
+      u_ahb.refused_transfer(1'b1, SIZE_WORD, port_address(0, REG_TARGET_DELAY) + offset, 32'hFFFF_FFFF);
+      u_ahb.refused_transfer(1'b0, SIZE_WORD, REG_ID + offset, 32'h0);
+      u_ahb.refused_transfer(1'b0, SIZE_WORD, port_address(0, REG_HIST_DATA) + offset, 32'h0);
+    end
+
+    // Read back by word accesses
+    expect_port(7, REG_TARGET_DELAY, 32'h03E8_0000, "TARGET_DELAY after refused writes");
+    expect_port(0, REG_TARGET_DELAY, ns_units(target_ns[0]), "TARGET_DELAY after refused writes");
+    expect_port(0, REG_HIST_INDEX, 32'd0, "HIST_INDEX after a refused write");
+    expect_port(0, 8'h34, 32'd0, "unmapped offset 0x34 after a refused write");
+    u_ahb.read(REG_ID, value);
+    check(value === ID_VALUE && u_ahb.last_wait_cycles == 1,
+          $sformatf("ID reads %h after refused transfers, %0d wait states", value, u_ahb.last_wait_cycles));
+    u_ahb.read(REG_INCREMENT_HIGH, value);
+    check(value === 32'd1, $sformatf("INCREMENT_HIGH reads %h after a refused write", value));
+  endtask
+
+  // Refused transfers back to back with other transfers, behind late port answers and behind another
+  // slave that holds HREADY low
+  task automatic check_refused_sequences();
+    bus_transfer transfers [$];
+    bus_response responses [$];
+    logic [31:0] target;
+    logic [31:0] status;
+    logic [31:0] hist_data;
+    logic [31:0] value;
+    target = port_address(7, REG_TARGET_DELAY);
+    status = port_address(0, REG_STATUS);
+    hist_data = port_address(0, REG_HIST_DATA);
+    $display("[%0.3f ns] bench: refused transfers in sequences", $realtime);
+
+    // Check that no clear holds the SRAM, so that HIST_DATA takes 10 to 14 wait states
+    read_port(0, REG_STATUS, value);
+    check(value[4] === 1'b0, $sformatf("port 0: STATUS %h, a histogram clear runs ahead of the sequences", value));
+
+    // Present word transfers in the second ERROR cycle, and from the first ERROR cycle on
+    transfers = {make_transfer(1'b1, SIZE_BYTE, target + 1, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b1, SIZE_WORD, target, 32'h0123_4500, 1'b0, PRESENT_LATE),
+                 make_transfer(1'b0, SIZE_HALFWORD, target, 32'h0, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0),
+                 make_transfer(1'b0, SIZE_WORD, status + 2, 32'h0, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, target, 32'h0, 1'b0, PRESENT_LATE)};
+    u_ahb.run_sequence(transfers, responses);
+    expect_okay(responses[1], 6, 6, 1'b0, 32'h0, "port 7 TARGET_DELAY write in the second ERROR cycle");
+    expect_okay(responses[3], 1, 1, 1'b1, ID_VALUE, "ID read presented in the first ERROR cycle");
+    expect_okay(responses[5], 6, 6, 1'b1, 32'h0123_4500, "port 7 TARGET_DELAY read in the second ERROR cycle");
+
+    // Withdraw a write in the second ERROR cycle, which the slave must never take
+    transfers = {make_transfer(1'b1, SIZE_HALFWORD, target + 2, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b1, SIZE_WORD, target, 32'h0BAD_0000, 1'b0, PRESENT_CANCELLED)};
+    u_ahb.run_sequence(transfers, responses);
+    check(!responses[1].completed, "bench: cancelled write completed");
+    expect_port(7, REG_TARGET_DELAY, 32'h0123_4500, "TARGET_DELAY after a write cancelled in an ERROR");
+
+    // Refuse narrow and misaligned transfers back to back, each with its own ERROR
+    transfers = {make_transfer(1'b1, SIZE_BYTE, target, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_HALFWORD, hist_data, 32'h0, 1'b1),
+                 make_transfer(1'b1, SIZE_WORD, target + 3, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_BYTE, REG_ID, 32'h0, 1'b1, PRESENT_LATE),
+                 make_transfer(1'b1, SIZE_HALFWORD, target + 2, 32'hFFFF_FFFF, 1'b1, PRESENT_LATE),
+                 make_transfer(1'b0, SIZE_WORD, target, 32'h0, 1'b0)};
+    u_ahb.run_sequence(transfers, responses);
+    expect_okay(responses[5], 6, 6, 1'b1, 32'h0123_4500, "port 7 TARGET_DELAY read after five refused transfers");
+
+    // Mix refused transfers with port reads whose answers come late
+    transfers = {make_transfer(1'b0, SIZE_WORD, hist_data, 32'h0, 1'b0),
+                 make_transfer(1'b0, SIZE_HALFWORD, hist_data, 32'h0, 1'b1),
+                 make_transfer(1'b1, SIZE_BYTE, target + 1, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, status, 32'h0, 1'b0),
+                 make_transfer(1'b0, SIZE_BYTE, port_address(0, REG_LAST_RESIDENCE), 32'h0, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, hist_data, 32'h0, 1'b0, PRESENT_LATE),
+                 make_transfer(1'b1, SIZE_WORD, target, 32'h0246_8A00, 1'b0),
+                 make_transfer(1'b1, SIZE_BYTE, target, 32'hFFFF_FFFF, 1'b1),
+                 make_transfer(1'b0, SIZE_WORD, target, 32'h0, 1'b0)};
+    u_ahb.run_sequence(transfers, responses);
+    expect_okay(responses[0], 10, 14, 1'b0, 32'h0, "port 0 HIST_DATA read before a refused transfer");
+    expect_okay(responses[3], 6, 6, 1'b0, 32'h0, "port 0 STATUS read between refused transfers");
+    check(responses[3].read_data[2:1] === 2'b11, $sformatf("port 0: STATUS reads %h between refused transfers",
+                                                           responses[3].read_data));
+    expect_okay(responses[5], 10, 14, 1'b0, 32'h0, "port 0 HIST_DATA read in the second ERROR cycle");
+    check(!$isunknown(responses[5].read_data) && responses[5].read_data >= responses[0].read_data,
+          $sformatf("port 0: bin 0 went from %0d to %0d", responses[0].read_data, responses[5].read_data));
+    expect_okay(responses[6], 6, 6, 1'b0, 32'h0, "port 7 TARGET_DELAY write before a refused write");
+    expect_okay(responses[8], 6, 6, 1'b1, 32'h0246_8A00, "port 7 TARGET_DELAY read after a refused write");
+
+    // Keep narrow transfers in their address phase while another slave holds HREADY low
+    transfers = {make_transfer(1'b1, SIZE_BYTE, target, 32'hFFFF_FFFF, 1'b1, PRESENT_HELD, 3),
+                 make_transfer(1'b0, SIZE_WORD, REG_ID, 32'h0, 1'b0, PRESENT_HELD, 1),
+                 make_transfer(1'b0, SIZE_HALFWORD, hist_data, 32'h0, 1'b1, PRESENT_HELD, 2),
+                 make_transfer(1'b1, SIZE_WORD, target, 32'h0357_9B00, 1'b0, PRESENT_HELD, 4),
+                 make_transfer(1'b0, SIZE_WORD, status, 32'h0, 1'b0),
+                 make_transfer(1'b1, SIZE_WORD, target + 1, 32'hFFFF_FFFF, 1'b1, PRESENT_HELD, 5),
+                 make_transfer(1'b0, SIZE_WORD, target, 32'h0, 1'b0, PRESENT_LATE)};
+    u_ahb.run_sequence(transfers, responses);
+    expect_okay(responses[1], 1, 1, 1'b1, ID_VALUE, "ID read behind another slave's wait states");
+    expect_okay(responses[3], 6, 6, 1'b0, 32'h0, "port 7 TARGET_DELAY write behind another slave's wait states");
+    expect_okay(responses[6], 6, 6, 1'b1, 32'h0357_9B00, "port 7 TARGET_DELAY read after a held refused write");
+  endtask
+
+  // Refused writes to HIST_CLEAR start no clear, so the counts of bins 0 and 255 hold. Port 1's bin 255 is
+  // checked again at the end of the run.
+  task automatic check_refused_clear(input logic [31:0] first_bin, input logic [31:0] last_bin);
+    logic [31:0] value;
+    $display("[%0.3f ns] bench: refused writes to HIST_CLEAR", $realtime);
+    check(first_bin + last_bin > 0, "port 0: bins 0 and 255 empty ahead of the refused clears");
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, port_address(0, REG_HIST_CLEAR), 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b1, SIZE_HALFWORD, port_address(0, REG_HIST_CLEAR) + 2, 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b1, SIZE_WORD, port_address(0, REG_HIST_CLEAR) + 1, 32'hFFFF_FFFF);
+    u_ahb.refused_transfer(1'b1, SIZE_BYTE, port_address(1, REG_HIST_CLEAR) + 3, 32'hFFFF_FFFF);
+    read_port(0, REG_STATUS, value);
+    check(value[4] === 1'b0, $sformatf("port 0: STATUS %h after refused writes to HIST_CLEAR", value));
+    read_port(1, REG_STATUS, value);
+    check(value[4] === 1'b0, $sformatf("port 1: STATUS %h after a refused write to HIST_CLEAR", value));
+    expect_port(0, REG_HIST_INDEX, 32'd255, "HIST_INDEX after the bin reads");
+    expect_port(0, REG_HIST_DATA, last_bin, "HIST_DATA of bin 255 after refused writes to HIST_CLEAR");
+    write_port(0, REG_HIST_INDEX, 32'd0);
+    expect_port(0, REG_HIST_DATA, first_bin, "HIST_DATA of bin 0 after refused writes to HIST_CLEAR");
+  endtask
+
   // Histogram, filter and register collisions
   task automatic test_hist();
     logic [31:0] value;
@@ -1442,6 +1739,10 @@ module seg_tb;
     expect_port(0, REG_HIST_SHIFT, 32'd31, "HIST_SHIFT");
     expect_port(0, REG_FILTER_SHIFT, 32'd0, "FILTER_SHIFT");
 
+    // Refuse every transfer that is not a word on a word address
+    check_refused_transfers();
+    check_refused_sequences();
+
     // Read the bin that every cell updates, back to back
     wait_until(1900.0);
     previous = 0;
@@ -1490,6 +1791,7 @@ module seg_tb;
     // A read during a clear waits for its end
     at_clear = cells_out[0];
     write_port(0, REG_HIST_CLEAR, 32'd1);
+    u_ahb.refused_transfer(1'b0, SIZE_HALFWORD, port_address(0, REG_HIST_DATA), 32'h0);
     read_port(0, REG_HIST_DATA, value);
     check(value <= 1, $sformatf("port 0: HIST_DATA read during a clear returned %0d", value));
     check(u_ahb.last_wait_cycles >= 200, $sformatf("port 0: HIST_DATA read during a clear waited %0d cycles",
@@ -1527,6 +1829,7 @@ module seg_tb;
       read_port(0, REG_HIST_DATA, counts[bin]);
       total += counts[bin];
     end
+    check_refused_clear(counts[0], counts[255]);
     clocks_stopped = 1'b0;
     read_port(0, REG_HIST_DROPPED, value);
     value = value - dropped_first;
diff --git a/tb/seg_tb_pkg.sv b/tb/seg_tb_pkg.sv
index 7cdf58d..27e94e9 100644
--- a/tb/seg_tb_pkg.sv
+++ b/tb/seg_tb_pkg.sv
@@ -45,6 +45,68 @@ package seg_tb_pkg;
   localparam logic [7:0] REG_PTP_CORRECTED = 8'h68;
   localparam logic [7:0] REG_HIST_DROPPED = 8'h6C;
 
+  // Top register addresses
+  localparam logic [31:0] REG_ID = 32'h000;
+  localparam logic [31:0] REG_TOD_LOW = 32'h004;
+  localparam logic [31:0] REG_TOD_HIGH = 32'h008;
+  localparam logic [31:0] REG_INCREMENT_HIGH = 32'h010;
+  localparam logic [31:0] REG_TOD_STATUS = 32'h014;
+  localparam logic [31:0] ID_VALUE = 32'h5345_4701;
+
+  // AHB-Lite transfer sizes
+  localparam logic [2:0] SIZE_BYTE = 3'b000;
+  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
+  localparam logic [2:0] SIZE_WORD = 3'b010;
+  localparam logic [2:0] SIZE_DOUBLEWORD = 3'b011;
+  localparam logic [2:0] SIZE_LARGEST = 3'b111;
+
+  // When a transfer of a sequence is presented, relative to the transfer before it
+  typedef enum int {
+    PRESENT_PIPELINED,
+    PRESENT_LATE,
+    PRESENT_CANCELLED,
+    PRESENT_HELD
+  } presentation;
+
+  // A transfer of a sequence and the answer that the master saw. PRESENT_LATE waits for the second
+  // ERROR cycle of the transfer before, PRESENT_CANCELLED is withdrawn there, and PRESENT_HELD follows
+  // another slave's transfer whose data phase holds HREADY low for held_cycles cycles.
+  typedef struct packed {
+    bit write;
+    logic [2:0] size;
+    logic [31:0] address;
+    logic [31:0] write_data;
+    bit error;
+    presentation mode;
+    int held_cycles;
+  } bus_transfer;
+
+  typedef struct packed {
+    bit completed;
+    bit error;
+    int wait_cycles;
+    logic [31:0] read_data;
+  } bus_response;
+
+  function automatic bus_transfer make_transfer(input bit write, input logic [2:0] size, input logic [31:0] address,
+                                                input logic [31:0] write_data, input bit error,
+                                                input presentation mode = PRESENT_PIPELINED,
+                                                input int held_cycles = 0);
+    bus_transfer transfer;
+    transfer.write = write;
+    transfer.size = size;
+    transfer.address = address;
+    transfer.write_data = write_data;
+    transfer.error = error;
+    transfer.mode = mode;
+    transfer.held_cycles = held_cycles;
+    return transfer;
+  endfunction
+
+  function automatic logic [31:0] port_address(input int port, input logic [7:0] offset);
+    return 32'h100 * (port + 1) + {24'd0, offset};
+  endfunction
+
   // Run state
   bit bench_started = 1'b0;
   logic [63:0] run_seed = '0;
