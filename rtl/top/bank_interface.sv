// Buffer bank interface

module bank_interface (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 buf_wr_en,
  input  logic [8:0]           buf_wr_addr,
  input  logic [127:0]         buf_wr_data,
  input  logic                 buf_rd_en,
  input  logic [8:0]           buf_rd_addr,
  output logic [127:0]         buf_rd_data,
  output logic [1:0]           bank_ce,
  output logic [1:0]           bank_we,
  output logic [1:0][7:0]      bank_addr,
  output logic [127:0]         bank_wdata,
  input  logic [1:0][127:0]    bank_rdata
);

  // One bank select per group of read data bits, each placed among its own multiplexers
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 128 / GROUPS;

  logic              write_pending;
  logic              write_clk;
  logic [8:0]        write_addr;
  logic [127:0]      write_data;
  logic              read_pending;
  logic [8:0]        read_addr;
  logic [1:0]        write_hit;
  logic [1:0]        read_hit;
  logic              read_returning;
  logic [GROUPS-1:0] read_bank;
  logic              read_clk;
  logic [127:0]      read_data;

  // Register the requests beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      write_pending <= buf_wr_en;
      read_pending <= buf_rd_en;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (buf_wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= buf_wr_addr;
    write_data <= buf_wr_data;
  end

  always_ff @(posedge clk) begin
    read_addr <= buf_rd_addr;
  end

  // Select a bank by address bit 0, the write winning its bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write_hit[bank] = write_pending & (write_addr[0] == bank[0]);
    assign read_hit[bank] = read_pending & (read_addr[0] == bank[0]);
    assign bank_ce[bank] = write_hit[bank] | read_hit[bank];
    assign bank_we[bank] = write_hit[bank];
    assign bank_addr[bank] = write_hit[bank] ? write_addr[8:1] : read_addr[8:1];
  end

  assign bank_wdata = write_data;

  // Register the returning word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
    end
    else begin
      read_returning <= read_pending;
    end
  end

  // Copy the bank select once for every group
  always_ff @(posedge clk) begin
    read_bank <= {GROUPS{read_addr[0]}};
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      read_data[group * GROUP_BITS +: GROUP_BITS] <= bank_rdata[read_bank[group]][group * GROUP_BITS +: GROUP_BITS];
    end
  end

  assign buf_rd_data = read_data;

  // A correct partition never reads the bank it writes in the same cycle
  bank_conflict: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_pending && read_pending && write_addr[0] == read_addr[0])
  ) else $error("bank_interface: write and read of bank %0d in one cycle", write_addr[0]);

endmodule
