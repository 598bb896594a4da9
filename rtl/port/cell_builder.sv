// Ingress cell builder

module cell_builder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [9:0]   word_index,
  input  logic         in_frame,

  input  logic [63:0]  local_tod,
  input  logic         current_epoch,
  input  logic [63:0]  step,
  input  logic         time_valid,
  input  logic         link_up,
  input  logic         credit_available,

  output logic         cell_start,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         cell_dropped
);

  localparam logic [9:0] CF_INDEX = 10'd9;
  localparam logic [9:0] CRC_INDEX = 10'd12;

  logic [3:0]   position;
  logic         cell_open;
  logic [63:0]  header_time;
  logic         header_epoch;
  logic         link_was_up;
  logic         link_drop;
  logic [4:0]   zero_remaining;
  logic [1:0]   queue_count;

  // Cut the in-frame stream into payloads of 16 words
  logic cut;
  logic start;
  logic drop;
  logic payload_push;
  logic last_payload;

  assign link_drop = link_was_up & ~link_up;
  assign cut = word_valid & in_frame;
  assign start = cut & (position == 4'd0) & link_up & time_valid & credit_available & (queue_count != 2'd2);
  assign drop = cut & (position == 4'd0) & ~start;
  assign payload_push = start | (cut & cell_open & (position != 4'd0));
  assign last_payload = (position == 4'd15);
  assign cell_start = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_was_up <= 1'b0;
      cell_dropped <= 1'b0;
    end else begin
      link_was_up <= link_up;
      cell_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (!in_frame) begin
      position <= '0;
    end else if (cut) begin
      position <= position + 4'd1;
    end
  end

  // Stamp the header when payload word 0 arrives
  always_ff @(posedge clk) begin
    if (start) begin
      header_time <= local_tod;
      header_epoch <= current_epoch;
    end
  end

  // Track the open cell and complete it with zero words when the frame is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      zero_remaining <= '0;
    end else if (!link_up) begin
      cell_open <= 1'b0;
      zero_remaining <= '0;
    end else if (cell_open && !in_frame) begin
      cell_open <= 1'b0;
      zero_remaining <= 5'd16 - {1'b0, position};
    end else begin
      if (start) begin
        cell_open <= 1'b1;
      end else if (payload_push && last_payload) begin
        cell_open <= 1'b0;
      end
      if (zero_remaining != 5'd0 && queue_count == 2'd0) begin
        zero_remaining <= zero_remaining - 5'd1;
      end
    end
  end

  // Measure the correction word's wait since the header time on arrival
  logic        event_message;
  logic        patch_field;
  logic        patch_crc;
  logic        crc_pending;
  logic [63:0] step_offset;
  logic [63:0] field_offset;

  assign event_message = (word_data[115:112] == 4'd2) & (word_data[123:122] == 2'b00);
  assign patch_field = payload_push & (position != 4'd0) & (word_index == CF_INDEX) & event_message;
  assign patch_crc = payload_push & crc_pending & (word_index == CRC_INDEX);
  assign step_offset = (header_epoch != current_epoch) ? step : 64'd0;

  always_ff @(posedge clk) begin
    if (patch_field) begin
      field_offset <= header_time + step_offset - local_tod;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_pending <= 1'b0;
    end else if (!in_frame || link_drop) begin
      crc_pending <= 1'b0;
    end else if (cut) begin
      if (word_index == CF_INDEX) begin
        crc_pending <= patch_field;
      end else if (word_index != CF_INDEX + 10'd1 && word_index != CF_INDEX + 10'd2) begin
        crc_pending <= 1'b0;
      end
    end
  end

  // Queue the channel words. A header can meet the last word of the previous
  // cell, so the queue holds two words, and a cell that finds both taken is
  // dropped. That happens only after a backlog in the RX FIFO. The header
  // passes straight through when nothing waits.
  logic [127:0] queue_data [2];
  logic [1:0]   queue_first;
  logic [1:0]   queue_last;
  logic [1:0]   queue_patch_field;
  logic [1:0]   queue_patch_crc;
  logic [127:0] header;

  assign header = {53'd0, current_epoch, word_index, local_tod};

  always_ff @(posedge clk) begin
    case (queue_count)
      2'd0: begin
        queue_data[0] <= word_data;
        queue_first[0] <= 1'b0;
        queue_last[0] <= last_payload;
        queue_patch_field[0] <= patch_field;
        queue_patch_crc[0] <= patch_crc;
      end
      2'd1: begin
        queue_data[0] <= start ? header : word_data;
        queue_first[0] <= start;
        queue_last[0] <= ~start & last_payload;
        queue_patch_field[0] <= ~start & patch_field;
        queue_patch_crc[0] <= ~start & patch_crc;
        queue_data[1] <= word_data;
        queue_first[1] <= 1'b0;
        queue_last[1] <= last_payload;
        queue_patch_field[1] <= patch_field;
        queue_patch_crc[1] <= patch_crc;
      end
      default: begin
        queue_data[0] <= queue_data[1];
        queue_first[0] <= queue_first[1];
        queue_last[0] <= queue_last[1];
        queue_patch_field[0] <= queue_patch_field[1];
        queue_patch_crc[0] <= queue_patch_crc[1];
        queue_data[1] <= word_data;
        queue_first[1] <= 1'b0;
        queue_last[1] <= last_payload;
        queue_patch_field[1] <= patch_field;
        queue_patch_crc[1] <= patch_crc;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      queue_count <= '0;
    end else begin
      case (queue_count)
        2'd0: queue_count <= payload_push ? 2'd1 : 2'd0;
        2'd1: queue_count <= start ? 2'd2 : (payload_push ? 2'd1 : 2'd0);
        default: queue_count <= payload_push ? 2'd2 : 2'd1;
      endcase
    end
  end

  // Pick the next channel word
  logic         next_valid;
  logic         next_first;
  logic         next_last;
  logic         next_patch_field;
  logic         next_patch_crc;
  logic [127:0] next_data;

  always_comb begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_patch_field = 1'b0;
    next_patch_crc = 1'b0;
    next_data = '0;
    if (queue_count != 2'd0) begin
      next_valid = 1'b1;
      next_first = queue_first[0];
      next_last = queue_last[0];
      next_patch_field = queue_patch_field[0];
      next_patch_crc = queue_patch_crc[0];
      next_data = queue_data[0];
    end else if (start) begin
      next_valid = 1'b1;
      next_first = 1'b1;
      next_data = header;
    end else if (zero_remaining != 5'd0) begin
      next_valid = 1'b1;
      next_last = (zero_remaining == 5'd1);
    end
  end

  // Patch the correction field and, three words later, the CRC
  logic [63:0] corrected_field;
  logic [63:0] field_change;
  logic [31:0] crc_change;
  logic [31:0] crc_change_reg;

  assign corrected_field = next_data[63:0] + field_offset;

  always_ff @(posedge clk) begin
    out_data <= next_data;
    if (next_patch_field) begin
      out_data[63:0] <= corrected_field;
    end
    if (next_patch_crc) begin
      out_data[31:0] <= next_data[31:0] ^ crc_change_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= next_valid & link_up;
      out_first <= next_first;
      out_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (next_patch_field) begin
      field_change <= next_data[63:0] ^ corrected_field;
    end
  end

  crc_patch u_crc_patch (
    .field_change (field_change),
    .crc_change   (crc_change)
  );

  always_ff @(posedge clk) begin
    crc_change_reg <= crc_change;
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(zero_remaining != 5'd0 && start))
    else $error("cell_builder: cell start during zero completion");

endmodule
