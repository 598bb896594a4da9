// Asynchronous crossing FIFO

module cross_fifo #(
  parameter int WIDTH = 262,
  parameter int DEPTH = 6,
  localparam int ADDR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  test_enable,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [COUNT_BITS-1:0] wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  // Pointers count through 2*DEPTH codes placed symmetrically about
  // 2**ADDR_BITS. The reflected Gray code of such a range changes one bit
  // at the wrap too, so DEPTH need not be a power of two.
  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int FIRST_CODE = 2 ** ADDR_BITS - DEPTH;
  localparam int LAST_CODE = 2 ** ADDR_BITS + DEPTH - 1;
  localparam logic [PTR_BITS-1:0] FIRST = PTR_BITS'(FIRST_CODE);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(LAST_CODE);
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);
  localparam logic [PTR_BITS:0] SPAN = (PTR_BITS + 1)'(2 * DEPTH);
  localparam logic [PTR_BITS:0] ENTRIES = (PTR_BITS + 1)'(DEPTH);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    from_gray = value;
  endfunction

  logic [PTR_BITS-1:0]  wr_ptr;
  logic [PTR_BITS-1:0]  wr_gray;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [PTR_BITS-1:0]  rd_ptr;
  logic [PTR_BITS-1:0]  rd_gray;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [PTR_BITS-1:0]  rd_gray_at_wr;
  logic [PTR_BITS-1:0]  wr_gray_at_rd;
  logic [PTR_BITS-1:0]  wr_ptr_next;
  logic [PTR_BITS-1:0]  rd_ptr_next;
  logic [PTR_BITS:0]    used;
  logic                 write;
  logic                 read;

  // Write side
  assign write = wr_en & ~wr_full;
  assign wr_ptr_next = (wr_ptr == LAST) ? FIRST : wr_ptr + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= FIRST;
      wr_gray <= to_gray(FIRST);
      wr_addr <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
      wr_addr <= (wr_addr == LAST_ADDR) ? '0 : wr_addr + 1'b1;
    end
  end

  synchronizer #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // Count entries in use, modulo 2*DEPTH
  always_comb begin
    used = {1'b0, wr_ptr} - {1'b0, from_gray(rd_gray_at_wr)};
    if (used[PTR_BITS]) begin
      used = used + SPAN;
    end
  end

  assign wr_full = (used == ENTRIES);
  assign wr_free = COUNT_BITS'(ENTRIES - used);

  // Storage, one gated clock per entry
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && (wr_addr == ADDR_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  // Read side
  synchronizer #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign read = rd_en & ~rd_empty;
  assign rd_ptr_next = (rd_ptr == LAST) ? FIRST : rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= FIRST;
      rd_gray <= to_gray(FIRST);
      rd_addr <= '0;
    end else if (read) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
      rd_addr <= (rd_addr == LAST_ADDR) ? '0 : rd_addr + 1'b1;
    end
  end

  // Select the head entry. The address never passes DEPTH - 1.
  always_comb begin
    rd_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (rd_addr == ADDR_BITS'(i)) begin
        rd_data = entry[i];
      end
    end
  end

  // Invariants
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) used <= ENTRIES)
    else $error("cross_fifo: more entries in use than DEPTH");

endmodule
