// Fabric ingress channel

module ingress_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         fab_ingress_credit,

  input  logic         cell_start,
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [127:0] word_data,

  output logic [131:0] fab_ingress_data,
  output logic         credit_available,
  output logic         cell_sent
);

  localparam logic [5:0] MOST_CREDITS = 6'd63;

  logic       credit_in;
  logic [5:0] credits;
  logic       send;

  // Register the credit pulse at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fab_ingress_credit;
    end
  end

  // Count credits, held at zero while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credits <= '0;
    end else if (credit_in && !cell_start && credits != MOST_CREDITS) begin
      credits <= credits + 6'd1;
    end else if (cell_start && !credit_in) begin
      credits <= credits - 6'd1;
    end
  end

  assign credit_available = (credits != 6'd0);

  // Drive the channel word from flops
  assign send = word_valid & link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_ingress_data <= '0;
      cell_sent <= 1'b0;
    end else begin
      fab_ingress_data <= send ? {^word_data, word_last, word_first, 1'b1, word_data} : 132'd0;
      cell_sent <= cell_start;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) cell_start |-> credits != 6'd0)
    else $error("ingress_channel: cell started without a credit");

endmodule
