// RX capture and word pairing

module rx_capture (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  rx_data,
  input  logic          rx_valid,
  input  logic [1:0]    rx_parity,

  output logic          fifo_wr_en,
  output logic [261:0]  fifo_wr_data,
  input  logic          fifo_wr_full,

  output logic          lost_entry_toggle,
  output logic          lost_second_toggle
);

  logic [127:0] capture_data;
  logic         capture_valid;
  logic [1:0]   capture_parity;
  logic [127:0] held_data;
  logic [1:0]   held_parity;
  logic         holding;
  logic         capture_live;
  logic         lost;

  // Capture the line at the pins. The valid flop has no reset gate either,
  // so that every capture flop takes its pin through the same path.
  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_parity <= rx_parity;
    capture_valid <= rx_valid;
  end

  // Keep the last word, which is the held one while holding is set
  always_ff @(posedge clk) begin
    held_data <= capture_data;
    held_parity <= capture_parity;
  end

  // Ignore the word captured on the edge that ends the reset. The capture flops
  // have no reset gate, so that word was taken while the domain was still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_live <= 1'b0;
    end else begin
      capture_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= capture_valid & capture_live & ~holding;
    end
  end

  // Write the held word with the next cycle's word, valid or not
  assign fifo_wr_en = holding;
  assign fifo_wr_data = {1'b1, held_parity, held_data, capture_valid, capture_parity, capture_data};

  // Count lost words across to the core by toggles
  assign lost = holding & fifo_wr_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_entry_toggle <= 1'b0;
      lost_second_toggle <= 1'b0;
    end else begin
      lost_entry_toggle <= lost_entry_toggle ^ lost;
      lost_second_toggle <= lost_second_toggle ^ (lost & capture_valid);
    end
  end

endmodule
