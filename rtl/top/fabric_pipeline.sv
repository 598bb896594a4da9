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

  // Register valid bits, credits and link signals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      egress_valid <= 1'b0;
      ingress_credit_out <= 1'b0;
      egress_credit_out <= 1'b0;
      port_ready_out <= 1'b0;
      fabric_ready_out <= 1'b0;
    end
    else begin
      ingress_valid <= ingress_data_in[128];
      egress_valid <= egress_data_in[128];
      ingress_credit_out <= ingress_credit_in;
      egress_credit_out <= egress_credit_in;
      port_ready_out <= port_ready_in;
      fabric_ready_out <= fabric_ready_in;
    end
  end

  // Clock the other bits for a valid word, the idle word after it, and through reset
  assign ingress_enable = ingress_data_in[128] | ingress_valid | !rst_n;
  assign egress_enable = egress_data_in[128] | egress_valid | !rst_n;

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
    ingress_upper <= ingress_data_in[131:129];
    ingress_word <= ingress_data_in[127:0];
  end

  always_ff @(posedge egress_clk) begin
    egress_upper <= egress_data_in[131:129];
    egress_word <= egress_data_in[127:0];
  end

  assign ingress_data_out = {ingress_upper, ingress_valid, ingress_word};
  assign egress_data_out = {egress_upper, egress_valid, egress_word};

endmodule
