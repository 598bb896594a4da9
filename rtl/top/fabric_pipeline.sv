// Fabric channel pipeline

module fabric_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [131:0] ingress_data_in,
  output logic [131:0] ingress_data_out,
  input  logic         ingress_credit_in,
  output logic         ingress_credit_out,
  input  logic [131:0] egress_data_in,
  output logic [131:0] egress_data_out,
  input  logic         egress_credit_in,
  output logic         egress_credit_out,
  input  logic         port_ready_in,
  output logic         port_ready_out,
  input  logic         fabric_ready_in,
  output logic         fabric_ready_out
);

  // Two stages each way, so that one can be placed halfway along the longest route
  localparam int STAGES = 2;

  logic [STAGES:0][131:0] ingress_chain;
  logic [STAGES:0][131:0] egress_chain;
  logic [STAGES:0][3:0]   link_chain;

  // Feed each chain from its inputs
  assign ingress_chain[0] = ingress_data_in;
  assign egress_chain[0] = egress_data_in;
  assign link_chain[0] = {ingress_credit_in, egress_credit_in, port_ready_in, fabric_ready_in};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic         ingress_valid;
    logic [2:0]   ingress_upper;
    logic [127:0] ingress_word;
    logic         ingress_enable;
    logic         ingress_clk;
    logic         egress_valid;
    logic [2:0]   egress_upper;
    logic [127:0] egress_word;
    logic         egress_enable;
    logic         egress_clk;
    logic [3:0]   link;

    // Register valid bits, credits and link signals
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ingress_valid <= 1'b0;
        egress_valid <= 1'b0;
        link <= '0;
      end
      else begin
        ingress_valid <= ingress_chain[stage][128];
        egress_valid <= egress_chain[stage][128];
        link <= link_chain[stage];
      end
    end

    // Clock the other bits for a valid word, the idle word after it, and through reset
    assign ingress_enable = ingress_chain[stage][128] | ingress_valid | !rst_n;
    assign egress_enable = egress_chain[stage][128] | egress_valid | !rst_n;

    clock_gate u_ingress_gate (
      .clk         (clk),
      .enable      (ingress_enable),
      .test_enable (scan_en),
      .gated_clk   (ingress_clk)
    );

    clock_gate u_egress_gate (
      .clk         (clk),
      .enable      (egress_enable),
      .test_enable (scan_en),
      .gated_clk   (egress_clk)
    );

    always_ff @(posedge ingress_clk) begin
      ingress_upper <= ingress_chain[stage][131:129];
      ingress_word <= ingress_chain[stage][127:0];
    end

    always_ff @(posedge egress_clk) begin
      egress_upper <= egress_chain[stage][131:129];
      egress_word <= egress_chain[stage][127:0];
    end

    assign ingress_chain[stage + 1] = {ingress_upper, ingress_valid, ingress_word};
    assign egress_chain[stage + 1] = {egress_upper, egress_valid, egress_word};
    assign link_chain[stage + 1] = link;
  end

  // Drive the outputs from the last stage
  assign ingress_data_out = ingress_chain[STAGES];
  assign egress_data_out = egress_chain[STAGES];
  assign ingress_credit_out = link_chain[STAGES][3];
  assign egress_credit_out = link_chain[STAGES][2];
  assign port_ready_out = link_chain[STAGES][1];
  assign fabric_ready_out = link_chain[STAGES][0];

endmodule
