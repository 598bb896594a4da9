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
