// Delay-variation filter

module residence_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [3:0]  filter_shift,

  output logic [31:0] filter_value
);

  logic               difference_valid;
  logic signed [32:0] difference;
  logic               shifted_valid;
  logic [31:0]        shifted;
  logic [31:0]        sum;

  // Samples come at most once a cell, so y is read and written three cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      difference_valid <= sample_valid;
      shifted_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      difference <= $signed({1'b0, sample}) - $signed({1'b0, filter_value});
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      shifted <= 32'(difference >>> filter_shift);
    end
  end

  assign sum = filter_value + shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_value <= 32'd0;
    end else if (shifted_valid) begin
      filter_value <= sum;
    end
  end

endmodule
