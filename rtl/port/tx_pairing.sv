// TX FIFO word pairing

module tx_pairing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_odd,

  output logic         fifo_write,
  output logic [257:0] fifo_data
);

  logic         open;
  logic         idle;
  logic [127:0] open_word;
  logic         open_clk;
  logic         take_even;
  logic         flush;

  // An odd word closes the entry at once. An even word waits for its partner, and goes
  // alone when another even word arrives or after two cycles without a word.
  assign take_even = word_valid & ~word_odd;
  assign flush = open & ((word_valid & ~word_odd) | (~word_valid & idle));
  assign fifo_write = (word_valid & word_odd) | flush;
  assign fifo_data = {open, open_word, word_valid & word_odd, word_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      idle <= 1'b0;
    end else if (word_valid) begin
      open <= ~word_odd;
      idle <= 1'b0;
    end else if (open) begin
      open <= ~idle;
      idle <= ~idle;
    end
  end

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (take_even),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_word <= word_data;
  end

endmodule
