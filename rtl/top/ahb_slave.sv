// AHB-Lite register slave

module ahb_slave (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           hsel,
  input  logic [11:0]    haddr,
  input  logic [2:0]     hsize,
  input  logic           htrans_active,
  input  logic           hwrite,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic           hreadyout,
  output logic           hresp,
  output logic [31:0]    hrdata,
  input  logic [63:0]    time_of_day,
  input  logic [39:0]    increment,
  input  logic           time_valid,
  input  logic           epoch,
  input  logic [63:0]    step,
  output logic [7:0]     reg_req,
  output logic           reg_write,
  output logic [5:0]     reg_addr,
  output logic [31:0]    reg_wdata,
  input  logic [7:0]     reg_ack,
  input  logic [7:0][31:0] reg_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5345_4701;

  logic        transfer_start;
  logic        error_decode;
  logic        error_start;
  logic        error_phase;
  logic        data_phase;
  logic        waiting;
  logic [7:0]  port_decode;
  logic        top_decode;
  logic [7:0]  port_select;
  logic        top_select;
  logic [5:0]  index;
  logic        write;
  logic        port_access;
  logic [31:0] port_rdata;
  logic        issue;
  logic        local_finish;
  logic        port_finish;
  logic        request_clk;
  logic [31:0] local_rdata;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        tod_high_enable;
  logic        tod_high_clk;
  logic [31:0] tod_high;

  // Accept a transfer only while out of reset and not busy
  assign transfer_start = hsel & htrans_active & hready & hreadyout;

  // Refuse all but a word access on a word address
  assign error_decode = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign error_start = transfer_start & error_decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_phase <= 1'b0;
    end
    else begin
      error_phase <= error_start;
    end
  end

  // Hold HRESP high in both cycles of an ERROR response
  // A core reset in the first cycle still lets the second cycle end the
  // ERROR, since AHB-Lite allows no OKAY after an ERROR's first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hresp <= error_phase;
    end
    else begin
      hresp <= error_phase | error_start;
    end
  end

  // Decode the block in the address phase, the ports at 0x100 to 0x8FF
  always_comb begin
    port_decode = '0;
    for (int port = 0; port < 8; port++) begin
      port_decode[port] = (haddr[11:8] == 4'(port + 1));
    end
  end

  assign top_decode = (haddr[11:8] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_select <= '0;
      port_access <= 1'b0;
      top_select <= 1'b0;
      index <= '0;
      write <= 1'b0;
    end
    else if (transfer_start) begin
      port_select <= port_decode;
      port_access <= |port_decode;
      top_select <= top_decode;
      index <= haddr[7:2];
      write <= hwrite;
    end
  end

  // A refused transfer issues no request and reads nothing
  assign issue = data_phase & port_access & !error_phase;
  assign local_finish = data_phase & !port_access & !error_phase;
  assign port_finish = waiting & |(reg_ack & port_select);

  // Hold the data phase until the access is answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      data_phase <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      data_phase <= transfer_start;
      waiting <= issue | (waiting & !port_finish);
      if (transfer_start) begin
        hreadyout <= 1'b0;
      end
      else if (local_finish | port_finish | error_phase) begin
        hreadyout <= 1'b1;
      end
    end
  end

  // Send one request to the addressed port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
    end
    else if (issue) begin
      reg_req <= port_select;
    end
    else begin
      reg_req <= '0;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write <= write;
    reg_addr <= index;
    reg_wdata <= hwdata;
  end

  // Read the top block
  always_comb begin
    local_rdata = '0;
    if (top_select) begin
      case (index)
        6'd0: local_rdata = IDENTIFIER;
        6'd1: local_rdata = time_of_day[31:0];
        6'd2: local_rdata = tod_high;
        6'd3: local_rdata = increment[31:0];
        6'd4: local_rdata = {24'd0, increment[39:32]};
        6'd5: local_rdata = {30'd0, epoch, time_valid};
        6'd6: local_rdata = step[31:0];
        6'd7: local_rdata = step[63:32];
        default: local_rdata = '0;
      endcase
    end
  end

  // Latch the upper half of the time when the lower half is read
  assign tod_high_enable = (local_finish & !write & top_select & (index == 6'd1)) | !rst_n;

  clock_gate u_tod_high_gate (
    .clk         (clk),
    .enable      (tod_high_enable),
    .test_enable (scan_en),
    .gated_clk   (tod_high_clk)
  );

  always_ff @(posedge tod_high_clk) begin
    if (!rst_n) begin
      tod_high <= '0;
    end
    else begin
      tod_high <= time_of_day[63:32];
    end
  end

  // Select the answering port
  always_comb begin
    port_rdata = '0;
    for (int port = 0; port < 8; port++) begin
      port_rdata = port_rdata | (reg_rdata[port] & {32{port_select[port]}});
    end
  end

  // Load read data for the last cycle of the data phase
  // Only the selected block gives a value other than 0, so the two sources are ORed.
  assign rdata_enable = local_finish | port_finish | !rst_n;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end
    else begin
      hrdata <= local_rdata | port_rdata;
    end
  end

endmodule
