// Port resets

module port_clocking (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic scan_mode,

  output logic core_rst_sync_n,
  output logic rx_rst_sync_n,
  output logic tx_rst_sync_n,
  output logic rx_in_reset_core,
  output logic tx_in_reset_core,
  output logic core_in_reset_rx,
  output logic core_in_reset_tx,
  output logic rx_fifo_wr_rst_n,
  output logic rx_fifo_rd_rst_n,
  output logic tx_fifo_wr_rst_n,
  output logic tx_fifo_rd_rst_n
);

  logic rx_rst_at_core_n;
  logic tx_rst_at_core_n;
  logic core_rst_at_rx_n;
  logic core_rst_at_tx_n;

  // Own reset of each domain
  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_synchronizer u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  reset_synchronizer u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  // Copies of the other domains' resets
  reset_synchronizer u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_at_core_n)
  );

  reset_synchronizer u_tx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_at_core_n)
  );

  reset_synchronizer u_core_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_at_rx_n)
  );

  reset_synchronizer u_core_reset_tx (
    .clk       (tx_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_at_tx_n)
  );

  assign rx_in_reset_core = ~rx_rst_at_core_n;
  assign tx_in_reset_core = ~tx_rst_at_core_n;
  assign core_in_reset_rx = ~core_rst_at_rx_n;
  assign core_in_reset_tx = ~core_rst_at_tx_n;

  // Hold both sides of a crossing FIFO while either domain is in reset
  assign rx_fifo_wr_rst_n = rx_rst_sync_n & core_rst_at_rx_n;
  assign rx_fifo_rd_rst_n = core_rst_sync_n & rx_rst_at_core_n;
  assign tx_fifo_wr_rst_n = core_rst_sync_n & tx_rst_at_core_n;
  assign tx_fifo_rd_rst_n = tx_rst_sync_n & core_rst_at_tx_n;

endmodule
