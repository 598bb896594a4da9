// Egress pipeline, E0 to E5

module egress_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         kill,

  input  logic [63:0]  local_tod,
  input  logic         current_epoch,
  input  logic [63:0]  step,
  input  logic [15:0]  tx_rate,

  input  logic         release_cell,
  input  logic [63:0]  release_time,
  input  logic         release_epoch,
  input  logic [9:0]   release_index,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         pop,
  output logic         cell_admitted,

  input  logic [3:0]   fifo_free,
  input  logic         fifo_write,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_odd,

  output logic         residence_valid,
  output logic [31:0]  residence,
  output logic         ptp_corrected
);

  localparam logic [9:0]  LAST_INDEX = 10'd955;
  localparam logic [9:0]  CF_INDEX = 10'd9;
  localparam logic [9:0]  CRC_INDEX = 10'd12;
  localparam logic [3:0]  LAST_PAYLOAD = 4'd15;
  localparam logic [17:0] ONE = 18'h10000;
  localparam logic [17:0] RATE_LIMIT = 18'h20000;

  // Cell headers, from release to the cell's last word at E0
  logic        header_write;
  logic        header_read;
  logic [63:0] header_time [2];
  logic        header_epoch [2];
  logic [9:0]  header_index [2];
  logic [63:0] cell_time;
  logic        cell_epoch;
  logic [9:0]  cell_index;

  for (genvar i = 0; i < 2; i++) begin : g_header
    logic        header_clk;
    logic [63:0] held_time;
    logic        held_epoch;
    logic [9:0]  held_index;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (release_cell && (header_write == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      held_time <= release_time;
      held_epoch <= release_epoch;
      held_index <= release_index;
    end

    assign header_time[i] = held_time;
    assign header_epoch[i] = held_epoch;
    assign header_index[i] = held_index;
  end

  assign cell_time = header_time[header_read];
  assign cell_epoch = header_epoch[header_read];
  assign cell_index = header_index[header_read];

  // E0 word numbering
  logic [3:0]  payload_word;
  logic [9:0]  expected_index;
  logic [9:0]  index;
  logic        contiguous;
  logic        odd;
  logic        cell_done;

  assign index = (payload_word == 4'd0) ? cell_index : expected_index;
  assign contiguous = (payload_word != 4'd0) | (cell_index == expected_index);
  assign odd = index[0];

  // Hold E0 while the TX FIFO's write side is in reset. The reset comes from the
  // synchronisers through a large tree, so it is registered before the admission logic.
  logic        blocked;

  always_ff @(posedge clk) begin
    blocked <= kill;
  end

  // E0 admission by rate and TX FIFO entry
  logic [17:0] accumulator;
  logic [17:0] accumulator_sum;
  logic        rate_allows;
  logic        entry_open;
  logic        entry_idle;
  logic        new_entry;
  logic [3:0]  in_flight;
  logic [3:0]  entries_free;
  logic [3:0]  credits;
  logic        reserve;
  logic        admit;

  assign rate_allows = (accumulator >= ONE);
  assign new_entry = ~odd | ~entry_open;
  assign admit = head_valid & rate_allows & (~new_entry | (credits != 4'd0)) & ~blocked;
  assign reserve = admit & new_entry;
  assign pop = admit;
  assign cell_done = admit & (payload_word == LAST_PAYLOAD);
  assign cell_admitted = cell_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 1'b0;
      header_read <= 1'b0;
      payload_word <= 4'd0;
      expected_index <= 10'd0;
    end else begin
      if (release_cell) begin
        header_write <= ~header_write;
      end
      if (cell_done) begin
        header_read <= ~header_read;
      end
      if (admit) begin
        payload_word <= payload_word + 4'd1;
        expected_index <= (index == LAST_INDEX) ? 10'd0 : index + 10'd1;
      end
    end
  end

  // Rate accumulator, saturating at two words. An admitted word leaves it below the limit,
  // so the late admit only selects between the two sums.
  assign accumulator_sum = accumulator + {2'b00, tx_rate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= 18'd0;
    end else if (admit) begin
      accumulator <= accumulator_sum - ONE;
    end else if (accumulator_sum > RATE_LIMIT) begin
      accumulator <= RATE_LIMIT;
    end else begin
      accumulator <= accumulator_sum;
    end
  end

  // Mirror the pairing at E0 so that each reservation matches one FIFO write
  always_ff @(posedge clk) begin
    if (!rst_n || blocked) begin
      entry_open <= 1'b0;
      entry_idle <= 1'b0;
    end else if (admit) begin
      entry_open <= ~odd;
      entry_idle <= 1'b0;
    end else if (entry_open) begin
      entry_open <= ~entry_idle;
      entry_idle <= ~entry_idle;
    end
  end

  // Entries that E0 may still reserve. The free count lags the read pointer, so the
  // figure is never above the true room.
  assign entries_free = fifo_free - in_flight - 4'(reserve);

  always_ff @(posedge clk) begin
    if (!rst_n || blocked) begin
      in_flight <= 4'd0;
      credits <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(reserve) - 4'(fifo_write);
      credits <= entries_free;
    end
  end

  // Follow a correction-field word to its CRC word
  logic patch_pending;
  logic patch_crc;

  assign patch_crc = patch_pending & contiguous & (index == CRC_INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n || blocked) begin
      patch_pending <= 1'b0;
    end else if (admit) begin
      patch_pending <= (index == CF_INDEX) | (patch_pending & contiguous & (index != CRC_INDEX));
    end
  end

  // E0: stamp, and fold stamp minus header time minus step into two terms
  logic [63:0]  adjust;
  logic [63:0]  minus_time;
  logic [63:0]  minus_adjust;
  logic [63:0]  fold_sum;
  logic [63:0]  fold_carry;

  assign adjust = (cell_epoch != current_epoch) ? step : 64'd0;
  assign minus_time = ~cell_time;
  assign minus_adjust = ~adjust;
  assign fold_sum = local_tod ^ minus_time ^ minus_adjust;
  assign fold_carry = {(local_tod[62:0] & minus_time[62:0]) | (local_tod[62:0] & minus_adjust[62:0])
                       | (minus_time[62:0] & minus_adjust[62:0]), 1'b1};

  logic         stage0_clk;
  logic         stage0_valid;
  logic [127:0] stage0_data;
  logic [63:0]  stage0_sum;
  logic [63:0]  stage0_carry;
  logic         stage0_odd;
  logic         stage0_cf;
  logic         stage0_crc;
  logic         stage0_first;

  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_data <= head_data;
    stage0_sum <= fold_sum;
    stage0_carry <= fold_carry;
    stage0_odd <= odd;
    stage0_cf <= (index == CF_INDEX);
    stage0_crc <= patch_crc;
    stage0_first <= (payload_word == 4'd0);
  end

  // E1: low half of the difference, event message check
  logic         stage1_clk;
  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic [31:0]  stage1_difference_low;
  logic         stage1_low_carry;
  logic [31:0]  stage1_sum_high;
  logic [31:0]  stage1_carry_high;
  logic         stage1_odd;
  logic         stage1_cf;
  logic         stage1_crc;
  logic         stage1_first;
  logic         stage1_correct;
  logic [32:0]  difference_low;
  logic         event_message;

  assign difference_low = {1'b0, stage0_sum[31:0]} + {1'b0, stage0_carry[31:0]} + 33'd1;
  assign event_message = (stage0_data[115:112] == 4'd2) & (stage0_data[123:122] == 2'b00);

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= stage0_data;
    stage1_difference_low <= difference_low[31:0];
    stage1_low_carry <= difference_low[32];
    stage1_sum_high <= stage0_sum[63:32];
    stage1_carry_high <= stage0_carry[63:32];
    stage1_odd <= stage0_odd;
    stage1_cf <= stage0_cf;
    stage1_crc <= stage0_crc;
    stage1_first <= stage0_first;
    stage1_correct <= stage0_cf & event_message;
  end

  // E2: high half of the difference, low half of the new field
  logic         stage2_clk;
  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic [31:0]  stage2_difference_low;
  logic [31:0]  stage2_difference_high;
  logic [31:0]  stage2_field_low;
  logic         stage2_field_carry;
  logic         stage2_odd;
  logic         stage2_cf;
  logic         stage2_crc;
  logic         stage2_first;
  logic         stage2_correct;
  logic [32:0]  field_low;

  assign field_low = {1'b0, stage1_data[31:0]} + {1'b0, stage1_difference_low};

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
    stage2_difference_low <= stage1_difference_low;
    stage2_difference_high <= stage1_sum_high + stage1_carry_high + 32'(stage1_low_carry);
    stage2_field_low <= field_low[31:0];
    stage2_field_carry <= field_low[32];
    stage2_odd <= stage1_odd;
    stage2_cf <= stage1_cf;
    stage2_crc <= stage1_crc;
    stage2_first <= stage1_first;
    stage2_correct <= stage1_correct;
  end

  // E3: high half of the new field, field change, residence
  logic         stage3_clk;
  logic         stage3_valid;
  logic [127:0] stage3_data;
  logic [63:0]  stage3_change;
  logic         stage3_odd;
  logic         stage3_cf;
  logic         stage3_crc;
  logic [31:0]  field_high;
  logic [63:0]  new_field;
  logic [63:0]  difference;

  assign field_high = stage2_data[63:32] + stage2_difference_high + 32'(stage2_field_carry);
  assign new_field = stage2_correct ? {field_high, stage2_field_low} : stage2_data[63:0];
  assign difference = {stage2_difference_high, stage2_difference_low};

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data <= {stage2_data[127:64], new_field};
    stage3_change <= stage2_data[63:0] ^ new_field;
    stage3_odd <= stage2_odd;
    stage3_cf <= stage2_cf;
    stage3_crc <= stage2_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residence_valid <= 1'b0;
      ptp_corrected <= 1'b0;
    end else begin
      residence_valid <= stage2_valid & stage2_first;
      ptp_corrected <= stage2_valid & stage2_correct;
    end
  end

  // Clamp to 32 bits unsigned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residence <= 32'd0;
    end else if (stage2_valid && stage2_first) begin
      if (difference[63]) begin
        residence <= 32'd0;
      end else if (difference[62:32] != 31'd0) begin
        residence <= 32'hFFFF_FFFF;
      end else begin
        residence <= difference[31:0];
      end
    end
  end

  // E4: CRC change of the field change
  logic         stage4_clk;
  logic         stage4_valid;
  logic [127:0] stage4_data;
  logic [31:0]  stage4_crc_change;
  logic         stage4_odd;
  logic         stage4_cf;
  logic         stage4_crc;
  logic [31:0]  crc_change;

  crc_patch u_crc_patch (
    .field_change (stage3_change),
    .crc_change   (crc_change)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_data <= stage3_data;
    stage4_crc_change <= crc_change;
    stage4_odd <= stage3_odd;
    stage4_cf <= stage3_cf;
    stage4_crc <= stage3_crc;
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || blocked) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage0_valid <= admit;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // E5: hold the CRC change until the CRC word, and patch it
  logic        crc_hold_clk;
  logic [31:0] crc_hold;

  clock_gate u_crc_hold_gate (
    .clk         (clk),
    .enable      (stage4_valid && stage4_cf),
    .test_enable (test_enable),
    .gated_clk   (crc_hold_clk)
  );

  always_ff @(posedge crc_hold_clk) begin
    crc_hold <= stage4_crc_change;
  end

  assign out_valid = stage4_valid;
  assign out_data = {stage4_data[127:32], stage4_crc ? stage4_data[31:0] ^ crc_hold : stage4_data[31:0]};
  assign out_odd = stage4_odd;

  // Stamp-to-FIFO latency. A correction-field word in E0 in cycle t is written at the end of cycle
  // t+5 unless a kill falls between. Written with $past because not every simulator takes ##5.
  correction_latency: assert property (@(posedge clk) disable iff (!rst_n || kill || blocked)
    ($past(admit && index == CF_INDEX && !kill, 5) && !$past(kill, 4) && !$past(kill, 3) && !$past(kill, 2)
     && !$past(kill, 1)) == (fifo_write && out_valid && stage4_cf))
    else $error("egress_pipeline: correction-field word not written 6 cycles after E0");

  // Every FIFO write uses an entry reserved at E0, and reservations never outrun the room
  reservation_used: assert property (@(posedge clk) disable iff (!rst_n || kill || blocked)
    !(fifo_write && in_flight == 4'd0 && !reserve))
    else $error("egress_pipeline: TX FIFO entry written without a reservation");

  reservation_bound: assert property (@(posedge clk) disable iff (!rst_n || kill || blocked)
    in_flight <= fifo_free)
    else $error("egress_pipeline: %0d entries reserved for %0d free", in_flight, fifo_free);

endmodule
