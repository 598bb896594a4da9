// Time-of-day counter

module tod_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sync_tod_load,
  input  logic [63:0] sync_tod_value,
  input  logic        sync_tod_epoch,
  input  logic        sync_incr_load,
  input  logic [39:0] sync_incr_value,
  output logic [63:0] time_of_day,
  output logic        epoch,
  output logic        time_valid,
  output logic [39:0] increment,
  output logic [63:0] step,
  output logic        step_ready
);

  localparam logic [39:0] NOMINAL_INCREMENT = 40'h01_0000_0000;

  logic        load_sampled;
  logic        load_clk;
  logic [63:0] load_value;
  logic        load_epoch;
  logic        increment_load_sampled;
  logic        increment_clk;
  logic [39:0] increment_value;
  logic [79:0] count;
  logic [79:0] count_sum;
  logic        expected_clk;
  logic [63:0] expected_time;
  logic        first_load;
  logic        load_done;
  logic        step_enable;
  logic        step_clk;
  logic [32:0] step_low;
  logic [31:0] step_high;
  logic [31:0] step_high_borrowed;

  // Register the synchronization unit's inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_sampled <= 1'b0;
      increment_load_sampled <= 1'b0;
    end
    else begin
      load_sampled <= sync_tod_load;
      increment_load_sampled <= sync_incr_load;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (sync_tod_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_value <= sync_tod_value;
    load_epoch <= sync_tod_epoch;
  end

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (sync_incr_load),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment_value <= sync_incr_value;
  end

  // Step the counter or load it
  assign count_sum = count + {40'd0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (load_sampled) begin
      count <= {load_value, 16'd0};
    end
    else begin
      count <= count_sum;
    end
  end

  assign time_of_day = count[79:16];

  // Take a new increment from the next step on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= NOMINAL_INCREMENT;
    end
    else if (increment_load_sampled) begin
      increment <= increment_value;
    end
  end

  // Track epoch and time valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      time_valid <= 1'b0;
    end
    else if (load_sampled) begin
      epoch <= load_epoch;
      time_valid <= 1'b1;
    end
  end

  // Keep the time the counter would have reached without the load
  clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (load_sampled),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected_time <= count_sum[79:16];
    first_load <= !time_valid;
  end

  // Latch the step one cycle after the load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      step_ready <= 1'b0;
    end
    else begin
      load_done <= load_sampled;
      step_ready <= load_done;
    end
  end

  assign step_enable = load_done | !rst_n;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Subtract in halves, the upper half for both borrows, to keep the 64-bit
  // borrow chain out of the cycle.
  assign step_low = {1'b0, time_of_day[31:0]} - {1'b0, expected_time[31:0]};
  assign step_high = time_of_day[63:32] - expected_time[63:32];
  assign step_high_borrowed = time_of_day[63:32] + ~expected_time[63:32];

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step <= '0;
    end
    else if (first_load) begin
      step <= '0;
    end
    else if (step_low[32]) begin
      step <= {step_high_borrowed, step_low[31:0]};
    end
    else begin
      step <= {step_high, step_low[31:0]};
    end
  end

endmodule
