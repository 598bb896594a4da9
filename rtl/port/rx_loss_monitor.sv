// RX overflow count in the core domain

module rx_loss_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic lost_entry_toggle,
  input  logic lost_second_toggle,
  output logic lost_word
);

  logic [1:0] toggles;
  logic [1:0] toggles_seen;
  logic [1:0] events;
  logic [2:0] pending;

  synchronizer #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({lost_second_toggle, lost_entry_toggle}),
    .q   (toggles)
  );

  // Follow the toggles in reset too, so that a reset of the RX side is never counted
  always_ff @(posedge clk) begin
    toggles_seen <= toggles;
  end

  assign events = rst_n ? (toggles ^ toggles_seen) : 2'b00;

  // Words are lost at most 0.82 a core cycle, so a short backlog of pulses drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      lost_word <= 1'b0;
    end else begin
      pending <= pending + 3'(events[0]) + 3'(events[1]) - 3'(pending != 3'd0);
      lost_word <= (pending != 3'd0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) pending < 3'd6)
    else $error("rx_loss_monitor: lost-word backlog not draining");

endmodule
