// Port time of day

module port_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tod,
  input  logic        tod_epoch,
  input  logic        tod_step,

  output logic [63:0] local_tod,
  output logic        current_epoch,
  output logic [63:0] step,
  output logic        time_valid
);

  logic [63:0] tod_in;
  logic        epoch_in;
  logic        step_in;
  logic [63:0] tod_delayed;
  logic        epoch_delayed;
  logic        step_delayed;

  // Register the distribution bus at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_in <= '0;
      epoch_in <= 1'b0;
      step_in <= 1'b0;
    end else begin
      tod_in <= tod;
      epoch_in <= tod_epoch;
      step_in <= tod_step;
    end
  end

  // The step follows its load by one bus cycle. Time and epoch pass one
  // extra register, so that a new epoch and its step appear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_delayed <= '0;
      epoch_delayed <= 1'b0;
      step_delayed <= 1'b0;
    end else begin
      tod_delayed <= tod_in;
      epoch_delayed <= epoch_in;
      step_delayed <= step_in;
    end
  end

  // Hold the time in the step cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_tod <= '0;
      current_epoch <= 1'b0;
    end else if (!step_delayed) begin
      local_tod <= tod_delayed;
      current_epoch <= epoch_delayed;
    end
  end

  // Latch the step, and the first one makes time valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      time_valid <= 1'b0;
    end else if (step_in) begin
      step <= tod_in;
      time_valid <= 1'b1;
    end
  end

endmodule
