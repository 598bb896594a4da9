// Reset check case with an unreset credit output

module reset_x_bad (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx0_clk,
  input  logic         tx0_rst_n,
  output logic [127:0] tx0_data,
  output logic         tx0_valid,
  output logic [131:0] fab0_ingress_data,
  input  logic         fab0_fabric_ready,
  output logic         fab0_egress_credit,
  output logic         fab0_port_ready,
  input  logic         ahb_hsel,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         scan_mode
);

  logic core_rst_sync_n;
  logic tx_rst_sync_n;
  logic credit_toggle;
  logic [127:0] tx_word;

  reset_x_bad_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_x_bad_sync u_tx_reset (
    .clk       (tx0_clk),
    .rst_n_in  (tx0_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  // Core outputs with a synchronous reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fab0_port_ready <= 1'b0;
      fab0_ingress_data <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      fab0_port_ready <= fab0_fabric_ready;
      fab0_ingress_data <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= ahb_hsel & 1'b0;
    end
  end

  // The credit toggle has no reset, so the credit output stays unknown
  always_ff @(posedge core_clk) begin
    credit_toggle <= ~credit_toggle;
  end

  assign fab0_egress_credit = credit_toggle;

  // The TX word has no reset either, which is allowed for data
  always_ff @(posedge tx0_clk) begin
    if (!tx_rst_sync_n) begin
      tx0_valid <= 1'b0;
    end else begin
      tx0_valid <= 1'b0;
    end
    tx_word <= tx_word;
  end

  assign tx0_data = tx_word;

endmodule
