// Colemanite-SEG top

module seg_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [127:0] rx0_data,
  input  logic         rx0_valid,
  input  logic [1:0]   rx0_parity,
  input  logic         tx0_clk,
  input  logic         tx0_rst_n,
  output logic         tx0_clk_fwd,
  output logic [127:0] tx0_data,
  output logic         tx0_valid,
  output logic [1:0]   tx0_parity,
  output logic [131:0] fab0_ingress_data,
  input  logic         fab0_ingress_credit,
  input  logic [131:0] fab0_egress_data,
  output logic         fab0_egress_credit,
  output logic         fab0_port_ready,
  input  logic         fab0_fabric_ready,

  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [127:0] rx1_data,
  input  logic         rx1_valid,
  input  logic [1:0]   rx1_parity,
  input  logic         tx1_clk,
  input  logic         tx1_rst_n,
  output logic         tx1_clk_fwd,
  output logic [127:0] tx1_data,
  output logic         tx1_valid,
  output logic [1:0]   tx1_parity,
  output logic [131:0] fab1_ingress_data,
  input  logic         fab1_ingress_credit,
  input  logic [131:0] fab1_egress_data,
  output logic         fab1_egress_credit,
  output logic         fab1_port_ready,
  input  logic         fab1_fabric_ready,

  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [127:0] rx2_data,
  input  logic         rx2_valid,
  input  logic [1:0]   rx2_parity,
  input  logic         tx2_clk,
  input  logic         tx2_rst_n,
  output logic         tx2_clk_fwd,
  output logic [127:0] tx2_data,
  output logic         tx2_valid,
  output logic [1:0]   tx2_parity,
  output logic [131:0] fab2_ingress_data,
  input  logic         fab2_ingress_credit,
  input  logic [131:0] fab2_egress_data,
  output logic         fab2_egress_credit,
  output logic         fab2_port_ready,
  input  logic         fab2_fabric_ready,

  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [127:0] rx3_data,
  input  logic         rx3_valid,
  input  logic [1:0]   rx3_parity,
  input  logic         tx3_clk,
  input  logic         tx3_rst_n,
  output logic         tx3_clk_fwd,
  output logic [127:0] tx3_data,
  output logic         tx3_valid,
  output logic [1:0]   tx3_parity,
  output logic [131:0] fab3_ingress_data,
  input  logic         fab3_ingress_credit,
  input  logic [131:0] fab3_egress_data,
  output logic         fab3_egress_credit,
  output logic         fab3_port_ready,
  input  logic         fab3_fabric_ready,

  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [127:0] rx4_data,
  input  logic         rx4_valid,
  input  logic [1:0]   rx4_parity,
  input  logic         tx4_clk,
  input  logic         tx4_rst_n,
  output logic         tx4_clk_fwd,
  output logic [127:0] tx4_data,
  output logic         tx4_valid,
  output logic [1:0]   tx4_parity,
  output logic [131:0] fab4_ingress_data,
  input  logic         fab4_ingress_credit,
  input  logic [131:0] fab4_egress_data,
  output logic         fab4_egress_credit,
  output logic         fab4_port_ready,
  input  logic         fab4_fabric_ready,

  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [127:0] rx5_data,
  input  logic         rx5_valid,
  input  logic [1:0]   rx5_parity,
  input  logic         tx5_clk,
  input  logic         tx5_rst_n,
  output logic         tx5_clk_fwd,
  output logic [127:0] tx5_data,
  output logic         tx5_valid,
  output logic [1:0]   tx5_parity,
  output logic [131:0] fab5_ingress_data,
  input  logic         fab5_ingress_credit,
  input  logic [131:0] fab5_egress_data,
  output logic         fab5_egress_credit,
  output logic         fab5_port_ready,
  input  logic         fab5_fabric_ready,

  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [127:0] rx6_data,
  input  logic         rx6_valid,
  input  logic [1:0]   rx6_parity,
  input  logic         tx6_clk,
  input  logic         tx6_rst_n,
  output logic         tx6_clk_fwd,
  output logic [127:0] tx6_data,
  output logic         tx6_valid,
  output logic [1:0]   tx6_parity,
  output logic [131:0] fab6_ingress_data,
  input  logic         fab6_ingress_credit,
  input  logic [131:0] fab6_egress_data,
  output logic         fab6_egress_credit,
  output logic         fab6_port_ready,
  input  logic         fab6_fabric_ready,

  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [127:0] rx7_data,
  input  logic         rx7_valid,
  input  logic [1:0]   rx7_parity,
  input  logic         tx7_clk,
  input  logic         tx7_rst_n,
  output logic         tx7_clk_fwd,
  output logic [127:0] tx7_data,
  output logic         tx7_valid,
  output logic [1:0]   tx7_parity,
  output logic [131:0] fab7_ingress_data,
  input  logic         fab7_ingress_credit,
  input  logic [131:0] fab7_egress_data,
  output logic         fab7_egress_credit,
  output logic         fab7_port_ready,
  input  logic         fab7_fabric_ready,

  output logic [63:0]  sync_tod,
  input  logic         sync_tod_load,
  input  logic [63:0]  sync_tod_value,
  input  logic         sync_tod_epoch,
  input  logic         sync_incr_load,
  input  logic [39:0]  sync_incr_value,

  // The upper address bits, htrans[0], hburst, hprot and hmastlock are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                    core_rst_sync_n;
  logic [7:0]              fabric_rst_held_n;
  logic [7:0]              fabric_rst_n;
  logic [63:0]             time_of_day;
  logic                    epoch;
  logic                    time_valid;
  logic [39:0]             increment;
  logic [63:0]             step;
  logic                    step_ready;
  logic [7:0][63:0]        port_tod;
  logic [7:0]              port_epoch;
  logic [7:0]              port_step;
  logic [7:0]              slave_req;
  logic                    slave_write;
  logic [5:0]              slave_addr;
  logic [31:0]             slave_wdata;
  logic [7:0]              slave_ack;
  logic [7:0][31:0]        slave_rdata;
  logic [7:0]              reg_req;
  logic [7:0]              reg_write;
  logic [7:0][5:0]         reg_addr;
  logic [7:0][31:0]        reg_wdata;
  logic [7:0]              reg_ack;
  logic [7:0][31:0]        reg_rdata;
  logic [7:0][131:0]       fab_ingress_data;
  logic [7:0]              fab_ingress_credit;
  logic [7:0][131:0]       fab_egress_data;
  logic [7:0]              fab_egress_credit;
  logic [7:0]              fab_port_ready;
  logic [7:0]              fab_fabric_ready;
  logic [7:0]              buf_wr_en;
  logic [7:0][8:0]         buf_wr_addr;
  logic [7:0][127:0]       buf_wr_data;
  logic [7:0]              buf_rd_en;
  logic [7:0][8:0]         buf_rd_addr;
  logic [7:0][127:0]       buf_rd_data;
  logic [7:0][1:0]         bank_ce;
  logic [7:0][1:0]         bank_we;
  logic [7:0][1:0][7:0]    bank_addr;
  logic [7:0][127:0]       bank_wdata;
  logic [7:0][1:0][127:0]  bank_rdata;
  logic [7:0]              hist_ce;
  logic [7:0]              hist_we;
  logic [7:0][7:0]         hist_addr;
  logic [7:0][31:0]        hist_wdata;
  logic [7:0][31:0]        hist_rdata;

  // Synchronize the top's core reset
  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Copy the reset for each port's fabric pipeline
  // The fabric registers next to the pins lie farther from the synchronizer than one cycle of wire, so
  // they take the reset one cycle later. Nothing from the pins reaches them that early, because the
  // link is still down.
  always_ff @(posedge core_clk) begin
    fabric_rst_held_n <= {8{core_rst_sync_n}};
  end

  assign fabric_rst_n = fabric_rst_held_n | {8{scan_mode}};

  // Count and distribute the time of day
  tod_counter u_tod_counter (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .sync_tod_load   (sync_tod_load),
    .sync_tod_value  (sync_tod_value),
    .sync_tod_epoch  (sync_tod_epoch),
    .sync_incr_load  (sync_incr_load),
    .sync_incr_value (sync_incr_value),
    .time_of_day     (time_of_day),
    .epoch           (epoch),
    .time_valid      (time_valid),
    .increment       (increment),
    .step            (step),
    .step_ready      (step_ready)
  );

  assign sync_tod = time_of_day;

  tod_distribution u_tod_distribution (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .time_of_day (time_of_day),
    .epoch       (epoch),
    .step        (step),
    .step_ready  (step_ready),
    .port_tod    (port_tod),
    .port_epoch  (port_epoch),
    .port_step   (port_step)
  );

  // Decode the registers
  ahb_slave u_ahb_slave (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[11:0]),
    .hsize         (ahb_hsize),
    .htrans_active (ahb_htrans[1]),
    .hwrite        (ahb_hwrite),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .time_of_day   (time_of_day),
    .increment     (increment),
    .time_valid    (time_valid),
    .epoch         (epoch),
    .step          (step),
    .reg_req       (slave_req),
    .reg_write     (slave_write),
    .reg_addr      (slave_addr),
    .reg_wdata     (slave_wdata),
    .reg_ack       (slave_ack),
    .reg_rdata     (slave_rdata)
  );

  // Port 0
  seg_port u_port0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx0_clk),
    .rx_rst_n           (rx0_rst_n),
    .rx_data            (rx0_data),
    .rx_valid           (rx0_valid),
    .rx_parity          (rx0_parity),
    .tx_clk             (tx0_clk),
    .tx_rst_n           (tx0_rst_n),
    .tx_clk_fwd         (tx0_clk_fwd),
    .tx_data            (tx0_data),
    .tx_valid           (tx0_valid),
    .tx_parity          (tx0_parity),
    .fab_ingress_data   (fab_ingress_data[0]),
    .fab_ingress_credit (fab_ingress_credit[0]),
    .fab_egress_data    (fab_egress_data[0]),
    .fab_egress_credit  (fab_egress_credit[0]),
    .fab_port_ready     (fab_port_ready[0]),
    .fab_fabric_ready   (fab_fabric_ready[0]),
    .buf_wr_en          (buf_wr_en[0]),
    .buf_wr_addr        (buf_wr_addr[0]),
    .buf_wr_data        (buf_wr_data[0]),
    .buf_rd_en          (buf_rd_en[0]),
    .buf_rd_addr        (buf_rd_addr[0]),
    .buf_rd_data        (buf_rd_data[0]),
    .hist_ce            (hist_ce[0]),
    .hist_we            (hist_we[0]),
    .hist_addr          (hist_addr[0]),
    .hist_wdata         (hist_wdata[0]),
    .hist_rdata         (hist_rdata[0]),
    .reg_req            (reg_req[0]),
    .reg_write          (reg_write[0]),
    .reg_addr           (reg_addr[0]),
    .reg_wdata          (reg_wdata[0]),
    .reg_ack            (reg_ack[0]),
    .reg_rdata          (reg_rdata[0]),
    .tod                (port_tod[0]),
    .tod_epoch          (port_epoch[0]),
    .tod_step           (port_step[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[2:0]),
    .scan_out           (scan_out[2:0])
  );

  fabric_pipeline u_fabric0 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[0]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[0]),
    .ingress_data_out   (fab0_ingress_data),
    .ingress_credit_in  (fab0_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[0]),
    .egress_data_in     (fab0_egress_data),
    .egress_data_out    (fab_egress_data[0]),
    .egress_credit_in   (fab_egress_credit[0]),
    .egress_credit_out  (fab0_egress_credit),
    .port_ready_in      (fab_port_ready[0]),
    .port_ready_out     (fab0_port_ready),
    .fabric_ready_in    (fab0_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[0])
  );

  bank_interface u_bank_interface0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[0]),
    .buf_wr_addr (buf_wr_addr[0]),
    .buf_wr_data (buf_wr_data[0]),
    .buf_rd_en   (buf_rd_en[0]),
    .buf_rd_addr (buf_rd_addr[0]),
    .buf_rd_data (buf_rd_data[0]),
    .bank_ce     (bank_ce[0]),
    .bank_we     (bank_we[0]),
    .bank_addr   (bank_addr[0]),
    .bank_wdata  (bank_wdata[0]),
    .bank_rdata  (bank_rdata[0])
  );

  buffer_ram u_bank0_0 (
    .rd_out  (bank_rdata[0][0]),
    .addr_in (bank_addr[0][0]),
    .we_in   (bank_we[0][0]),
    .wd_in   (bank_wdata[0]),
    .clk     (core_clk),
    .ce_in   (bank_ce[0][0])
  );

  buffer_ram u_bank0_1 (
    .rd_out  (bank_rdata[0][1]),
    .addr_in (bank_addr[0][1]),
    .we_in   (bank_we[0][1]),
    .wd_in   (bank_wdata[0]),
    .clk     (core_clk),
    .ce_in   (bank_ce[0][1])
  );

  histogram_ram u_hist0 (
    .rd_out  (hist_rdata[0]),
    .addr_in (hist_addr[0]),
    .we_in   (hist_we[0]),
    .wd_in   (hist_wdata[0]),
    .clk     (core_clk),
    .ce_in   (hist_ce[0])
  );

  register_pipeline u_register0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[0]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[0]),
    .slave_rdata (slave_rdata[0]),
    .port_req    (reg_req[0]),
    .port_write  (reg_write[0]),
    .port_addr   (reg_addr[0]),
    .port_wdata  (reg_wdata[0]),
    .port_ack    (reg_ack[0]),
    .port_rdata  (reg_rdata[0])
  );

  // Port 1
  seg_port u_port1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx1_clk),
    .rx_rst_n           (rx1_rst_n),
    .rx_data            (rx1_data),
    .rx_valid           (rx1_valid),
    .rx_parity          (rx1_parity),
    .tx_clk             (tx1_clk),
    .tx_rst_n           (tx1_rst_n),
    .tx_clk_fwd         (tx1_clk_fwd),
    .tx_data            (tx1_data),
    .tx_valid           (tx1_valid),
    .tx_parity          (tx1_parity),
    .fab_ingress_data   (fab_ingress_data[1]),
    .fab_ingress_credit (fab_ingress_credit[1]),
    .fab_egress_data    (fab_egress_data[1]),
    .fab_egress_credit  (fab_egress_credit[1]),
    .fab_port_ready     (fab_port_ready[1]),
    .fab_fabric_ready   (fab_fabric_ready[1]),
    .buf_wr_en          (buf_wr_en[1]),
    .buf_wr_addr        (buf_wr_addr[1]),
    .buf_wr_data        (buf_wr_data[1]),
    .buf_rd_en          (buf_rd_en[1]),
    .buf_rd_addr        (buf_rd_addr[1]),
    .buf_rd_data        (buf_rd_data[1]),
    .hist_ce            (hist_ce[1]),
    .hist_we            (hist_we[1]),
    .hist_addr          (hist_addr[1]),
    .hist_wdata         (hist_wdata[1]),
    .hist_rdata         (hist_rdata[1]),
    .reg_req            (reg_req[1]),
    .reg_write          (reg_write[1]),
    .reg_addr           (reg_addr[1]),
    .reg_wdata          (reg_wdata[1]),
    .reg_ack            (reg_ack[1]),
    .reg_rdata          (reg_rdata[1]),
    .tod                (port_tod[1]),
    .tod_epoch          (port_epoch[1]),
    .tod_step           (port_step[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[5:3]),
    .scan_out           (scan_out[5:3])
  );

  fabric_pipeline u_fabric1 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[1]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[1]),
    .ingress_data_out   (fab1_ingress_data),
    .ingress_credit_in  (fab1_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[1]),
    .egress_data_in     (fab1_egress_data),
    .egress_data_out    (fab_egress_data[1]),
    .egress_credit_in   (fab_egress_credit[1]),
    .egress_credit_out  (fab1_egress_credit),
    .port_ready_in      (fab_port_ready[1]),
    .port_ready_out     (fab1_port_ready),
    .fabric_ready_in    (fab1_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[1])
  );

  bank_interface u_bank_interface1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[1]),
    .buf_wr_addr (buf_wr_addr[1]),
    .buf_wr_data (buf_wr_data[1]),
    .buf_rd_en   (buf_rd_en[1]),
    .buf_rd_addr (buf_rd_addr[1]),
    .buf_rd_data (buf_rd_data[1]),
    .bank_ce     (bank_ce[1]),
    .bank_we     (bank_we[1]),
    .bank_addr   (bank_addr[1]),
    .bank_wdata  (bank_wdata[1]),
    .bank_rdata  (bank_rdata[1])
  );

  buffer_ram u_bank1_0 (
    .rd_out  (bank_rdata[1][0]),
    .addr_in (bank_addr[1][0]),
    .we_in   (bank_we[1][0]),
    .wd_in   (bank_wdata[1]),
    .clk     (core_clk),
    .ce_in   (bank_ce[1][0])
  );

  buffer_ram u_bank1_1 (
    .rd_out  (bank_rdata[1][1]),
    .addr_in (bank_addr[1][1]),
    .we_in   (bank_we[1][1]),
    .wd_in   (bank_wdata[1]),
    .clk     (core_clk),
    .ce_in   (bank_ce[1][1])
  );

  histogram_ram u_hist1 (
    .rd_out  (hist_rdata[1]),
    .addr_in (hist_addr[1]),
    .we_in   (hist_we[1]),
    .wd_in   (hist_wdata[1]),
    .clk     (core_clk),
    .ce_in   (hist_ce[1])
  );

  register_pipeline u_register1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[1]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[1]),
    .slave_rdata (slave_rdata[1]),
    .port_req    (reg_req[1]),
    .port_write  (reg_write[1]),
    .port_addr   (reg_addr[1]),
    .port_wdata  (reg_wdata[1]),
    .port_ack    (reg_ack[1]),
    .port_rdata  (reg_rdata[1])
  );

  // Port 2
  seg_port u_port2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx2_clk),
    .rx_rst_n           (rx2_rst_n),
    .rx_data            (rx2_data),
    .rx_valid           (rx2_valid),
    .rx_parity          (rx2_parity),
    .tx_clk             (tx2_clk),
    .tx_rst_n           (tx2_rst_n),
    .tx_clk_fwd         (tx2_clk_fwd),
    .tx_data            (tx2_data),
    .tx_valid           (tx2_valid),
    .tx_parity          (tx2_parity),
    .fab_ingress_data   (fab_ingress_data[2]),
    .fab_ingress_credit (fab_ingress_credit[2]),
    .fab_egress_data    (fab_egress_data[2]),
    .fab_egress_credit  (fab_egress_credit[2]),
    .fab_port_ready     (fab_port_ready[2]),
    .fab_fabric_ready   (fab_fabric_ready[2]),
    .buf_wr_en          (buf_wr_en[2]),
    .buf_wr_addr        (buf_wr_addr[2]),
    .buf_wr_data        (buf_wr_data[2]),
    .buf_rd_en          (buf_rd_en[2]),
    .buf_rd_addr        (buf_rd_addr[2]),
    .buf_rd_data        (buf_rd_data[2]),
    .hist_ce            (hist_ce[2]),
    .hist_we            (hist_we[2]),
    .hist_addr          (hist_addr[2]),
    .hist_wdata         (hist_wdata[2]),
    .hist_rdata         (hist_rdata[2]),
    .reg_req            (reg_req[2]),
    .reg_write          (reg_write[2]),
    .reg_addr           (reg_addr[2]),
    .reg_wdata          (reg_wdata[2]),
    .reg_ack            (reg_ack[2]),
    .reg_rdata          (reg_rdata[2]),
    .tod                (port_tod[2]),
    .tod_epoch          (port_epoch[2]),
    .tod_step           (port_step[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[8:6]),
    .scan_out           (scan_out[8:6])
  );

  fabric_pipeline u_fabric2 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[2]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[2]),
    .ingress_data_out   (fab2_ingress_data),
    .ingress_credit_in  (fab2_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[2]),
    .egress_data_in     (fab2_egress_data),
    .egress_data_out    (fab_egress_data[2]),
    .egress_credit_in   (fab_egress_credit[2]),
    .egress_credit_out  (fab2_egress_credit),
    .port_ready_in      (fab_port_ready[2]),
    .port_ready_out     (fab2_port_ready),
    .fabric_ready_in    (fab2_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[2])
  );

  bank_interface u_bank_interface2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[2]),
    .buf_wr_addr (buf_wr_addr[2]),
    .buf_wr_data (buf_wr_data[2]),
    .buf_rd_en   (buf_rd_en[2]),
    .buf_rd_addr (buf_rd_addr[2]),
    .buf_rd_data (buf_rd_data[2]),
    .bank_ce     (bank_ce[2]),
    .bank_we     (bank_we[2]),
    .bank_addr   (bank_addr[2]),
    .bank_wdata  (bank_wdata[2]),
    .bank_rdata  (bank_rdata[2])
  );

  buffer_ram u_bank2_0 (
    .rd_out  (bank_rdata[2][0]),
    .addr_in (bank_addr[2][0]),
    .we_in   (bank_we[2][0]),
    .wd_in   (bank_wdata[2]),
    .clk     (core_clk),
    .ce_in   (bank_ce[2][0])
  );

  buffer_ram u_bank2_1 (
    .rd_out  (bank_rdata[2][1]),
    .addr_in (bank_addr[2][1]),
    .we_in   (bank_we[2][1]),
    .wd_in   (bank_wdata[2]),
    .clk     (core_clk),
    .ce_in   (bank_ce[2][1])
  );

  histogram_ram u_hist2 (
    .rd_out  (hist_rdata[2]),
    .addr_in (hist_addr[2]),
    .we_in   (hist_we[2]),
    .wd_in   (hist_wdata[2]),
    .clk     (core_clk),
    .ce_in   (hist_ce[2])
  );

  register_pipeline u_register2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[2]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[2]),
    .slave_rdata (slave_rdata[2]),
    .port_req    (reg_req[2]),
    .port_write  (reg_write[2]),
    .port_addr   (reg_addr[2]),
    .port_wdata  (reg_wdata[2]),
    .port_ack    (reg_ack[2]),
    .port_rdata  (reg_rdata[2])
  );

  // Port 3
  seg_port u_port3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx3_clk),
    .rx_rst_n           (rx3_rst_n),
    .rx_data            (rx3_data),
    .rx_valid           (rx3_valid),
    .rx_parity          (rx3_parity),
    .tx_clk             (tx3_clk),
    .tx_rst_n           (tx3_rst_n),
    .tx_clk_fwd         (tx3_clk_fwd),
    .tx_data            (tx3_data),
    .tx_valid           (tx3_valid),
    .tx_parity          (tx3_parity),
    .fab_ingress_data   (fab_ingress_data[3]),
    .fab_ingress_credit (fab_ingress_credit[3]),
    .fab_egress_data    (fab_egress_data[3]),
    .fab_egress_credit  (fab_egress_credit[3]),
    .fab_port_ready     (fab_port_ready[3]),
    .fab_fabric_ready   (fab_fabric_ready[3]),
    .buf_wr_en          (buf_wr_en[3]),
    .buf_wr_addr        (buf_wr_addr[3]),
    .buf_wr_data        (buf_wr_data[3]),
    .buf_rd_en          (buf_rd_en[3]),
    .buf_rd_addr        (buf_rd_addr[3]),
    .buf_rd_data        (buf_rd_data[3]),
    .hist_ce            (hist_ce[3]),
    .hist_we            (hist_we[3]),
    .hist_addr          (hist_addr[3]),
    .hist_wdata         (hist_wdata[3]),
    .hist_rdata         (hist_rdata[3]),
    .reg_req            (reg_req[3]),
    .reg_write          (reg_write[3]),
    .reg_addr           (reg_addr[3]),
    .reg_wdata          (reg_wdata[3]),
    .reg_ack            (reg_ack[3]),
    .reg_rdata          (reg_rdata[3]),
    .tod                (port_tod[3]),
    .tod_epoch          (port_epoch[3]),
    .tod_step           (port_step[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:9]),
    .scan_out           (scan_out[11:9])
  );

  fabric_pipeline u_fabric3 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[3]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[3]),
    .ingress_data_out   (fab3_ingress_data),
    .ingress_credit_in  (fab3_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[3]),
    .egress_data_in     (fab3_egress_data),
    .egress_data_out    (fab_egress_data[3]),
    .egress_credit_in   (fab_egress_credit[3]),
    .egress_credit_out  (fab3_egress_credit),
    .port_ready_in      (fab_port_ready[3]),
    .port_ready_out     (fab3_port_ready),
    .fabric_ready_in    (fab3_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[3])
  );

  bank_interface u_bank_interface3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[3]),
    .buf_wr_addr (buf_wr_addr[3]),
    .buf_wr_data (buf_wr_data[3]),
    .buf_rd_en   (buf_rd_en[3]),
    .buf_rd_addr (buf_rd_addr[3]),
    .buf_rd_data (buf_rd_data[3]),
    .bank_ce     (bank_ce[3]),
    .bank_we     (bank_we[3]),
    .bank_addr   (bank_addr[3]),
    .bank_wdata  (bank_wdata[3]),
    .bank_rdata  (bank_rdata[3])
  );

  buffer_ram u_bank3_0 (
    .rd_out  (bank_rdata[3][0]),
    .addr_in (bank_addr[3][0]),
    .we_in   (bank_we[3][0]),
    .wd_in   (bank_wdata[3]),
    .clk     (core_clk),
    .ce_in   (bank_ce[3][0])
  );

  buffer_ram u_bank3_1 (
    .rd_out  (bank_rdata[3][1]),
    .addr_in (bank_addr[3][1]),
    .we_in   (bank_we[3][1]),
    .wd_in   (bank_wdata[3]),
    .clk     (core_clk),
    .ce_in   (bank_ce[3][1])
  );

  histogram_ram u_hist3 (
    .rd_out  (hist_rdata[3]),
    .addr_in (hist_addr[3]),
    .we_in   (hist_we[3]),
    .wd_in   (hist_wdata[3]),
    .clk     (core_clk),
    .ce_in   (hist_ce[3])
  );

  register_pipeline u_register3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[3]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[3]),
    .slave_rdata (slave_rdata[3]),
    .port_req    (reg_req[3]),
    .port_write  (reg_write[3]),
    .port_addr   (reg_addr[3]),
    .port_wdata  (reg_wdata[3]),
    .port_ack    (reg_ack[3]),
    .port_rdata  (reg_rdata[3])
  );

  // Port 4
  seg_port u_port4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx4_clk),
    .rx_rst_n           (rx4_rst_n),
    .rx_data            (rx4_data),
    .rx_valid           (rx4_valid),
    .rx_parity          (rx4_parity),
    .tx_clk             (tx4_clk),
    .tx_rst_n           (tx4_rst_n),
    .tx_clk_fwd         (tx4_clk_fwd),
    .tx_data            (tx4_data),
    .tx_valid           (tx4_valid),
    .tx_parity          (tx4_parity),
    .fab_ingress_data   (fab_ingress_data[4]),
    .fab_ingress_credit (fab_ingress_credit[4]),
    .fab_egress_data    (fab_egress_data[4]),
    .fab_egress_credit  (fab_egress_credit[4]),
    .fab_port_ready     (fab_port_ready[4]),
    .fab_fabric_ready   (fab_fabric_ready[4]),
    .buf_wr_en          (buf_wr_en[4]),
    .buf_wr_addr        (buf_wr_addr[4]),
    .buf_wr_data        (buf_wr_data[4]),
    .buf_rd_en          (buf_rd_en[4]),
    .buf_rd_addr        (buf_rd_addr[4]),
    .buf_rd_data        (buf_rd_data[4]),
    .hist_ce            (hist_ce[4]),
    .hist_we            (hist_we[4]),
    .hist_addr          (hist_addr[4]),
    .hist_wdata         (hist_wdata[4]),
    .hist_rdata         (hist_rdata[4]),
    .reg_req            (reg_req[4]),
    .reg_write          (reg_write[4]),
    .reg_addr           (reg_addr[4]),
    .reg_wdata          (reg_wdata[4]),
    .reg_ack            (reg_ack[4]),
    .reg_rdata          (reg_rdata[4]),
    .tod                (port_tod[4]),
    .tod_epoch          (port_epoch[4]),
    .tod_step           (port_step[4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[14:12]),
    .scan_out           (scan_out[14:12])
  );

  fabric_pipeline u_fabric4 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[4]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[4]),
    .ingress_data_out   (fab4_ingress_data),
    .ingress_credit_in  (fab4_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[4]),
    .egress_data_in     (fab4_egress_data),
    .egress_data_out    (fab_egress_data[4]),
    .egress_credit_in   (fab_egress_credit[4]),
    .egress_credit_out  (fab4_egress_credit),
    .port_ready_in      (fab_port_ready[4]),
    .port_ready_out     (fab4_port_ready),
    .fabric_ready_in    (fab4_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[4])
  );

  bank_interface u_bank_interface4 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[4]),
    .buf_wr_addr (buf_wr_addr[4]),
    .buf_wr_data (buf_wr_data[4]),
    .buf_rd_en   (buf_rd_en[4]),
    .buf_rd_addr (buf_rd_addr[4]),
    .buf_rd_data (buf_rd_data[4]),
    .bank_ce     (bank_ce[4]),
    .bank_we     (bank_we[4]),
    .bank_addr   (bank_addr[4]),
    .bank_wdata  (bank_wdata[4]),
    .bank_rdata  (bank_rdata[4])
  );

  buffer_ram u_bank4_0 (
    .rd_out  (bank_rdata[4][0]),
    .addr_in (bank_addr[4][0]),
    .we_in   (bank_we[4][0]),
    .wd_in   (bank_wdata[4]),
    .clk     (core_clk),
    .ce_in   (bank_ce[4][0])
  );

  buffer_ram u_bank4_1 (
    .rd_out  (bank_rdata[4][1]),
    .addr_in (bank_addr[4][1]),
    .we_in   (bank_we[4][1]),
    .wd_in   (bank_wdata[4]),
    .clk     (core_clk),
    .ce_in   (bank_ce[4][1])
  );

  histogram_ram u_hist4 (
    .rd_out  (hist_rdata[4]),
    .addr_in (hist_addr[4]),
    .we_in   (hist_we[4]),
    .wd_in   (hist_wdata[4]),
    .clk     (core_clk),
    .ce_in   (hist_ce[4])
  );

  register_pipeline u_register4 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[4]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[4]),
    .slave_rdata (slave_rdata[4]),
    .port_req    (reg_req[4]),
    .port_write  (reg_write[4]),
    .port_addr   (reg_addr[4]),
    .port_wdata  (reg_wdata[4]),
    .port_ack    (reg_ack[4]),
    .port_rdata  (reg_rdata[4])
  );

  // Port 5
  seg_port u_port5 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx5_clk),
    .rx_rst_n           (rx5_rst_n),
    .rx_data            (rx5_data),
    .rx_valid           (rx5_valid),
    .rx_parity          (rx5_parity),
    .tx_clk             (tx5_clk),
    .tx_rst_n           (tx5_rst_n),
    .tx_clk_fwd         (tx5_clk_fwd),
    .tx_data            (tx5_data),
    .tx_valid           (tx5_valid),
    .tx_parity          (tx5_parity),
    .fab_ingress_data   (fab_ingress_data[5]),
    .fab_ingress_credit (fab_ingress_credit[5]),
    .fab_egress_data    (fab_egress_data[5]),
    .fab_egress_credit  (fab_egress_credit[5]),
    .fab_port_ready     (fab_port_ready[5]),
    .fab_fabric_ready   (fab_fabric_ready[5]),
    .buf_wr_en          (buf_wr_en[5]),
    .buf_wr_addr        (buf_wr_addr[5]),
    .buf_wr_data        (buf_wr_data[5]),
    .buf_rd_en          (buf_rd_en[5]),
    .buf_rd_addr        (buf_rd_addr[5]),
    .buf_rd_data        (buf_rd_data[5]),
    .hist_ce            (hist_ce[5]),
    .hist_we            (hist_we[5]),
    .hist_addr          (hist_addr[5]),
    .hist_wdata         (hist_wdata[5]),
    .hist_rdata         (hist_rdata[5]),
    .reg_req            (reg_req[5]),
    .reg_write          (reg_write[5]),
    .reg_addr           (reg_addr[5]),
    .reg_wdata          (reg_wdata[5]),
    .reg_ack            (reg_ack[5]),
    .reg_rdata          (reg_rdata[5]),
    .tod                (port_tod[5]),
    .tod_epoch          (port_epoch[5]),
    .tod_step           (port_step[5]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[17:15]),
    .scan_out           (scan_out[17:15])
  );

  fabric_pipeline u_fabric5 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[5]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[5]),
    .ingress_data_out   (fab5_ingress_data),
    .ingress_credit_in  (fab5_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[5]),
    .egress_data_in     (fab5_egress_data),
    .egress_data_out    (fab_egress_data[5]),
    .egress_credit_in   (fab_egress_credit[5]),
    .egress_credit_out  (fab5_egress_credit),
    .port_ready_in      (fab_port_ready[5]),
    .port_ready_out     (fab5_port_ready),
    .fabric_ready_in    (fab5_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[5])
  );

  bank_interface u_bank_interface5 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[5]),
    .buf_wr_addr (buf_wr_addr[5]),
    .buf_wr_data (buf_wr_data[5]),
    .buf_rd_en   (buf_rd_en[5]),
    .buf_rd_addr (buf_rd_addr[5]),
    .buf_rd_data (buf_rd_data[5]),
    .bank_ce     (bank_ce[5]),
    .bank_we     (bank_we[5]),
    .bank_addr   (bank_addr[5]),
    .bank_wdata  (bank_wdata[5]),
    .bank_rdata  (bank_rdata[5])
  );

  buffer_ram u_bank5_0 (
    .rd_out  (bank_rdata[5][0]),
    .addr_in (bank_addr[5][0]),
    .we_in   (bank_we[5][0]),
    .wd_in   (bank_wdata[5]),
    .clk     (core_clk),
    .ce_in   (bank_ce[5][0])
  );

  buffer_ram u_bank5_1 (
    .rd_out  (bank_rdata[5][1]),
    .addr_in (bank_addr[5][1]),
    .we_in   (bank_we[5][1]),
    .wd_in   (bank_wdata[5]),
    .clk     (core_clk),
    .ce_in   (bank_ce[5][1])
  );

  histogram_ram u_hist5 (
    .rd_out  (hist_rdata[5]),
    .addr_in (hist_addr[5]),
    .we_in   (hist_we[5]),
    .wd_in   (hist_wdata[5]),
    .clk     (core_clk),
    .ce_in   (hist_ce[5])
  );

  register_pipeline u_register5 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[5]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[5]),
    .slave_rdata (slave_rdata[5]),
    .port_req    (reg_req[5]),
    .port_write  (reg_write[5]),
    .port_addr   (reg_addr[5]),
    .port_wdata  (reg_wdata[5]),
    .port_ack    (reg_ack[5]),
    .port_rdata  (reg_rdata[5])
  );

  // Port 6
  seg_port u_port6 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx6_clk),
    .rx_rst_n           (rx6_rst_n),
    .rx_data            (rx6_data),
    .rx_valid           (rx6_valid),
    .rx_parity          (rx6_parity),
    .tx_clk             (tx6_clk),
    .tx_rst_n           (tx6_rst_n),
    .tx_clk_fwd         (tx6_clk_fwd),
    .tx_data            (tx6_data),
    .tx_valid           (tx6_valid),
    .tx_parity          (tx6_parity),
    .fab_ingress_data   (fab_ingress_data[6]),
    .fab_ingress_credit (fab_ingress_credit[6]),
    .fab_egress_data    (fab_egress_data[6]),
    .fab_egress_credit  (fab_egress_credit[6]),
    .fab_port_ready     (fab_port_ready[6]),
    .fab_fabric_ready   (fab_fabric_ready[6]),
    .buf_wr_en          (buf_wr_en[6]),
    .buf_wr_addr        (buf_wr_addr[6]),
    .buf_wr_data        (buf_wr_data[6]),
    .buf_rd_en          (buf_rd_en[6]),
    .buf_rd_addr        (buf_rd_addr[6]),
    .buf_rd_data        (buf_rd_data[6]),
    .hist_ce            (hist_ce[6]),
    .hist_we            (hist_we[6]),
    .hist_addr          (hist_addr[6]),
    .hist_wdata         (hist_wdata[6]),
    .hist_rdata         (hist_rdata[6]),
    .reg_req            (reg_req[6]),
    .reg_write          (reg_write[6]),
    .reg_addr           (reg_addr[6]),
    .reg_wdata          (reg_wdata[6]),
    .reg_ack            (reg_ack[6]),
    .reg_rdata          (reg_rdata[6]),
    .tod                (port_tod[6]),
    .tod_epoch          (port_epoch[6]),
    .tod_step           (port_step[6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[20:18]),
    .scan_out           (scan_out[20:18])
  );

  fabric_pipeline u_fabric6 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[6]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[6]),
    .ingress_data_out   (fab6_ingress_data),
    .ingress_credit_in  (fab6_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[6]),
    .egress_data_in     (fab6_egress_data),
    .egress_data_out    (fab_egress_data[6]),
    .egress_credit_in   (fab_egress_credit[6]),
    .egress_credit_out  (fab6_egress_credit),
    .port_ready_in      (fab_port_ready[6]),
    .port_ready_out     (fab6_port_ready),
    .fabric_ready_in    (fab6_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[6])
  );

  bank_interface u_bank_interface6 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[6]),
    .buf_wr_addr (buf_wr_addr[6]),
    .buf_wr_data (buf_wr_data[6]),
    .buf_rd_en   (buf_rd_en[6]),
    .buf_rd_addr (buf_rd_addr[6]),
    .buf_rd_data (buf_rd_data[6]),
    .bank_ce     (bank_ce[6]),
    .bank_we     (bank_we[6]),
    .bank_addr   (bank_addr[6]),
    .bank_wdata  (bank_wdata[6]),
    .bank_rdata  (bank_rdata[6])
  );

  buffer_ram u_bank6_0 (
    .rd_out  (bank_rdata[6][0]),
    .addr_in (bank_addr[6][0]),
    .we_in   (bank_we[6][0]),
    .wd_in   (bank_wdata[6]),
    .clk     (core_clk),
    .ce_in   (bank_ce[6][0])
  );

  buffer_ram u_bank6_1 (
    .rd_out  (bank_rdata[6][1]),
    .addr_in (bank_addr[6][1]),
    .we_in   (bank_we[6][1]),
    .wd_in   (bank_wdata[6]),
    .clk     (core_clk),
    .ce_in   (bank_ce[6][1])
  );

  histogram_ram u_hist6 (
    .rd_out  (hist_rdata[6]),
    .addr_in (hist_addr[6]),
    .we_in   (hist_we[6]),
    .wd_in   (hist_wdata[6]),
    .clk     (core_clk),
    .ce_in   (hist_ce[6])
  );

  register_pipeline u_register6 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[6]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[6]),
    .slave_rdata (slave_rdata[6]),
    .port_req    (reg_req[6]),
    .port_write  (reg_write[6]),
    .port_addr   (reg_addr[6]),
    .port_wdata  (reg_wdata[6]),
    .port_ack    (reg_ack[6]),
    .port_rdata  (reg_rdata[6])
  );

  // Port 7
  seg_port u_port7 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk             (rx7_clk),
    .rx_rst_n           (rx7_rst_n),
    .rx_data            (rx7_data),
    .rx_valid           (rx7_valid),
    .rx_parity          (rx7_parity),
    .tx_clk             (tx7_clk),
    .tx_rst_n           (tx7_rst_n),
    .tx_clk_fwd         (tx7_clk_fwd),
    .tx_data            (tx7_data),
    .tx_valid           (tx7_valid),
    .tx_parity          (tx7_parity),
    .fab_ingress_data   (fab_ingress_data[7]),
    .fab_ingress_credit (fab_ingress_credit[7]),
    .fab_egress_data    (fab_egress_data[7]),
    .fab_egress_credit  (fab_egress_credit[7]),
    .fab_port_ready     (fab_port_ready[7]),
    .fab_fabric_ready   (fab_fabric_ready[7]),
    .buf_wr_en          (buf_wr_en[7]),
    .buf_wr_addr        (buf_wr_addr[7]),
    .buf_wr_data        (buf_wr_data[7]),
    .buf_rd_en          (buf_rd_en[7]),
    .buf_rd_addr        (buf_rd_addr[7]),
    .buf_rd_data        (buf_rd_data[7]),
    .hist_ce            (hist_ce[7]),
    .hist_we            (hist_we[7]),
    .hist_addr          (hist_addr[7]),
    .hist_wdata         (hist_wdata[7]),
    .hist_rdata         (hist_rdata[7]),
    .reg_req            (reg_req[7]),
    .reg_write          (reg_write[7]),
    .reg_addr           (reg_addr[7]),
    .reg_wdata          (reg_wdata[7]),
    .reg_ack            (reg_ack[7]),
    .reg_rdata          (reg_rdata[7]),
    .tod                (port_tod[7]),
    .tod_epoch          (port_epoch[7]),
    .tod_step           (port_step[7]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:21]),
    .scan_out           (scan_out[23:21])
  );

  fabric_pipeline u_fabric7 (
    .clk                (core_clk),
    .rst_n              (fabric_rst_n[7]),
    .scan_en            (scan_en),
    .ingress_data_in    (fab_ingress_data[7]),
    .ingress_data_out   (fab7_ingress_data),
    .ingress_credit_in  (fab7_ingress_credit),
    .ingress_credit_out (fab_ingress_credit[7]),
    .egress_data_in     (fab7_egress_data),
    .egress_data_out    (fab_egress_data[7]),
    .egress_credit_in   (fab_egress_credit[7]),
    .egress_credit_out  (fab7_egress_credit),
    .port_ready_in      (fab_port_ready[7]),
    .port_ready_out     (fab7_port_ready),
    .fabric_ready_in    (fab7_fabric_ready),
    .fabric_ready_out   (fab_fabric_ready[7])
  );

  bank_interface u_bank_interface7 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .buf_wr_en   (buf_wr_en[7]),
    .buf_wr_addr (buf_wr_addr[7]),
    .buf_wr_data (buf_wr_data[7]),
    .buf_rd_en   (buf_rd_en[7]),
    .buf_rd_addr (buf_rd_addr[7]),
    .buf_rd_data (buf_rd_data[7]),
    .bank_ce     (bank_ce[7]),
    .bank_we     (bank_we[7]),
    .bank_addr   (bank_addr[7]),
    .bank_wdata  (bank_wdata[7]),
    .bank_rdata  (bank_rdata[7])
  );

  buffer_ram u_bank7_0 (
    .rd_out  (bank_rdata[7][0]),
    .addr_in (bank_addr[7][0]),
    .we_in   (bank_we[7][0]),
    .wd_in   (bank_wdata[7]),
    .clk     (core_clk),
    .ce_in   (bank_ce[7][0])
  );

  buffer_ram u_bank7_1 (
    .rd_out  (bank_rdata[7][1]),
    .addr_in (bank_addr[7][1]),
    .we_in   (bank_we[7][1]),
    .wd_in   (bank_wdata[7]),
    .clk     (core_clk),
    .ce_in   (bank_ce[7][1])
  );

  histogram_ram u_hist7 (
    .rd_out  (hist_rdata[7]),
    .addr_in (hist_addr[7]),
    .we_in   (hist_we[7]),
    .wd_in   (hist_wdata[7]),
    .clk     (core_clk),
    .ce_in   (hist_ce[7])
  );

  register_pipeline u_register7 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .slave_req   (slave_req[7]),
    .slave_write (slave_write),
    .slave_addr  (slave_addr),
    .slave_wdata (slave_wdata),
    .slave_ack   (slave_ack[7]),
    .slave_rdata (slave_rdata[7]),
    .port_req    (reg_req[7]),
    .port_write  (reg_write[7]),
    .port_addr   (reg_addr[7]),
    .port_wdata  (reg_wdata[7]),
    .port_ack    (reg_ack[7]),
    .port_rdata  (reg_rdata[7])
  );

endmodule
