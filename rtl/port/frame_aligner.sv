// ODU4 frame aligner

module frame_aligner (
  input  logic         clk,
  input  logic         rst_n,

  output logic         fifo_rd_en,
  input  logic [261:0] fifo_rd_data,
  input  logic         fifo_rd_empty,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [9:0]   out_index,
  output logic         in_frame,

  output logic         parity_error,
  output logic         frame_loss
);

  localparam logic [47:0] FAS = 48'hF6F6F6_282828;
  localparam logic [9:0] LAST_INDEX = 10'd955;
  localparam logic [2:0] MISS_LIMIT = 3'd5;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    FRAMED  = 2'd2
  } state_t;

  // Unpack two-word entries
  logic         second_half;
  logic         first_present;
  logic         second_present;
  logic         take_word;
  logic         pop;
  logic         word_valid;
  logic [127:0] word_data;
  logic [1:0]   word_parity;

  assign first_present = fifo_rd_data[261];
  assign second_present = fifo_rd_data[130];
  assign take_word = ~fifo_rd_empty & (second_half ? second_present : first_present);
  assign pop = ~fifo_rd_empty & (second_half | ~second_present);
  assign fifo_rd_en = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      second_half <= ~fifo_rd_empty & ~second_half & second_present;
      word_valid <= take_word;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      word_data <= fifo_rd_data[127:0];
      word_parity <= fifo_rd_data[129:128];
    end else begin
      word_data <= fifo_rd_data[258:131];
      word_parity <= fifo_rd_data[260:259];
    end
  end

  // Keep the previous word for the 32-byte window
  logic [127:0] previous_data;
  logic         previous_valid;
  logic [255:0] window;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (word_valid) begin
      previous_valid <= 1'b1;
    end
  end

  assign window = {previous_data, word_data};

  // Search the FAS at all 16 offsets
  logic [15:0]  hits;
  logic [15:0]  hit_reg;
  logic [255:0] window_reg;
  logic         aligned_valid;

  for (genvar k = 0; k < 16; k++) begin : g_search
    assign hits[k] = (window[255 - 8 * k -: 48] == FAS);
  end

  always_ff @(posedge clk) begin
    hit_reg <= hits;
    window_reg <= window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      aligned_valid <= word_valid & previous_valid;
      parity_error <= word_valid & ((^word_data[127:64] != word_parity[1]) | (^word_data[63:0] != word_parity[0]));
    end
  end

  // Track the frame
  state_t      state;
  logic [9:0]  index;
  logic [2:0]  misses;
  logic [3:0]  offset;
  logic [3:0]  found_offset;
  logic [3:0]  shift_offset;
  logic [9:0]  next_index;
  logic        locked_hit;
  logic        frame_start;

  always_comb begin
    found_offset = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (hit_reg[k]) begin
        found_offset = 4'(k);
      end
    end
  end

  assign next_index = (index == LAST_INDEX) ? 10'd0 : index + 10'd1;

  // Shift by the locked offset, or by the one just found
  assign shift_offset = (state == HUNT) ? found_offset : offset;
  assign frame_start = (next_index == 10'd0);
  assign locked_hit = hit_reg[offset];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      index <= '0;
      misses <= '0;
      offset <= '0;
      frame_loss <= 1'b0;
    end else begin
      frame_loss <= 1'b0;
      if (aligned_valid) begin
        index <= next_index;
        case (state)
          HUNT: begin
            index <= '0;
            if (|hit_reg) begin
              offset <= found_offset;
              state <= PRESYNC;
            end
          end
          PRESYNC: begin
            if (frame_start) begin
              misses <= '0;
              state <= locked_hit ? FRAMED : HUNT;
            end
          end
          default: begin
            if (frame_start) begin
              if (locked_hit) begin
                misses <= '0;
              end else if (misses == MISS_LIMIT - 3'd1) begin
                frame_loss <= 1'b1;
                state <= HUNT;
              end else begin
                misses <= misses + 3'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // Deliver aligned words with their index
  always_ff @(posedge clk) begin
    out_data <= window_reg[255 - 8 * shift_offset -: 128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= aligned_valid;
    end
  end

  assign out_index = index;
  assign in_frame = state[1];

endmodule
