// Case of scripts/hold_chains.py: a level with three hold buffers, one
// delay-line stage and one flat padding buffer, written for the project.
// Run with --limit 4 it must fail (5 buffers).
module over_limit (clk, d, q, y);
  input clk;
  input d;
  output q;
  output y;
  wire n1, n2, n3, n4, n5;
  BUFx2_ASAP7_75t_R rx_hold_delay1 (.A(d), .Y(n1));
  HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  HB1xp67_ASAP7_75t_R hold2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R reg1 (.CLK(clk), .D(n3), .QN(n4));
  HB1xp67_ASAP7_75t_R hold3 (.A(n4), .Y(q));
  BUFx2_ASAP7_75t_R flat_hold1 (.A(n4), .Y(n5));
  assign y = n5;
endmodule
