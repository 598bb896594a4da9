// TX line output

module tx_output (
  input  logic         clk,
  input  logic         rst_n,

  output logic         fifo_rd_en,
  input  logic [257:0] fifo_rd_data,
  input  logic         fifo_rd_empty,

  output logic         tx_clk_fwd,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic [1:0]   tx_parity
);

  logic         second_half;
  logic         first_present;
  logic         second_present;
  logic         take_first;
  logic [127:0] word;

  // Send the valid places of each entry, one word a cycle
  assign first_present = fifo_rd_data[257];
  assign second_present = fifo_rd_data[128];
  assign take_first = ~second_half & first_present;
  assign word = take_first ? fifo_rd_data[256:129] : fifo_rd_data[127:0];
  assign fifo_rd_en = ~fifo_rd_empty & ~(take_first & second_present);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      second_half <= ~fifo_rd_empty & take_first & second_present;
      tx_valid <= ~fifo_rd_empty;
    end
  end

  // Hold the last word while nothing is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= 128'd0;
      tx_parity <= 2'b00;
    end else if (!fifo_rd_empty) begin
      tx_data <= word;
      tx_parity <= {^word[127:64], ^word[63:0]};
    end
  end

  // Forward the inverted clock beside the bus
  clock_forward u_clock_forward (
    .clk     (clk),
    .clk_out (tx_clk_fwd)
  );

endmodule
