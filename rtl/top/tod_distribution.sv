// Time-of-day distribution

module tod_distribution #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            time_of_day,
  input  logic                   epoch,
  input  logic [63:0]            step,
  input  logic                   step_ready,
  output logic [PORTS-1:0][63:0] port_tod,
  output logic [PORTS-1:0]       port_epoch,
  output logic [PORTS-1:0]       port_step
);

  logic [63:0] shared_tod;
  logic        shared_epoch;
  logic        shared_step;

  // Send the step in place of the time for one cycle
  always_ff @(posedge clk) begin
    if (step_ready) begin
      shared_tod <= step;
    end
    else begin
      shared_tod <= time_of_day;
    end
    shared_epoch <= epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_step <= 1'b0;
    end
    else begin
      shared_step <= step_ready;
    end
  end

  // Copy the bus once for every port, so that each copy can be placed beside its partition
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      port_tod[port] <= shared_tod;
      port_epoch[port] <= shared_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_step <= '0;
    end
    else begin
      port_step <= {PORTS{shared_step}};
    end
  end

endmodule
