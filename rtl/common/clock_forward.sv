// Forwarded clock driver

module clock_forward (
  input  logic clk,
  output logic clk_out
);

  INVx4_ASAP7_75t_R u_inverter (
    .A (clk),
    .Y (clk_out)
  );

endmodule
