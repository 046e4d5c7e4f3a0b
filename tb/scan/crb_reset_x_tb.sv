// Four-state reset bench

`timescale 1ns/1ps

module crb_reset_x_tb;
  localparam real PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [7:0]  lane_in_valid = '0;
  logic [95:0] lane_in_i = '0;
  logic [95:0] lane_in_q = '0;
  logic [39:0] lane_in_slot = '0;
  wire  [7:0]  lane_out_valid;
  wire  [95:0] lane_out_i;
  wire  [95:0] lane_out_q;
  wire  [39:0] lane_out_slot;
  wire  [7:0]  lane_out_lock;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  crb_top u_dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Keep reg_clk off the core edges
  initial begin
    #2.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Hold each reset for its minimum time from the start, with every flop unknown
  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("core reset released at %0t", $time);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("register port reset released at %0t", $time);
  end

  // Check the control outputs in every core cycle once their reset is over
  int unknown [3];
  int checked;

  // Count an unknown output, printing the first
  function automatic void note(int index, string name, logic [7:0] value);
    if (unknown[index] == 0)
      $display("unknown %s = %b at %0t", name, value, $time);
    unknown[index]++;
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      checked++;
      if ($isunknown(lane_out_valid)) note(0, "lane_out_valid", lane_out_valid);
      if ($isunknown(lane_out_lock)) note(1, "lane_out_lock", lane_out_lock);
    end
    if (reg_released && $isunknown(reg_ack)) note(2, "reg_ack", {7'd0, reg_ack});
  end

  // Make one four-phase access
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1) @(posedge reg_clk);
    if (!write)
      $display("read 0x%03h = 0x%08h at %0t", address, reg_rdata, $time);
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
  endtask

  // Read the identity, write CONTROL, read STATUS and a slice page
  initial begin
    wait (reg_released);
    register_access(1'b0, 12'h000, '0);
    register_access(1'b1, 12'h001, 32'd1);
    register_access(1'b0, 12'h002, '0);
    register_access(1'b0, 12'h800, '0);
  end

  // Send lane traffic once the slices have cleared their contexts
  initial begin
    wait (core_released);
    repeat (100) @(posedge clk);
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge clk);
      lane_in_valid <= 8'hff;
      lane_in_i <= {$urandom, $urandom, $urandom};
      lane_in_q <= {$urandom, $urandom, $urandom};
      for (int lane = 0; lane < 8; lane++)
        lane_in_slot[5 * lane +: 5] <= 5'(cycle);
    end
    @(posedge clk);
    lane_in_valid <= '0;
  end

  // Report after the run
  initial begin
    wait (core_released);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%0d core cycles checked: lane_out_valid %0d unknown, lane_out_lock %0d unknown, reg_ack %0d unknown",
             checked, unknown[0], unknown[1], unknown[2]);
    if (unknown[0] + unknown[1] + unknown[2] != 0)
      $error("a control output is unknown after reset");
    else
      $display("no control output unknown after reset");
    $finish;
  end
endmodule
