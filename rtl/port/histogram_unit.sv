// Residence histogram

module histogram_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic [31:0] hist_base,
  input  logic [4:0]  hist_shift,

  input  logic        read_request,
  input  logic [7:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data,
  input  logic        clear_request,
  output logic        clear_busy,
  output logic        update_dropped,

  output logic        hist_ce,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    UPDATE_READ  = 3'd1,
    UPDATE_WAIT  = 3'd2,
    UPDATE_ADD   = 3'd3,
    CLEAR        = 3'd4,
    ACCESS_READ  = 3'd5,
    ACCESS_WAIT  = 3'd6
  } state_t;

  // Bin, stage 1: offset from the base
  logic        offset_valid;
  logic        below_base;
  logic [31:0] offset;
  logic [32:0] offset_sum;

  assign offset_sum = {1'b0, sample} - {1'b0, hist_base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      below_base <= offset_sum[32];
      offset <= offset_sum[31:0];
    end
  end

  // Stage 2: scale to the bin width
  logic        scaled_valid;
  logic        scaled_below;
  logic [31:0] scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      scaled_below <= below_base;
      scaled <= offset >> hist_shift;
    end
  end

  // Stage 3: clamp to 0 to 255
  logic [7:0] bin;

  always_comb begin
    if (scaled_below) begin
      bin = 8'd0;
    end else if (scaled[31:8] != 24'd0) begin
      bin = 8'hFF;
    end else begin
      bin = scaled[7:0];
    end
  end

  // SRAM sequencer: an update first, then a clear, then a register read
  state_t      state;
  logic        clear_pending;
  logic [7:0]  clear_addr;
  logic        update_pending;
  logic [7:0]  update_bin;
  logic        access_pending;
  logic        idle;
  logic        start_update;
  logic        start_clear;
  logic        start_access;
  logic        clear_last;
  logic [31:0] count;
  logic [31:0] count_next;

  assign idle = (state == IDLE);
  assign start_update = idle & update_pending;
  assign start_clear = idle & ~update_pending & clear_pending;
  assign start_access = idle & ~update_pending & ~clear_pending & access_pending;
  assign clear_last = (state == CLEAR) & (clear_addr == 8'hFF);
  assign clear_busy = clear_pending | (state == CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_update) begin
            state <= UPDATE_READ;
          end else if (start_clear) begin
            state <= CLEAR;
          end else if (start_access) begin
            state <= ACCESS_READ;
          end
        end
        UPDATE_READ: state <= UPDATE_WAIT;
        UPDATE_WAIT: state <= UPDATE_ADD;
        CLEAR: begin
          if (clear_last) begin
            state <= IDLE;
          end
        end
        ACCESS_READ: state <= ACCESS_WAIT;
        default: state <= IDLE;
      endcase
    end
  end

  // A clear after every core reset, and on request unless one runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_addr <= 8'd0;
    end else begin
      clear_pending <= (clear_pending & ~start_clear) | (clear_request & ~clear_busy);
      if (start_clear || state == CLEAR) begin
        clear_addr <= clear_addr + 8'd1;
      end
    end
  end

  // Updates that meet a clear are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_dropped <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      update_pending <= (update_pending & ~start_update) | (scaled_valid & ~clear_busy);
      update_dropped <= scaled_valid & clear_busy;
      access_pending <= (access_pending & ~start_access) | read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      update_bin <= bin;
    end
  end

  // Capture the read data on arrival, one cycle after the request
  always_ff @(posedge clk) begin
    if (state == UPDATE_WAIT || state == ACCESS_WAIT) begin
      count <= hist_rdata;
    end
  end

  assign count_next = (count == 32'hFFFF_FFFF) ? count : count + 32'd1;

  // SRAM request flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
    end else begin
      hist_ce <= start_update | start_clear | start_access | (state == UPDATE_ADD) | (state == CLEAR);
      hist_we <= start_clear | (state == UPDATE_ADD) | (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      hist_addr <= update_bin;
    end else if (start_access) begin
      hist_addr <= read_index;
    end else if (start_clear || state == CLEAR) begin
      hist_addr <= clear_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE_ADD) begin
      hist_wdata <= count_next;
    end else begin
      hist_wdata <= 32'd0;
    end
  end

  // Answer the register read with the captured count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= (state == ACCESS_WAIT);
    end
  end

  assign read_data = count;

endmodule
