// Port egress

module port_egress (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_fifo_wr_rst_n,
  input  logic         tx_fifo_rd_rst_n,
  input  logic         scan_en,

  input  logic [131:0] fab_egress_data,
  output logic         fab_egress_credit,
  output logic         fab_port_ready,
  input  logic         fab_fabric_ready,
  output logic         fabric_ready,
  output logic         link_up,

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

  output logic         tx_clk_fwd,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic [1:0]   tx_parity,

  input  logic [63:0]  local_tod,
  input  logic         current_epoch,
  input  logic [63:0]  step,
  input  logic         time_valid,

  input  logic [31:0]  target_delay,
  input  logic [31:0]  late_limit,
  input  logic [3:0]   filter_shift,
  input  logic [15:0]  tx_rate,
  input  logic [31:0]  hist_base,
  input  logic [4:0]   hist_shift,
  input  logic [7:0]   hist_index,
  input  logic         hist_read_request,
  output logic         hist_read_ack,
  output logic [31:0]  hist_read_data,
  input  logic         hist_clear_request,
  output logic         hist_clear_busy,

  output logic [4:0]   fill_level,
  output logic [31:0]  last_residence,
  output logic [31:0]  filter_value,
  output logic         cnt_cells_received,
  output logic         cnt_cells_late,
  output logic         cnt_cells_discarded,
  output logic         cnt_cells_malformed,
  output logic         cnt_egress_parity,
  output logic         cnt_ptp_corrected,
  output logic         cnt_hist_dropped
);

  localparam int TX_DEPTH = 8;
  localparam int ENTRY_BITS = 258;

  // Link and credits
  logic [4:0] slots_freed;
  logic       cell_abandoned;

  link_control u_link_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .fab_fabric_ready  (fab_fabric_ready),
    .fab_port_ready    (fab_port_ready),
    .fab_egress_credit (fab_egress_credit),
    .fabric_ready      (fabric_ready),
    .link_up           (link_up),
    .time_valid        (time_valid),
    .buffer_empty      (fill_level == 5'd0),
    .slots_freed       (slots_freed),
    .cell_abandoned    (cell_abandoned)
  );

  // Buffer writer
  logic write_busy_next;
  logic write_bank_next;

  buffer_writer u_buffer_writer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .fab_egress_data (fab_egress_data),
    .link_up         (link_up),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_addr     (buf_wr_addr),
    .buf_wr_data     (buf_wr_data),
    .write_busy_next (write_busy_next),
    .write_bank_next (write_bank_next),
    .slots_freed     (slots_freed),
    .fill_level      (fill_level),
    .cell_committed  (cnt_cells_received),
    .cell_abandoned  (cell_abandoned),
    .cell_malformed  (cnt_cells_malformed),
    .parity_error    (cnt_egress_parity)
  );

  // Release and buffer reads
  logic        header_request;
  logic [8:0]  header_addr;
  logic        header_taken;
  logic        header_return;
  logic        release_room;
  logic        cell_admitted;
  logic        release_cell;
  logic [8:0]  release_addr;
  logic [63:0] release_time;
  logic        release_epoch;
  logic [9:0]  release_index;

  release_scheduler u_release_scheduler (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .local_tod      (local_tod),
    .current_epoch  (current_epoch),
    .step           (step),
    .target_delay   (target_delay),
    .late_limit     (late_limit),
    .cell_committed (cnt_cells_received),
    .header_request (header_request),
    .header_addr    (header_addr),
    .header_taken   (header_taken),
    .header_return  (header_return),
    .header_word    (buf_rd_data[74:0]),
    .release_room   (release_room),
    .cell_admitted  (cell_admitted),
    .release_cell   (release_cell),
    .release_addr   (release_addr),
    .release_time   (release_time),
    .release_epoch  (release_epoch),
    .release_index  (release_index),
    .cell_late      (cnt_cells_late),
    .cell_discarded (cnt_cells_discarded)
  );

  logic       queue_write;
  logic [2:0] queue_place;
  logic       queue_pop;

  read_scheduler u_read_scheduler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .write_busy_next (write_busy_next),
    .write_bank_next (write_bank_next),
    .header_request  (header_request),
    .header_addr     (header_addr),
    .header_taken    (header_taken),
    .header_return   (header_return),
    .release_cell    (release_cell),
    .release_addr    (release_addr),
    .release_room    (release_room),
    .cell_discarded  (cnt_cells_discarded),
    .slots_freed     (slots_freed),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .queue_write     (queue_write),
    .queue_place     (queue_place),
    .queue_pop       (queue_pop)
  );

  logic         head_valid;
  logic [127:0] head_data;

  prefetch_queue u_prefetch_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .write       (queue_write),
    .place       (queue_place),
    .buf_rd_data (buf_rd_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (queue_pop)
  );

  // Egress pipeline and pairing
  logic [3:0]   fifo_free;
  logic         fifo_write;
  logic [257:0] fifo_wr_data;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_odd;
  logic         residence_valid;

  egress_pipeline u_egress_pipeline (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .kill            (~tx_fifo_wr_rst_n),
    .local_tod       (local_tod),
    .current_epoch   (current_epoch),
    .step            (step),
    .tx_rate         (tx_rate),
    .release_cell    (release_cell),
    .release_time    (release_time),
    .release_epoch   (release_epoch),
    .release_index   (release_index),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (queue_pop),
    .cell_admitted   (cell_admitted),
    .fifo_free       (fifo_free),
    .fifo_write      (fifo_write),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_odd         (out_odd),
    .residence_valid (residence_valid),
    .residence       (last_residence),
    .ptp_corrected   (cnt_ptp_corrected)
  );

  tx_pairing u_tx_pairing (
    .clk            (core_clk),
    .rst_n          (tx_fifo_wr_rst_n),
    .test_enable    (scan_en),
    .word_valid     (out_valid),
    .word_data      (out_data),
    .word_odd       (out_odd),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_wr_data)
  );

  // TX crossing FIFO and line output
  logic                  fifo_full;
  logic                  fifo_rd_en;
  logic [ENTRY_BITS-1:0] fifo_rd_data;
  logic                  fifo_rd_empty;

  cross_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (TX_DEPTH)
  ) u_tx_fifo (
    .test_enable (scan_en),
    .wr_clk      (core_clk),
    .wr_rst_n    (tx_fifo_wr_rst_n),
    .wr_en       (fifo_write),
    .wr_data     (fifo_wr_data),
    .wr_full     (fifo_full),
    .wr_free     (fifo_free),
    .rd_clk      (tx_clk),
    .rd_rst_n    (tx_fifo_rd_rst_n),
    .rd_en       (fifo_rd_en),
    .rd_data     (fifo_rd_data),
    .rd_empty    (fifo_rd_empty)
  );

  tx_output u_tx_output (
    .clk           (tx_clk),
    .rst_n         (tx_fifo_rd_rst_n),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_empty (fifo_rd_empty),
    .tx_clk_fwd    (tx_clk_fwd),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_parity     (tx_parity)
  );

  // Residence statistics
  residence_filter u_residence_filter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .sample_valid (residence_valid),
    .sample       (last_residence),
    .filter_shift (filter_shift),
    .filter_value (filter_value)
  );

  histogram_unit u_histogram_unit (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sample_valid   (residence_valid),
    .sample         (last_residence),
    .hist_base      (hist_base),
    .hist_shift     (hist_shift),
    .read_request   (hist_read_request),
    .read_index     (hist_index),
    .read_ack       (hist_read_ack),
    .read_data      (hist_read_data),
    .clear_request  (hist_clear_request),
    .clear_busy     (hist_clear_busy),
    .update_dropped (cnt_hist_dropped),
    .hist_ce        (hist_ce),
    .hist_we        (hist_we),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata)
  );

  tx_fifo_room: assert property (@(posedge core_clk) disable iff (!tx_fifo_wr_rst_n) !(fifo_write && fifo_full))
    else $error("port_egress: TX FIFO written while full");

endmodule
