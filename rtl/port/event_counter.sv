// Event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  // Clock the counter only on an event or a reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (increment | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
