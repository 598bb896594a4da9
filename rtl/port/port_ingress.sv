// Port ingress

module port_ingress #(
  parameter int CROSS_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         rx_clk,
  input  logic         rx_fifo_wr_rst_n,
  input  logic         rx_fifo_rd_rst_n,
  input  logic         scan_en,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic [1:0]   rx_parity,

  input  logic [63:0]  local_tod,
  input  logic         current_epoch,
  input  logic [63:0]  step,
  input  logic         time_valid,
  input  logic         link_up,

  output logic [131:0] fab_ingress_data,
  input  logic         fab_ingress_credit,

  output logic         cnt_cells_sent,
  output logic         cnt_cells_dropped,
  output logic         cnt_rx_overflow,
  output logic         cnt_rx_parity,
  output logic         cnt_frame_losses,
  output logic         in_frame
);

  localparam int ENTRY_BITS = 262;

  // RX domain
  logic                  fifo_wr_en;
  logic [ENTRY_BITS-1:0] fifo_wr_data;
  logic                  fifo_wr_full;
  logic                  lost_entry_toggle;
  logic                  lost_second_toggle;

  rx_capture u_rx_capture (
    .clk                (rx_clk),
    .rst_n              (rx_fifo_wr_rst_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_parity          (rx_parity),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_wr_full       (fifo_wr_full),
    .lost_entry_toggle  (lost_entry_toggle),
    .lost_second_toggle (lost_second_toggle)
  );

  // Crossing to the core
  logic                  fifo_rd_en;
  logic [ENTRY_BITS-1:0] fifo_rd_data;
  logic                  fifo_rd_empty;

  cross_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (CROSS_DEPTH)
  ) u_rx_fifo (
    .test_enable (scan_en),
    .wr_clk      (rx_clk),
    .wr_rst_n    (rx_fifo_wr_rst_n),
    .wr_en       (fifo_wr_en),
    .wr_data     (fifo_wr_data),
    .wr_full     (fifo_wr_full),
    .wr_free     (),
    .rd_clk      (core_clk),
    .rd_rst_n    (rx_fifo_rd_rst_n),
    .rd_en       (fifo_rd_en),
    .rd_data     (fifo_rd_data),
    .rd_empty    (fifo_rd_empty)
  );

  rx_loss_monitor u_rx_loss_monitor (
    .clk                (core_clk),
    .rst_n              (rx_fifo_rd_rst_n),
    .lost_entry_toggle  (lost_entry_toggle),
    .lost_second_toggle (lost_second_toggle),
    .lost_word          (cnt_rx_overflow)
  );

  // Frame alignment
  logic         aligned_valid;
  logic [127:0] aligned_data;
  logic [9:0]   aligned_index;

  frame_aligner u_frame_aligner (
    .clk           (core_clk),
    .rst_n         (rx_fifo_rd_rst_n),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_empty (fifo_rd_empty),
    .out_valid     (aligned_valid),
    .out_data      (aligned_data),
    .out_index     (aligned_index),
    .in_frame      (in_frame),
    .parity_error  (cnt_rx_parity),
    .frame_loss    (cnt_frame_losses)
  );

  // Cells
  logic         cell_start;
  logic         credit_available;
  logic         channel_valid;
  logic         channel_first;
  logic         channel_last;
  logic [127:0] channel_data;

  cell_builder u_cell_builder (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .word_valid       (aligned_valid),
    .word_data        (aligned_data),
    .word_index       (aligned_index),
    .in_frame         (in_frame),
    .local_tod        (local_tod),
    .current_epoch    (current_epoch),
    .step             (step),
    .time_valid       (time_valid),
    .link_up          (link_up),
    .credit_available (credit_available),
    .cell_start       (cell_start),
    .out_valid        (channel_valid),
    .out_first        (channel_first),
    .out_last         (channel_last),
    .out_data         (channel_data),
    .cell_dropped     (cnt_cells_dropped)
  );

  ingress_channel u_ingress_channel (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .link_up            (link_up),
    .fab_ingress_credit (fab_ingress_credit),
    .cell_start         (cell_start),
    .word_valid         (channel_valid),
    .word_first         (channel_first),
    .word_last          (channel_last),
    .word_data          (channel_data),
    .fab_ingress_data   (fab_ingress_data),
    .credit_available   (credit_available),
    .cell_sent          (cnt_cells_sent)
  );

endmodule
