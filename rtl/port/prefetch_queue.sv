// Prefetch queue of payload words

module prefetch_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write,
  input  logic [2:0]   place,
  input  logic [127:0] buf_rd_data,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop
);

  localparam int PLACES = 8;

  logic [PLACES-1:0] filled;
  logic [2:0]        head;
  logic [127:0]      word [PLACES];

  // Store each word in the place taken when it was read
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic         place_clk;
    logic [127:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (place == 3'(i))),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      value <= buf_rd_data;
    end

    assign word[i] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[i] <= 1'b0;
      end else if (write && (place == 3'(i))) begin
        filled[i] <= 1'b1;
      end else if (pop && (head == 3'(i))) begin
        filled[i] <= 1'b0;
      end
    end
  end

  // Hand the words out in order
  assign head_valid = filled[head];
  assign head_data = word[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
    end else if (pop) begin
      head <= head + 3'd1;
    end
  end

  refill: assert property (@(posedge clk) disable iff (!rst_n) !(write && filled[place]))
    else $error("prefetch_queue: place %0d written while full", place);

endmodule
