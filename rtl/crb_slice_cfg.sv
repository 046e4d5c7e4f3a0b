// Slice page registers

module crb_slice_cfg (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        status_clear,
  input  logic        lock_valid,
  input  logic        lock_locked,
  input  logic [4:0]  lock_slot,
  input  logic [15:0] busy_positions,
  input  logic [15:0] reseed_count,

  output logic [31:0] slot_enable,
  output logic [31:0] slot_qpsk,
  output logic [4:0]  proportional_shift,
  output logic [4:0]  integral_shift,
  output logic [3:0]  filter_shift,
  output logic [15:0] lock_thresh,
  output logic [15:0] loss_thresh,
  output logic [7:0]  lock_count,
  output logic [7:0]  settle_count,
  output logic [15:0] sweep_start,
  output logic [15:0] sweep_step,
  output logic [5:0]  sweep_steps,
  output logic [5:0]  dwell,
  output logic        search_enable,
  output logic [31:0] search_thresh,
  output logic [15:0] search_timeout,
  output logic [15:0] search_window,
  output logic [31:0] lock_status,
  input  logic        test_enable
);

  localparam logic [7:0] SLOT_ENABLE = 8'h00;
  localparam logic [7:0] SLOT_QPSK = 8'h01;
  localparam logic [7:0] LOOP_GAIN = 8'h02;
  localparam logic [7:0] LOCK_THRESH = 8'h03;
  localparam logic [7:0] LOCK_COUNT = 8'h04;
  localparam logic [7:0] SEARCH_SWEEP = 8'h05;
  localparam logic [7:0] SEARCH_CTRL = 8'h06;
  localparam logic [7:0] SEARCH_THRESH = 8'h07;
  localparam logic [7:0] SEARCH_TIMEOUT = 8'h08;
  localparam logic [7:0] SEARCH_WINDOW = 8'h09;
  localparam logic [7:0] LOCK_STATUS = 8'h0A;
  localparam logic [7:0] SEARCH_STATUS = 8'h0B;

  logic        write;
  logic [31:0] read_value;
  logic        settings_clk;
  logic        status_clk;
  logic        answer_clk;

  // Carry out writes one edge after the port register
  assign write = req_valid && req_write;

  // Clock the settings only for writes
  crb_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (rst | write),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      slot_enable <= 32'd0;
      slot_qpsk <= 32'd0;
      proportional_shift <= 5'd1;
      integral_shift <= 5'd6;
      filter_shift <= 4'd3;
      lock_thresh <= 16'h0200;
      loss_thresh <= 16'h0100;
      lock_count <= 8'h10;
      settle_count <= 8'h40;
      sweep_start <= 16'd0;
      sweep_step <= 16'd0;
      sweep_steps <= 6'd0;
      dwell <= 6'd0;
      search_enable <= 1'b0;
      search_thresh <= 32'd0;
      search_timeout <= 16'h1000;
      search_window <= 16'd0;
    end else if (write) begin
      case (req_addr)
        SLOT_ENABLE: begin
          slot_enable <= req_wdata;
        end
        SLOT_QPSK: begin
          slot_qpsk <= req_wdata;
        end
        LOOP_GAIN: begin
          proportional_shift <= req_wdata[4:0];
          integral_shift <= req_wdata[12:8];
          filter_shift <= req_wdata[19:16];
        end
        LOCK_THRESH: begin
          lock_thresh <= req_wdata[15:0];
          loss_thresh <= req_wdata[31:16];
        end
        LOCK_COUNT: begin
          lock_count <= req_wdata[7:0];
          settle_count <= req_wdata[15:8];
        end
        SEARCH_SWEEP: begin
          sweep_start <= req_wdata[15:0];
          sweep_step <= req_wdata[31:16];
        end
        SEARCH_CTRL: begin
          sweep_steps <= req_wdata[5:0];
          dwell <= req_wdata[13:8];
          search_enable <= req_wdata[31];
        end
        SEARCH_THRESH: begin
          search_thresh <= req_wdata;
        end
        SEARCH_TIMEOUT: begin
          search_timeout <= req_wdata[15:0];
        end
        SEARCH_WINDOW: begin
          search_window <= req_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Track lock per slot from the write-back reports
  crb_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (rst | status_clear | lock_valid),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst || status_clear)
      lock_status <= 32'd0;
    else if (lock_valid)
      lock_status[lock_slot] <= lock_locked;
  end

  // Answer two cycles after the request at the port
  always_comb begin
    case (req_addr)
      SLOT_ENABLE: read_value = slot_enable;
      SLOT_QPSK: read_value = slot_qpsk;
      LOOP_GAIN: read_value = {12'd0, filter_shift, 3'd0, integral_shift, 3'd0, proportional_shift};
      LOCK_THRESH: read_value = {loss_thresh, lock_thresh};
      LOCK_COUNT: read_value = {16'd0, settle_count, lock_count};
      SEARCH_SWEEP: read_value = {sweep_step, sweep_start};
      SEARCH_CTRL: read_value = {search_enable, 17'd0, dwell, 2'd0, sweep_steps};
      SEARCH_THRESH: read_value = search_thresh;
      SEARCH_TIMEOUT: read_value = {16'd0, search_timeout};
      SEARCH_WINDOW: read_value = {16'd0, search_window};
      LOCK_STATUS: read_value = lock_status;
      SEARCH_STATUS: read_value = {reseed_count, busy_positions};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= req_valid;
  end

  // Clock the read data for a request and the cycle after it, which returns it to zero
  crb_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (rst | req_valid | cfg_ack),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= (req_valid && !req_write) ? read_value : 32'd0;
  end

endmodule
