// Egress buffer writer

module buffer_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [131:0] fab_egress_data,
  input  logic         link_up,

  output logic         buf_wr_en,
  output logic [8:0]   buf_wr_addr,
  output logic [127:0] buf_wr_data,

  output logic         write_busy_next,
  output logic         write_bank_next,

  input  logic [4:0]   slots_freed,
  output logic [4:0]   fill_level,
  output logic         cell_committed,
  output logic         cell_abandoned,
  output logic         cell_malformed,
  output logic         parity_error
);

  localparam logic [4:0] SLOTS = 5'd30;
  localparam logic [8:0] CELL_WORDS = 9'd17;
  localparam logic [8:0] LAST_BASE = 9'd493;
  localparam logic [4:0] LAST_WORD = 5'd16;

  logic         input_clk;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_first;
  logic         word_last;
  logic         word_parity;

  logic         open;
  logic [4:0]   word_number;
  logic [8:0]   write_addr;
  logic [8:0]   slot_base;
  logic         room;
  logic [4:0]   next_number;
  logic         opening;
  logic         continuing;
  logic         completing;
  logic         breaking;
  logic         abandon;
  logic         write_next;
  logic [8:0]   write_addr_next;
  logic         write_clk;

  // Register the channel, data only with a word
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fab_egress_data[128]),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word_data <= fab_egress_data[127:0];
    word_first <= fab_egress_data[129];
    word_last <= fab_egress_data[130];
    word_parity <= fab_egress_data[131];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fab_egress_data[128];
    end
  end

  // Classify the word against the open cell
  assign room = (fill_level != SLOTS);
  assign next_number = word_number + 5'd1;
  assign opening = link_up & word_valid & word_first & room;
  assign continuing = link_up & word_valid & ~word_first & open;
  assign completing = continuing & word_last & (next_number == LAST_WORD);
  assign breaking = continuing & (word_last ^ (next_number == LAST_WORD));
  assign abandon = (link_up & word_valid & word_first & open) | breaking;

  assign write_next = opening | continuing;
  assign write_addr_next = word_first ? slot_base : write_addr + 9'd1;

  // Tell the read scheduler which bank the next write takes
  assign write_busy_next = word_valid;
  assign write_bank_next = word_first ? slot_base[0] : ~write_addr[0];

  // Follow the open cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      word_number <= 5'd0;
      write_addr <= 9'd0;
      slot_base <= 9'd0;
    end else begin
      if (!link_up) begin
        open <= 1'b0;
      end else if (word_valid && word_first) begin
        open <= room;
      end else if (completing || breaking) begin
        open <= 1'b0;
      end

      if (opening) begin
        word_number <= 5'd0;
      end else if (continuing) begin
        word_number <= next_number;
      end

      if (write_next) begin
        write_addr <= write_addr_next;
      end

      if (completing) begin
        slot_base <= (slot_base == LAST_BASE) ? 9'd0 : slot_base + CELL_WORDS;
      end
    end
  end

  // Write request flops
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    buf_wr_addr <= write_addr_next;
    buf_wr_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
    end else begin
      buf_wr_en <= write_next;
    end
  end

  // Count committed cells until their slots are freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_level <= 5'd0;
    end else begin
      fill_level <= fill_level + 5'(completing) - slots_freed;
    end
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_committed <= 1'b0;
      cell_abandoned <= 1'b0;
      cell_malformed <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      cell_committed <= completing;
      cell_abandoned <= abandon;
      cell_malformed <= abandon | (link_up & word_valid & word_first & ~room);
      parity_error <= link_up & word_valid & ((^word_data) ^ word_parity);
    end
  end

  fill_bound: assert property (@(posedge clk) disable iff (!rst_n) fill_level <= SLOTS)
    else $error("buffer_writer: fill level %0d", fill_level);

endmodule
