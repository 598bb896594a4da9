// Egress link and credits

module link_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fab_fabric_ready,
  output logic       fab_port_ready,
  output logic       fab_egress_credit,
  output logic       fabric_ready,
  output logic       link_up,

  input  logic       time_valid,
  input  logic       buffer_empty,
  input  logic [4:0] slots_freed,
  input  logic       cell_abandoned
);

  localparam logic [4:0] SLOTS = 5'd30;

  logic       was_linked;
  logic       went_down;
  logic       drain;
  logic       drain_next;
  logic [4:0] granted;
  logic       granting;
  logic [4:0] returns;
  logic [5:0] returns_due;
  logic       send_return;
  logic       send;

  // Register the fabric's link signal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= fab_fabric_ready;
    end
  end

  assign link_up = fab_port_ready & fabric_ready;

  // Drain the buffer after the fabric drops a live link
  assign went_down = was_linked & ~fabric_ready;
  assign drain_next = (drain | went_down) & ~buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_linked <= 1'b0;
      drain <= 1'b0;
      fab_port_ready <= 1'b0;
    end else begin
      was_linked <= link_up;
      drain <= drain_next;
      fab_port_ready <= time_valid & ~drain_next;
    end
  end

  // Grant every slot once the link is up, then one credit per freed slot
  assign granting = link_up & (granted != SLOTS);
  assign send_return = link_up & ~granting & (returns != 5'd0);
  assign send = granting | send_return;
  assign returns_due = 6'(slots_freed) + 6'(cell_abandoned);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      granted <= 5'd0;
      returns <= 5'd0;
    end else begin
      granted <= granted + 5'(granting);
      returns <= 5'(6'(returns) + returns_due - 6'(send_return));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_egress_credit <= 1'b0;
    end else begin
      fab_egress_credit <= send;
    end
  end

  // Never more credits out than slots
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) returns <= SLOTS)
    else $error("link_control: %0d credit returns pending", returns);

endmodule
