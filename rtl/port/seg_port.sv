// Segmenter port partition

module seg_port #(
  parameter int CROSS_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic [1:0]   rx_parity,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_clk_fwd,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic [1:0]   tx_parity,

  output logic [131:0] fab_ingress_data,
  input  logic         fab_ingress_credit,
  input  logic [131:0] fab_egress_data,
  output logic         fab_egress_credit,
  output logic         fab_port_ready,
  input  logic         fab_fabric_ready,

  output logic         buf_wr_en,
  output logic [8:0]   buf_wr_addr,
  output logic [127:0] buf_wr_data,
  output logic         buf_rd_en,
  output logic [8:0]   buf_rd_addr,
  input  logic [127:0] buf_rd_data,

  output logic         hist_ce,
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [31:0]  hist_wdata,
  input  logic [31:0]  hist_rdata,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [63:0]  tod,
  input  logic         tod_epoch,
  input  logic         tod_step,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  // Resets
  // The line domains run on the combined FIFO resets, so their own
  // synchronised resets and the core's copies are left unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic core_in_reset_rx;
  logic core_in_reset_tx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic core_rst_sync_n;
  logic rx_in_reset_core;
  logic tx_in_reset_core;
  logic rx_fifo_wr_rst_n;
  logic rx_fifo_rd_rst_n;
  logic tx_fifo_wr_rst_n;
  logic tx_fifo_rd_rst_n;

  port_clocking u_clocking (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .scan_mode        (scan_mode),
    .core_rst_sync_n  (core_rst_sync_n),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .tx_rst_sync_n    (tx_rst_sync_n),
    .rx_in_reset_core (rx_in_reset_core),
    .tx_in_reset_core (tx_in_reset_core),
    .core_in_reset_rx (core_in_reset_rx),
    .core_in_reset_tx (core_in_reset_tx),
    .rx_fifo_wr_rst_n (rx_fifo_wr_rst_n),
    .rx_fifo_rd_rst_n (rx_fifo_rd_rst_n),
    .tx_fifo_wr_rst_n (tx_fifo_wr_rst_n),
    .tx_fifo_rd_rst_n (tx_fifo_rd_rst_n)
  );

  // Local time of day
  logic [63:0] local_tod;
  logic        current_epoch;
  logic [63:0] step;
  logic        time_valid;

  port_time u_time (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tod           (tod),
    .tod_epoch     (tod_epoch),
    .tod_step      (tod_step),
    .local_tod     (local_tod),
    .current_epoch (current_epoch),
    .step          (step),
    .time_valid    (time_valid)
  );

  // Ingress
  logic link_up;
  logic cnt_cells_sent;
  logic cnt_cells_dropped;
  logic cnt_rx_overflow;
  logic cnt_rx_parity;
  logic cnt_frame_losses;
  logic in_frame;

  port_ingress #(
    .CROSS_DEPTH (CROSS_DEPTH)
  ) u_ingress (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .rx_clk             (rx_clk),
    .rx_fifo_wr_rst_n   (rx_fifo_wr_rst_n),
    .rx_fifo_rd_rst_n   (rx_fifo_rd_rst_n),
    .scan_en            (scan_en),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_parity          (rx_parity),
    .local_tod          (local_tod),
    .current_epoch      (current_epoch),
    .step               (step),
    .time_valid         (time_valid),
    .link_up            (link_up),
    .fab_ingress_data   (fab_ingress_data),
    .fab_ingress_credit (fab_ingress_credit),
    .cnt_cells_sent     (cnt_cells_sent),
    .cnt_cells_dropped  (cnt_cells_dropped),
    .cnt_rx_overflow    (cnt_rx_overflow),
    .cnt_rx_parity      (cnt_rx_parity),
    .cnt_frame_losses   (cnt_frame_losses),
    .in_frame           (in_frame)
  );

  // Egress
  logic [31:0] target_delay;
  logic [31:0] late_limit;
  logic [3:0]  filter_shift;
  logic [15:0] tx_rate;
  logic [31:0] hist_base;
  logic [4:0]  hist_shift;
  logic [7:0]  hist_index;
  logic        hist_read_request;
  logic        hist_read_ack;
  logic [31:0] hist_read_data;
  logic        hist_clear_request;
  logic        hist_clear_busy;
  logic        fabric_ready;
  logic [4:0]  fill_level;
  logic [31:0] last_residence;
  logic [31:0] filter_value;
  logic        cnt_cells_received;
  logic        cnt_cells_late;
  logic        cnt_cells_discarded;
  logic        cnt_cells_malformed;
  logic        cnt_egress_parity;
  logic        cnt_ptp_corrected;
  logic        cnt_hist_dropped;

  port_egress u_egress (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .tx_clk              (tx_clk),
    .tx_fifo_wr_rst_n    (tx_fifo_wr_rst_n),
    .tx_fifo_rd_rst_n    (tx_fifo_rd_rst_n),
    .scan_en             (scan_en),
    .fab_egress_data     (fab_egress_data),
    .fab_egress_credit   (fab_egress_credit),
    .fab_port_ready      (fab_port_ready),
    .fab_fabric_ready    (fab_fabric_ready),
    .fabric_ready        (fabric_ready),
    .link_up             (link_up),
    .buf_wr_en           (buf_wr_en),
    .buf_wr_addr         (buf_wr_addr),
    .buf_wr_data         (buf_wr_data),
    .buf_rd_en           (buf_rd_en),
    .buf_rd_addr         (buf_rd_addr),
    .buf_rd_data         (buf_rd_data),
    .hist_ce             (hist_ce),
    .hist_we             (hist_we),
    .hist_addr           (hist_addr),
    .hist_wdata          (hist_wdata),
    .hist_rdata          (hist_rdata),
    .tx_clk_fwd          (tx_clk_fwd),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_parity           (tx_parity),
    .local_tod           (local_tod),
    .current_epoch       (current_epoch),
    .step                (step),
    .time_valid          (time_valid),
    .target_delay        (target_delay),
    .late_limit          (late_limit),
    .filter_shift        (filter_shift),
    .tx_rate             (tx_rate),
    .hist_base           (hist_base),
    .hist_shift          (hist_shift),
    .hist_index          (hist_index),
    .hist_read_request   (hist_read_request),
    .hist_read_ack       (hist_read_ack),
    .hist_read_data      (hist_read_data),
    .hist_clear_request  (hist_clear_request),
    .hist_clear_busy     (hist_clear_busy),
    .fill_level          (fill_level),
    .last_residence      (last_residence),
    .filter_value        (filter_value),
    .cnt_cells_received  (cnt_cells_received),
    .cnt_cells_late      (cnt_cells_late),
    .cnt_cells_discarded (cnt_cells_discarded),
    .cnt_cells_malformed (cnt_cells_malformed),
    .cnt_egress_parity   (cnt_egress_parity),
    .cnt_ptp_corrected   (cnt_ptp_corrected),
    .cnt_hist_dropped    (cnt_hist_dropped)
  );

  // Registers
  port_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_enable         (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .target_delay        (target_delay),
    .late_limit          (late_limit),
    .filter_shift        (filter_shift),
    .tx_rate             (tx_rate),
    .hist_base           (hist_base),
    .hist_shift          (hist_shift),
    .hist_read_request   (hist_read_request),
    .hist_index          (hist_index),
    .hist_read_ack       (hist_read_ack),
    .hist_read_data      (hist_read_data),
    .hist_clear_request  (hist_clear_request),
    .in_frame            (in_frame),
    .time_valid          (time_valid),
    .port_ready          (fab_port_ready),
    .fabric_ready        (fabric_ready),
    .hist_clear_busy     (hist_clear_busy),
    .rx_in_reset         (rx_in_reset_core),
    .tx_in_reset         (tx_in_reset_core),
    .fill_level          (fill_level),
    .last_residence      (last_residence),
    .filter_value        (filter_value),
    .cnt_cells_sent      (cnt_cells_sent),
    .cnt_cells_dropped   (cnt_cells_dropped),
    .cnt_rx_overflow     (cnt_rx_overflow),
    .cnt_rx_parity       (cnt_rx_parity),
    .cnt_frame_losses    (cnt_frame_losses),
    .cnt_cells_received  (cnt_cells_received),
    .cnt_cells_late      (cnt_cells_late),
    .cnt_cells_discarded (cnt_cells_discarded),
    .cnt_cells_malformed (cnt_cells_malformed),
    .cnt_egress_parity   (cnt_egress_parity),
    .cnt_ptp_corrected   (cnt_ptp_corrected),
    .cnt_hist_dropped    (cnt_hist_dropped)
  );

  // Chains are stitched in layout
  assign scan_out = 3'b000;

endmodule
