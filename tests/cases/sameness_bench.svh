// Stimulus and checks shared by the sameness cases

  // Ports of the design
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

  crb_top dut (.*);

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] MBIST_CTRL = 12'h003;
  localparam logic [11:0] MBIST_FAIL = 12'h004;
  localparam logic [11:0] MBIST_CYCLES = 12'h005;
  localparam logic [11:0] AID_MAP = 12'h100;
  localparam logic [11:0] AID_FREQ = 12'h120;
  localparam logic [7:0]  SLOT_ENABLE = 8'h00;
  localparam logic [7:0]  SLOT_QPSK = 8'h01;
  localparam logic [7:0]  LOOP_GAIN = 8'h02;
  localparam logic [7:0]  LOCK_THRESH = 8'h03;
  localparam logic [7:0]  LOCK_COUNT = 8'h04;
  localparam logic [7:0]  SEARCH_SWEEP = 8'h05;
  localparam logic [7:0]  SEARCH_CTRL = 8'h06;
  localparam logic [7:0]  SEARCH_THRESH = 8'h07;
  localparam logic [7:0]  SEARCH_TIMEOUT = 8'h08;
  localparam logic [7:0]  SEARCH_WINDOW = 8'h09;
  localparam logic [7:0]  LOCK_STATUS = 8'h0A;
  localparam logic [7:0]  SEARCH_STATUS = 8'h0B;

  localparam int LATENCY = 11;
  localparam int MIN_RETURN = 9;

  function automatic logic [11:0] slice_addr(int slice, logic [7:0] offset);
    return {4'(8 + slice), offset};
  endfunction

  // Clocks, cycle count and watchdog
  real period_ns = 1.0;
  int  cycle = 0;
  int  watchdog_cycles = 100000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk off the core edges so that the two clocks never share an edge
  initial begin
    #(2.3);
    forever #(5.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: still running after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Errors and verdict
  string case_name = "";
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s: %s", cycle, case_name, message);
  endfunction

  task automatic finish_case();
    repeat (20) @(posedge clk);
    $display("%s: %0d checks, %0d outputs, %0d errors", case_name, checks, outputs_seen, errors);
    if (errors == 0) begin
      $display("%s: PASS", case_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: FAIL", case_name);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // Data and carriers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  typedef struct packed {
    logic [4:0]  slot;
    logic [11:0] i;
    logic [11:0] q;
  } symbol_t;

  // Symbol at an angle in cycles
  function automatic symbol_t at_angle(int slot, real angle, real magnitude = 990.0);
    symbol_t symbol;
    real radians;
    real i;
    real q;
    radians = 2.0 * 3.141592653589793 * angle;
    i = magnitude * $cos(radians);
    q = magnitude * $sin(radians);
    symbol.slot = 5'(slot);
    symbol.i = 12'($rtoi(i < 0.0 ? i - 0.5 : i + 0.5));
    symbol.q = 12'($rtoi(q < 0.0 ? q - 0.5 : q + 0.5));
    return symbol;
  endfunction

  // Symbol n of a carrier turning at freq cycles a symbol, with random data
  function automatic symbol_t qpsk(int slot, real freq, int n, real magnitude = 990.0);
    return at_angle(slot, freq * n + 0.125 + 0.25 * (next_random() % 4), magnitude);
  endfunction

  function automatic symbol_t bpsk(int slot, real freq, int n, real magnitude = 990.0);
    return at_angle(slot, freq * n + 0.5 * (next_random() % 2), magnitude);
  endfunction

  // Lane stimulus: cases plan symbols by cycle, and a driver presents them on the falling edge
  symbol_t plan [8][int];
  symbol_t sent [8][int];
  int      last_sent [8][32];

  initial foreach (last_sent[lane, slot]) last_sent[lane][slot] = -1000;

  function automatic void present(int lane, int at, symbol_t symbol);
    if (plan[lane].exists(at))
      fail($sformatf("bench: lane %0d planned twice in cycle %0d", lane, at));
    plan[lane][at] = symbol;
  endfunction

  function automatic bit planned(int lane, int at);
    return plan[lane].exists(at);
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (plan[lane].exists(cycle)) begin
        symbol_t symbol;
        symbol = plan[lane][cycle];
        plan[lane].delete(cycle);
        if (cycle - last_sent[lane][symbol.slot] < MIN_RETURN)
          fail($sformatf("bench: lane %0d slot %0d driven again %0d cycles after its last symbol", lane,
                         symbol.slot, cycle - last_sent[lane][symbol.slot]));
        last_sent[lane][symbol.slot] = cycle;
        sent[lane][cycle] = symbol;
        lane_in_valid[lane] = 1'b1;
        lane_in_i[12*lane +: 12] = symbol.i;
        lane_in_q[12*lane +: 12] = symbol.q;
        lane_in_slot[5*lane +: 5] = symbol.slot;
      end else begin
        lane_in_valid[lane] = 1'b0;
        lane_in_i[12*lane +: 12] = '0;
        lane_in_q[12*lane +: 12] = '0;
        lane_in_slot[5*lane +: 5] = '0;
      end
    end
  end

  // Lane outputs, sampled on the falling edge: each needs its input on the same lane 11 cycles earlier
  typedef struct packed {
    logic        lock;
    logic [4:0]  slot;
    logic [11:0] i;
    logic [11:0] q;
  } output_t;

  output_t received [8][int];
  int      outputs_seen = 0;
  int      last_output [8] = '{default: -1};

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (sent[lane].exists(cycle - 4096))
        sent[lane].delete(cycle - 4096);
      if (lane_out_valid[lane] === 1'b1) begin
        output_t word;
        word.lock = lane_out_lock[lane];
        word.slot = lane_out_slot[5*lane +: 5];
        word.i = lane_out_i[12*lane +: 12];
        word.q = lane_out_q[12*lane +: 12];
        received[lane][cycle] = word;
        outputs_seen++;
        last_output[lane] = cycle;
        if (!sent[lane].exists(cycle - LATENCY))
          fail($sformatf("lane %0d: output with no input %0d cycles earlier", lane, LATENCY));
        else if (sent[lane][cycle - LATENCY].slot !== word.slot)
          fail($sformatf("lane %0d: output slot %0d, input slot %0d", lane, word.slot,
                         sent[lane][cycle - LATENCY].slot));
      end else if (lane_out_valid[lane] !== 1'b0 && rst_n) begin
        fail($sformatf("lane %0d: lane_out_valid is %b", lane, lane_out_valid[lane]));
      end
    end
  end

  // Whether the symbol driven on a lane in a cycle came out
  function automatic bit came_out(int lane, int at);
    return received[lane].exists(at + LATENCY);
  endfunction

  // Last cycle whose symbol came out on a lane, found once the lane has gone quiet (a march)
  task automatic last_taken(int lane, output int last);
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = (cycle - 1 - LATENCY >= 0 && !came_out(lane, cycle - 1 - LATENCY)) ? quiet + 1 : 0;
    end
    last = cycle - 1 - LATENCY - quiet;
    while (!came_out(lane, last)) last--;
  endtask

  // First cycle after a given one whose symbol came out on a lane
  function automatic int first_taken(int lane, int after, int last);
    for (int at = after + 1; at <= last; at++)
      if (came_out(lane, at))
        return at;
    return -1;
  endfunction

  // The derotation of a symbol at phase 0, as the first symbol after a context clear is derotated
  function automatic bit phase_zero(symbol_t symbol, output_t word);
    int y_i;
    int y_q;
    y_i = $signed(symbol.i) * 1023 + $signed(symbol.q) * 3 + 512;
    y_q = $signed(symbol.q) * 1023 - $signed(symbol.i) * 3 + 512;
    return word.i == 12'(y_i >>> 10) && word.q == 12'(y_q >>> 10) && word.lock == 1'b0;
  endfunction

  // Register port: four-phase handshake, driven and sampled on the falling edge of reg_clk
  task automatic wait_ack(bit level);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("reg_ack did not go %0d (addr 0x%03h)", level, reg_addr));
        $display("BENCH FAIL");
        $fatal(1, "register port hang");
      end
    end
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic reg_write32(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read32(logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic slice_write(int slice, logic [7:0] offset, logic [31:0] data);
    reg_write32(slice_addr(slice, offset), data);
  endtask

  task automatic slice_read(int slice, logic [7:0] offset, output logic [31:0] data);
    reg_read32(slice_addr(slice, offset), data);
  endtask

  // Resets, driven on the falling edge of their own clock
  int rst_rise_cycle = 0;

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    do reg_read32(STATUS, status); while (status[0] !== 1'b1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Start a march and wait for done, returning MBIST_CYCLES
  task automatic run_march(output int march_cycles);
    logic [31:0] status;
    logic [31:0] data;
    reg_write32(MBIST_CTRL, 32'd1);
    do reg_read32(STATUS, status); while (status[2] !== 1'b1);
    check(status[3] === 1'b1, $sformatf("STATUS 0x%08h after the march, not passed", status));
    reg_read32(MBIST_FAIL, data);
    check(data === 32'd0, $sformatf("MBIST_FAIL 0x%08h", data));
    reg_read32(MBIST_CYCLES, data);
    march_cycles = int'(data[15:0]);
    check(march_cycles >= 1280 && march_cycles <= 5000, $sformatf("MBIST_CYCLES %0d", march_cycles));
  endtask
