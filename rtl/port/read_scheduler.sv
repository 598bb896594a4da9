// Buffer read scheduler

module read_scheduler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_busy_next,
  input  logic       write_bank_next,

  input  logic       header_request,
  input  logic [8:0] header_addr,
  output logic       header_taken,
  output logic       header_return,

  input  logic       release_cell,
  input  logic [8:0] release_addr,
  output logic       release_room,
  input  logic       cell_discarded,
  output logic [4:0] slots_freed,

  output logic       buf_rd_en,
  output logic [8:0] buf_rd_addr,

  output logic       queue_write,
  output logic [2:0] queue_place,
  input  logic       queue_pop
);

  localparam logic [4:0] LAST_WORD = 5'd16;
  localparam logic [3:0] PLACES = 4'd8;

  logic       payload_busy;
  logic       pending;
  logic [8:0] pending_addr;
  logic       start_cell;
  logic [8:0] start_addr;
  logic [8:0] next_addr;
  logic [4:0] next_word;
  logic       skipped;
  logic [2:0] tail;
  logic [3:0] outstanding;
  logic [4:0] behind_busy;
  logic [4:0] behind_pending;
  logic       discard_free;
  logic       discard_busy;
  logic       discard_pending;
  logic [4:0] busy_group;
  logic [4:0] pending_group;

  logic       header_blocked;
  logic       next_blocked;
  logic       take_header;
  logic       take_next;
  logic       take_skip;
  logic       finishing;

  logic [3:0] issue_header;
  logic [3:0] issue_payload;
  logic [2:0] issue_place [4];

  // Keep off the bank that the writer takes in the same cycle
  assign header_blocked = write_busy_next & (header_addr[0] == write_bank_next);
  assign next_blocked = write_busy_next & (next_addr[0] == write_bank_next);

  // Header reads go first, then the oldest payload word, else the one after it
  assign take_header = header_request & ~header_blocked;
  assign take_next = payload_busy & ~take_header & ~next_blocked & (skipped | (outstanding != PLACES));
  assign take_skip = payload_busy & ~take_header & next_blocked & ~skipped & (next_word != LAST_WORD)
                     & (outstanding < PLACES - 4'd1);
  assign finishing = take_next & (skipped ? (next_word == LAST_WORD - 5'd1) : (next_word == LAST_WORD));

  assign header_taken = take_header;

  // Issue the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_rd_en <= 1'b0;
    end else begin
      buf_rd_en <= take_header | take_next | take_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      buf_rd_addr <= header_addr;
    end else if (take_skip) begin
      buf_rd_addr <= next_addr + 9'd1;
    end else begin
      buf_rd_addr <= next_addr;
    end
  end

  // Take a release while the previous cell is still read and hold it until that cell's
  // last read, so that the prefetch queue stays full across the cell boundary.
  assign release_room = ~pending;
  assign start_cell = (release_cell | pending) & (~payload_busy | finishing);
  assign start_addr = pending ? pending_addr : release_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start_cell) begin
      pending <= 1'b0;
    end else if (release_cell) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_cell) begin
      pending_addr <= release_addr;
    end
  end

  // Walk the payload of the cell being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_busy <= 1'b0;
      skipped <= 1'b0;
      next_word <= 5'd0;
      next_addr <= 9'd0;
    end else if (start_cell) begin
      payload_busy <= 1'b1;
      skipped <= 1'b0;
      next_word <= 5'd1;
      next_addr <= start_addr + 9'd1;
    end else if (take_next) begin
      payload_busy <= ~finishing;
      skipped <= 1'b0;
      next_word <= next_word + (skipped ? 5'd2 : 5'd1);
      next_addr <= next_addr + (skipped ? 9'd2 : 9'd1);
    end else if (take_skip) begin
      skipped <= 1'b1;
    end
  end

  // Queue places are taken in word order, one for each payload read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
      outstanding <= 4'd0;
    end else begin
      if (take_next) begin
        tail <= tail + (skipped ? 3'd2 : 3'd1);
      end
      outstanding <= outstanding + (take_next & ~skipped ? 4'd1 : 4'd0) + (take_skip ? 4'd2 : 4'd0)
                     - 4'(queue_pop);
    end
  end

  // Free slots in ring order only. A discarded cell is younger than every released
  // cell, and its slot stays held until the cells ahead of it have been read, so
  // the writer never reaches a slot whose cell still has reads to issue.
  assign discard_pending = cell_discarded & pending;
  assign discard_busy = cell_discarded & ~pending & payload_busy;
  assign discard_free = cell_discarded & ~pending & ~payload_busy;
  assign busy_group = behind_busy + 5'(discard_busy);
  assign pending_group = behind_pending + 5'(discard_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_busy <= 5'd0;
      behind_pending <= 5'd0;
      slots_freed <= 5'd0;
    end else begin
      if (start_cell) begin
        behind_busy <= pending ? pending_group : 5'd0;
      end else if (finishing) begin
        behind_busy <= 5'd0;
      end else begin
        behind_busy <= busy_group;
      end

      if (start_cell || release_cell) begin
        behind_pending <= 5'd0;
      end else begin
        behind_pending <= pending_group;
      end

      slots_freed <= 5'(discard_free) + (finishing ? busy_group + 5'd1 : 5'd0);
    end
  end

  // Follow each read to its data, 3 cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_header <= 4'd0;
      issue_payload <= 4'd0;
    end else begin
      issue_header <= {issue_header[2:0], take_header};
      issue_payload <= {issue_payload[2:0], take_next | take_skip};
    end
  end

  always_ff @(posedge clk) begin
    issue_place[0] <= take_skip ? tail + 3'd1 : tail;
    issue_place[1] <= issue_place[0];
    issue_place[2] <= issue_place[1];
    issue_place[3] <= issue_place[2];
  end

  assign header_return = issue_header[3];
  assign queue_write = issue_payload[3];
  assign queue_place = issue_place[3];

  discard_order: assert property (@(posedge clk) disable iff (!rst_n) !(cell_discarded && release_cell))
    else $error("read_scheduler: discard and release in one cycle");

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) outstanding <= PLACES)
    else $error("read_scheduler: %0d queue places taken", outstanding);

endmodule
