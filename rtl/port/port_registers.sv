// Port registers

module port_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [31:0] target_delay,
  output logic [31:0] late_limit,
  output logic [3:0]  filter_shift,
  output logic [15:0] tx_rate,
  output logic [31:0] hist_base,
  output logic [4:0]  hist_shift,

  output logic        hist_read_request,
  output logic [7:0]  hist_index,
  input  logic        hist_read_ack,
  input  logic [31:0] hist_read_data,
  output logic        hist_clear_request,

  input  logic        in_frame,
  input  logic        time_valid,
  input  logic        port_ready,
  input  logic        fabric_ready,
  input  logic        hist_clear_busy,
  input  logic        rx_in_reset,
  input  logic        tx_in_reset,
  input  logic [4:0]  fill_level,
  input  logic [31:0] last_residence,
  input  logic [31:0] filter_value,

  input  logic        cnt_cells_sent,
  input  logic        cnt_cells_dropped,
  input  logic        cnt_rx_overflow,
  input  logic        cnt_rx_parity,
  input  logic        cnt_frame_losses,
  input  logic        cnt_cells_received,
  input  logic        cnt_cells_late,
  input  logic        cnt_cells_discarded,
  input  logic        cnt_cells_malformed,
  input  logic        cnt_egress_parity,
  input  logic        cnt_ptp_corrected,
  input  logic        cnt_hist_dropped
);

  localparam logic [5:0] STATUS = 6'h00;
  localparam logic [5:0] TARGET_DELAY = 6'h01;
  localparam logic [5:0] LATE_LIMIT = 6'h02;
  localparam logic [5:0] FILTER_SHIFT = 6'h03;
  localparam logic [5:0] FILTER_VALUE = 6'h04;
  localparam logic [5:0] TX_RATE = 6'h05;
  localparam logic [5:0] HIST_BASE = 6'h06;
  localparam logic [5:0] HIST_SHIFT = 6'h07;
  localparam logic [5:0] HIST_INDEX = 6'h08;
  localparam logic [5:0] HIST_DATA = 6'h09;
  localparam logic [5:0] HIST_CLEAR = 6'h0A;
  localparam logic [5:0] FILL_LEVEL = 6'h0B;
  localparam logic [5:0] LAST_RESIDENCE = 6'h0C;
  localparam logic [5:0] FIRST_COUNTER = 6'h10;
  localparam int COUNTERS = 12;

  // Register the request at the pins
  logic        request;
  logic        request_clk;
  logic        write;
  logic [5:0]  addr;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= reg_write;
    addr <= reg_addr;
    wdata <= reg_wdata;
  end

  // Decode
  logic write_now;
  logic read_now;
  logic answer_now;

  assign write_now = request & write;
  assign read_now = request & ~write;
  assign answer_now = write_now | (read_now & (addr != HIST_DATA));
  assign hist_read_request = read_now & (addr == HIST_DATA);
  assign hist_clear_request = write_now & (addr == HIST_CLEAR);

  // Wide configuration registers, clocked only by their writes
  logic target_clk;
  logic late_clk;
  logic rate_clk;
  logic base_clk;

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      ((write_now && addr == TARGET_DELAY) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      target_delay <= 32'h03E8_0000;
    end else begin
      target_delay <= wdata;
    end
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      ((write_now && addr == LATE_LIMIT) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (!rst_n) begin
      late_limit <= 32'h0064_0000;
    end else begin
      late_limit <= wdata;
    end
  end

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      ((write_now && addr == TX_RATE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (!rst_n) begin
      tx_rate <= 16'hD1A1;
    end else begin
      tx_rate <= wdata[15:0];
    end
  end

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((write_now && addr == HIST_BASE) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      hist_base <= 32'd0;
    end else begin
      hist_base <= wdata;
    end
  end

  // Narrow configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_shift <= 4'd4;
      hist_shift <= 5'd16;
      hist_index <= 8'd0;
    end else if (write_now) begin
      if (addr == FILTER_SHIFT) begin
        filter_shift <= wdata[3:0];
      end
      if (addr == HIST_SHIFT) begin
        hist_shift <= wdata[4:0];
      end
      if (addr == HIST_INDEX) begin
        hist_index <= wdata[7:0];
      end
    end
  end

  // Counters
  logic [COUNTERS-1:0] events;
  logic [31:0]         count [COUNTERS];

  assign events = {cnt_hist_dropped, cnt_ptp_corrected, cnt_egress_parity, cnt_cells_malformed,
                   cnt_cells_discarded, cnt_cells_late, cnt_cells_received, cnt_frame_losses,
                   cnt_rx_parity, cnt_rx_overflow, cnt_cells_dropped, cnt_cells_sent};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    event_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .increment   (events[i]),
      .count       (count[i])
    );
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (addr)
      STATUS: begin
        read_value = {25'd0, tx_in_reset, rx_in_reset, hist_clear_busy, fabric_ready, port_ready,
                      time_valid, in_frame};
      end
      TARGET_DELAY: read_value = target_delay;
      LATE_LIMIT: read_value = late_limit;
      FILTER_SHIFT: read_value = {28'd0, filter_shift};
      FILTER_VALUE: read_value = filter_value;
      TX_RATE: read_value = {16'd0, tx_rate};
      HIST_BASE: read_value = hist_base;
      HIST_SHIFT: read_value = {27'd0, hist_shift};
      HIST_INDEX: read_value = {24'd0, hist_index};
      FILL_LEVEL: read_value = {27'd0, fill_level};
      LAST_RESIDENCE: read_value = last_residence;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (addr == FIRST_COUNTER + 6'(i)) begin
            read_value = count[i];
          end
        end
      end
    endcase
  end

  // Answer, with 0 for a write
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer_now | hist_read_ack;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_now | hist_read_ack),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (hist_read_ack) begin
      reg_rdata <= hist_read_data;
    end else if (write) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
