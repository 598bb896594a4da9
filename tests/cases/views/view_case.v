// Views check case
module view_case (clk, rst_n, data_in, data_out, valid, sync_in);
  input clk;
  input rst_n;
  input [3:0] data_in;
  output [3:0] data_out;
  output valid;
  input sync_in;
endmodule
