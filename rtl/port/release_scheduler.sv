// Cell release scheduler

module release_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [63:0]  local_tod,
  input  logic         current_epoch,
  input  logic [63:0]  step,
  input  logic [31:0]  target_delay,
  input  logic [31:0]  late_limit,

  input  logic         cell_committed,

  output logic         header_request,
  output logic [8:0]   header_addr,
  input  logic         header_taken,
  input  logic         header_return,
  input  logic [74:0]  header_word,

  input  logic         release_room,
  input  logic         cell_admitted,
  output logic         release_cell,
  output logic [8:0]   release_addr,
  output logic [63:0]  release_time,
  output logic         release_epoch,
  output logic [9:0]   release_index,

  output logic         cell_late,
  output logic         cell_discarded
);

  localparam logic [8:0] CELL_WORDS = 9'd17;
  localparam logic [8:0] LAST_BASE = 9'd493;
  localparam logic [2:0] DECISION_AGE = 3'd6;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    FETCH = 3'd1,
    EVAL  = 3'd2,
    WAIT  = 3'd3,
    READY = 3'd4
  } state_t;

  state_t      state;
  logic [4:0]  waiting;
  logic [8:0]  fetch_addr;
  logic        header_clk;
  logic [2:0]  age;
  logic        epoch_seen;
  logic [2:0]  settling;
  logic        stable;

  logic [31:0] base_low;
  logic        base_carry;
  logic [31:0] base_high;
  logic [32:0] base_sum;
  logic        old_epoch;
  logic [32:0] release_low_sum;
  logic [31:0] release_low;
  logic        release_carry;
  logic [31:0] adjust_high;
  logic [31:0] release_high;

  logic [32:0] low_sum;
  logic [31:0] lateness_low;
  logic        low_carry;
  logic [31:0] time_high;
  logic [31:0] lateness_high;
  logic        low_zero;
  logic        low_above_limit;

  logic        due;
  logic        late;
  logic        discard;

  logic        decide;
  logic        go;
  logic [1:0]  released;
  logic        room;

  // Cells committed but not yet fetched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 5'd0;
      fetch_addr <= 9'd0;
    end else begin
      waiting <= waiting + 5'(cell_committed) - 5'(header_taken);
      if (header_taken) begin
        fetch_addr <= (fetch_addr == LAST_BASE) ? 9'd0 : fetch_addr + CELL_WORDS;
      end
    end
  end

  assign header_request = (state == IDLE) & (waiting != 5'd0);
  assign header_addr = fetch_addr;

  // Header register, loaded straight from the read data
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_return | header_taken),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (header_taken) begin
      release_addr <= fetch_addr;
    end
    if (header_return) begin
      release_time <= header_word[63:0];
      release_index <= header_word[73:64];
      release_epoch <= header_word[74];
    end
  end

  // Release time without the step, once per header with the target delay of that cycle
  assign base_sum = {1'b0, release_time[31:0]} + {1'b0, target_delay};

  always_ff @(posedge clk) begin
    if (age == 3'd0) begin
      base_low <= base_sum[31:0];
      base_carry <= base_sum[32];
    end
    if (age == 3'd1) begin
      base_high <= release_time[63:32] + 32'(base_carry);
    end
  end

  // Release time with the step for a header of the previous epoch, kept up to date every cycle
  assign old_epoch = (release_epoch != current_epoch);
  assign release_low_sum = {1'b0, base_low} + {1'b0, old_epoch ? step[31:0] : 32'd0};

  always_ff @(posedge clk) begin
    release_low <= release_low_sum[31:0];
    release_carry <= release_low_sum[32];
    adjust_high <= old_epoch ? step[63:32] : 32'd0;
    release_high <= base_high + adjust_high + 32'(release_carry);
  end

  // Lateness, stage 1: low half of time minus release time
  assign low_sum = {1'b0, local_tod[31:0]} + {1'b0, ~release_low} + 33'd1;

  always_ff @(posedge clk) begin
    lateness_low <= low_sum[31:0];
    low_carry <= low_sum[32];
    time_high <= local_tod[63:32];
  end

  // Stage 2: high half, and the low half against zero and the limit
  always_ff @(posedge clk) begin
    lateness_high <= time_high + ~release_high + 32'(low_carry);
    low_zero <= (lateness_low == 32'd0);
    low_above_limit <= (lateness_low > late_limit);
  end

  // Stage 3: decisions
  always_ff @(posedge clk) begin
    due <= ~lateness_high[31];
    late <= ~lateness_high[31] & ~(low_zero & (lateness_high == 32'd0));
    discard <= ~lateness_high[31] & ((lateness_high != 32'd0) | low_above_limit);
  end

  // Decide once the release time and the three stages hold the new header. The
  // release time follows a new epoch two cycles late, so the decisions pause until
  // every stage has seen it.
  always_ff @(posedge clk) begin
    if (!rst_n || header_return) begin
      age <= 3'd0;
    end else if (age != DECISION_AGE) begin
      age <= age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_seen <= 1'b0;
      settling <= 3'd0;
    end else begin
      epoch_seen <= current_epoch;
      if (current_epoch != epoch_seen) begin
        settling <= 3'd4;
      end else if (settling != 3'd0) begin
        settling <= settling - 3'd1;
      end
    end
  end

  assign stable = (current_epoch == epoch_seen) & (settling == 3'd0);

  // Cells released and not yet through E0, which holds two cell headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 2'd0;
    end else begin
      released <= released + 2'(go) - 2'(cell_admitted);
    end
  end

  assign room = release_room & (released != 2'd2);

  assign decide = (state == EVAL) & (age == DECISION_AGE) & stable;
  assign go = room & ((state == READY) | ((state == WAIT) & due & stable) | (decide & due & ~discard));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (header_taken) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (header_return) begin
            state <= EVAL;
          end
        end
        EVAL: begin
          if (decide) begin
            if (discard || go) begin
              state <= IDLE;
            end else if (due) begin
              state <= READY;
            end else begin
              state <= WAIT;
            end
          end
        end
        default: begin
          if (go) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign release_cell = go;

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_late <= 1'b0;
      cell_discarded <= 1'b0;
    end else begin
      cell_late <= decide & late & ~discard;
      cell_discarded <= decide & discard;
    end
  end

endmodule
