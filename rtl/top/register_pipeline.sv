// Register bus pipeline

module register_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slave_req,
  input  logic        slave_write,
  input  logic [5:0]  slave_addr,
  input  logic [31:0] slave_wdata,
  output logic        slave_ack,
  output logic [31:0] slave_rdata,
  output logic        port_req,
  output logic        port_write,
  output logic [5:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  logic request_clk;
  logic answer_clk;

  // Register request and answer strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req <= 1'b0;
      slave_ack <= 1'b0;
    end
    else begin
      port_req <= slave_req;
      slave_ack <= port_ack;
    end
  end

  // Clock the request fields only with a request
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (slave_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    port_write <= slave_write;
    port_addr <= slave_addr;
    port_wdata <= slave_wdata;
  end

  // Clock the read data only with an answer
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (port_ack),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    slave_rdata <= port_rdata;
  end

endmodule
