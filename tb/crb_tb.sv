// Chetwynd-CRB top-level testbench

`timescale 1ns/1ps

// The register-file checks bind into the macros, which a sign-off bench may not do, so they are
// built only for the project's own check (make regfile-activity)
`ifdef CRB_MACRO_CHECKS
`include "crb_tb_regfile.svh"
`endif

module crb_tb;
  import crb_tb_pkg::*;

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

  crb_top dut (
    .lane_in_valid  (lane_in_valid),
    .lane_in_i      (lane_in_i),
    .lane_in_q      (lane_in_q),
    .lane_in_slot   (lane_in_slot),
    .lane_out_valid (lane_out_valid),
    .lane_out_i     (lane_out_i),
    .lane_out_q     (lane_out_q),
    .lane_out_slot  (lane_out_slot),
    .lane_out_lock  (lane_out_lock),
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, cycle count and watchdog

  real period_ns = 1.0;
  localparam real REG_PERIOD_NS = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk off the core edges so that the two clocks never share an edge
  initial begin
    #(2.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int cycle = 0;
  int watchdog_cycles = 400000;
  string test_name = "";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Error count and verdict

  int errors = 0;
  int checked_outputs = 0;
  int checked_exact = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    expect_reseeds_kept();
    repeat (20) @(posedge clk);
    $display("summary: %0d outputs checked, %0d bit-exact, %0d errors", checked_outputs, checked_exact, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // Reset and initialization state seen from the ports

  bit  checks_on = 1'b0;
  bit  reg_checks_on = 1'b0;
  bit  core_ready = 1'b0;
  bit  strict_now = 1'b0;
  int  rst_fall_cycle = 0;
  int  rst_rise_cycle = 0;
  real rst_rise_time = 0.0;
  int  quiet_from[2] = '{0, 0};
  int  quiet_to[2] = '{-1, -1};
  int  clear_at = -1;
  bit  clear_config = 1'b0;

  // Reseed count of each slice at its last read, -1 where none was read since the core reset
  int  reseeds_read[8] = '{default: -1};

  // Lanes in use, paused, and checked bit-exactly against the loop model
  bit  lane_on[8] = '{default: 0};
  bit  lane_ready[8] = '{default: 0};
  bit  lane_hold[8] = '{default: 0};
  bit  slice_modeled[8] = '{default: 0};
  int  fft_points = 32;
  int  positions = 8;

  task automatic core_reset_assert();
    @(negedge clk);
    core_reset_fall();
  endtask

  // Assert rst_n at once, at whatever phase of either clock
  function automatic void core_reset_fall();
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    core_ready = 1'b0;
    strict_now = 1'b0;
    quiet_from[0] = cycle + 6;
    quiet_to[0] = 32'h7FFF_FFFF;
    clear_at = cycle + 6;
    clear_config = 1'b1;
    reseeds_read = '{default: -1};
    history_relax();
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_rise_time = $realtime;
    quiet_to[0] = cycle + 40;
  endfunction

  // Hold rst_n low over the given number of rising edges of clk
  task automatic core_reset(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
  endtask

  function automatic void reg_reset_release();
    reg_rst_n = 1'b1;
  endfunction

  task automatic reg_reset(int cycles);
    reg_reset_assert();
    repeat (cycles) @(negedge reg_clk);
    reg_reset_release();
  endtask

  // Assert both resets at once, each for its own length
  task automatic both_resets(int core_cycles, int reg_cycles);
    fork
      core_reset(core_cycles);
      reg_reset(reg_cycles);
    join
  endtask

  // Register port master and protocol checks

  bit          access_read = 1'b0;

  // One process owns the handshake; callers hand it a command and wait, which keeps every call small
  localparam int PORT_ACCESS = 1;
  localparam int PORT_RAISE = 2;
  localparam int PORT_WAIT_ACK = 3;
  localparam int PORT_RELEASE = 4;
  localparam int PORT_SLICE = 5;

  int          port_command = 0;
  int          port_slice = 0;
  int          port_offset = 0;
  bit          port_pause = 1'b0;
  bit          port_write = 1'b0;
  logic [11:0] port_addr = '0;
  logic [31:0] port_data = '0;
  logic [31:0] port_rdata = '0;

  task automatic port_wait_ack(bit level);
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

  initial forever begin
    wait (port_command != 0);

    // Pause a modeled lane so that no symbol sees a mix of old and new settings
    port_pause = 1'b0;
    if (port_command == PORT_SLICE) begin
      port_pause = slice_modeled[port_slice] && lane_on[port_slice] && checks_on;
      port_write = 1'b1;
      port_addr = slice_addr(port_slice, port_offset);
      if (port_pause) begin
        lane_hold[port_slice] = 1'b1;
        repeat (LANE_LATENCY + 3) @(posedge clk);
      end
    end

    if (port_command == PORT_ACCESS || port_command == PORT_RAISE || port_command == PORT_SLICE) begin
      @(negedge reg_clk);
      reg_write = port_write;
      reg_addr = port_addr;
      reg_wdata = port_data;
      access_read = !port_write;
      reg_req = 1'b1;
    end
    if (port_command == PORT_ACCESS || port_command == PORT_WAIT_ACK || port_command == PORT_SLICE) begin
      port_wait_ack(1'b1);
      port_rdata = reg_rdata;
    end
    if (port_command == PORT_ACCESS || port_command == PORT_RELEASE || port_command == PORT_SLICE) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      port_wait_ack(1'b0);
      if (!core_ready && rst_n && cycle - rst_rise_cycle > INIT_CYCLES) begin
        core_ready = 1'b1;
        strict_now = 1'b1;
      end
    end

    if (port_command == PORT_SLICE) begin
      model_config(port_slice, port_offset, port_data);
      if (port_pause) begin
        @(posedge clk);
        lane_hold[port_slice] = 1'b0;
      end
    end
    port_command = 0;
  end

  task automatic port_run(int command);
    port_command = command;
    wait (port_command == 0);
  endtask

  task automatic req_raise(bit write, logic [11:0] addr, logic [31:0] data);
    port_write = write;
    port_addr = addr;
    port_data = data;
    port_run(PORT_RAISE);
  endtask

  task automatic wait_ack();
    port_run(PORT_WAIT_ACK);
  endtask

  task automatic req_release();
    port_run(PORT_RELEASE);
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    port_write = write;
    port_addr = addr;
    port_data = data;
    port_run(PORT_ACCESS);
    rdata = port_rdata;
  endtask

  task automatic reg_write32(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read32(logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'h0, data);
    if (data !== expected)
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Protocol of the handshake, sampled on reg_clk
  // reg_ack moves just after an edge, so a rise or fall seen at one edge is judged against reg_req
  // as sampled at the edge before, which the bench may change in between.
  bit          prev_ack = 1'b0;
  bit          prev_req = 1'b0;
  logic [31:0] prev_rdata = '0;
  int          reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (reg_checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack && !prev_ack && !prev_req)
        fail("reg_ack rose without reg_req");
      if (reg_ack && prev_ack && access_read && reg_rdata !== prev_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (prev_ack && !reg_ack && prev_req && reg_rst_n && reg_reset_edges == 0)
        fail("reg_ack fell while reg_req was still high");
      if (!reg_rst_n && reg_reset_edges >= 2 && reg_ack)
        fail("reg_ack high during reg_rst_n");
    end
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    prev_ack = (reg_ack === 1'b1);
    prev_req = reg_req;
    prev_rdata = reg_rdata;
  end

  // Count reg_clk edges after the fall of rst_n, up to 3
  // An edge at the instant of the fall is not counted. The reg_clk side sees the core reset from
  // the second counted edge on, so an acknowledge that the core raised before the reset can still
  // rise up to that edge, provided the core had initialized when rst_n fell.
  real rst_fall_time = 0.0;
  int  core_reset_edges = 3;
  bit  core_up_at_fall = 1'b0;

  always @(negedge rst_n) begin
    core_up_at_fall = ($realtime - rst_rise_time) >= INIT_CYCLES * period_ns;
    rst_fall_time = $realtime;
    core_reset_edges = 0;
  end

  always @(posedge reg_clk)
    if (core_reset_edges < 3 && $realtime > rst_fall_time)
      core_reset_edges++;

  // Judge the reset state at the instant reg_ack rises
  always @(posedge reg_ack) begin
    if (reg_checks_on) begin
      if (!reg_rst_n)
        fail("reg_ack rose while reg_rst_n is asserted");
      else if (core_reset_edges <= 2 && core_up_at_fall)
        ;
      else if (!rst_n)
        fail($sformatf("reg_ack rose while rst_n is asserted, %0.2f ns after its fall", $realtime - rst_fall_time));
      else if (($realtime - rst_rise_time) < INIT_CYCLES * period_ns)
        fail($sformatf("reg_ack rose %0.1f ns after rst_n release, before initialization",
                       $realtime - rst_rise_time));
    end
  end

  property ack_follows_req;
    @(posedge reg_clk) disable iff (!reg_checks_on || !reg_rst_n)
      $rose(reg_ack) |-> $past(reg_req);
  endproperty
  assert property (ack_follows_req) else fail("assertion: reg_ack rose without reg_req");

  property read_data_held;
    @(posedge reg_clk) disable iff (!reg_checks_on || !reg_rst_n)
      (reg_ack && access_read && $past(reg_ack)) |-> $stable(reg_rdata);
  endproperty
  assert property (read_data_held) else fail("assertion: reg_rdata moved under reg_ack");

  property ack_held_until_req_falls;
    @(posedge reg_clk) disable iff (!reg_checks_on || !reg_rst_n)
      (reg_ack && reg_req) |=> (reg_ack || !reg_rst_n);
  endproperty
  assert property (ack_held_until_req_falls) else fail("assertion: reg_ack dropped before reg_req");

  property no_lane_output_in_reset;
    @(posedge clk) disable iff (!checks_on)
      (!rst_n && cycle >= rst_fall_cycle + 6) |-> lane_out_valid == 8'h00;
  endproperty
  assert property (no_lane_output_in_reset) else fail("assertion: lane output valid during rst_n");

`ifdef CRB_MACRO_CHECKS
  // Register-file activity

  // Start the macro checks with the other checks, and hold the searcher's macros idle from 6 cycles
  // into a core reset until a searcher is enabled or a march is started
  always @(negedge clk) begin
    crb_tb_regfile_pkg::regfile_watch = checks_on;
    if (!rst_n && cycle - rst_fall_cycle >= 6)
      crb_tb_regfile_pkg::search_idle = 1'b1;
    while (crb_tb_regfile_pkg::regfile_errors.size() > 0)
      fail(crb_tb_regfile_pkg::regfile_errors.pop_front());
  end

  always @(posedge reg_req)
    if (reg_write && ((reg_addr == ADDR_MBIST_CTRL && reg_wdata[0]) ||
                      (reg_addr[11] && reg_addr[7:0] == 8'(SEARCH_CTRL) && reg_wdata[31])))
      crb_tb_regfile_pkg::search_idle = 1'b0;
`endif

  // Loop model of a track-mode carrier

  int sine_table[256];

  initial
    for (int index = 0; index < 256; index++)
      sine_table[index] = sine_entry(index);

  function automatic void derotate(int in_i, int in_q, int phase, output int out_i, output int out_q);
    int quadrant, index, s, c, sine, cosine;
    quadrant = (phase >> 20) & 3;
    index = (phase >> 12) & 255;
    s = sine_table[index];
    c = sine_table[255 - index];
    case (quadrant)
      0: begin sine = s;  cosine = c;  end
      1: begin sine = c;  cosine = -s; end
      2: begin sine = -s; cosine = -c; end
      default: begin sine = -c; cosine = s; end
    endcase
    out_i = sat12((in_i * cosine + in_q * sine + 512) >>> 10);
    out_q = sat12((in_q * cosine - in_i * sine + 512) >>> 10);
  endfunction

  context_t     contexts[8][32];
  loop_config_t loop_config[8];
  int           exact_left[8][32] = '{default: '{default: 0}};
  int           claim_symbols[8][32] = '{default: '{default: 0}};
  int           block_i[8][32][64];
  int           block_q[8][32][64];
  bit           searcher_on[8] = '{default: 0};
  logic [15:0]  sweep_first[8] = '{default: 0};

  localparam int EXACT_NONE = 0;
  localparam int EXACT_ONCE = 1;
  localparam int EXACT_ALWAYS = 2;
  localparam int EXACT_CLAIMED = 3;
  logic [31:0]  model_locks[8] = '{default: 0};

  // Run one symbol through the model; returns the expected output and updates the context
  function automatic void model_step(int lane, int slot, int in_i, int in_q,
                                     output int out_i, output int out_q, output bit out_lock);
    context_t ctx;
    loop_config_t settings;
    bit qpsk, enabled;
    int error, metric, x, p, t, mag_i, mag_q;
    ctx = contexts[lane][slot];
    settings = loop_config[lane];
    qpsk = settings.qpsk[slot];
    enabled = settings.enable[slot];
    out_lock = ctx.locked;
    derotate(in_i, in_q, ctx.phase, out_i, out_q);
    mag_i = abs_int(out_i);
    mag_q = abs_int(out_q);
    if (qpsk) begin
      error = sgn(out_i) * out_q - sgn(out_q) * out_i;
      metric = 2 * ((mag_i < mag_q) ? mag_i : mag_q) - ((mag_i < mag_q) ? mag_q : mag_i);
    end else begin
      error = sgn(out_i) * out_q;
      metric = mag_i - mag_q;
    end
    if (!enabled) begin
      ctx.phase = (ctx.phase + (ctx.freq >> 2)) & 32'h3F_FFFF;
      ctx.locked = 1'b0;
      ctx.count = 0;
    end else begin
      x = sext(error << 10, 24);
      p = x >>> settings.kp;
      t = x >>> settings.ki;
      ctx.phase = (ctx.phase + (ctx.freq >> 2) + ((p & 32'hFF_FFFF) >> 2)) & 32'h3F_FFFF;
      ctx.freq = (ctx.freq + t) & 32'hFF_FFFF;
      if (!ctx.locked) begin
        if (ctx.level > settings.lock_thresh)
          ctx.count = (ctx.count < 255) ? ctx.count + 1 : 255;
        else
          ctx.count = 0;
        if (ctx.count >= ((settings.lock_count == 0) ? 1 : settings.lock_count)) begin
          ctx.locked = 1'b1;
          ctx.count = 0;
        end
      end else if (ctx.level < settings.loss_thresh) begin
        ctx.locked = 1'b0;
      end
    end
    ctx.level = sext(ctx.level + ((metric - ctx.level) >>> settings.kl), 16);
    contexts[lane][slot] = ctx;
    model_locks[lane][slot] = ctx.locked;
  endfunction

  // A searched slot from a clean start: claimed at its first write-back, the step seed lands at its
  // Second symbol, and the loop is held at the first step frequency until the first block is decided
  function automatic void model_claimed_step(int lane, int slot, int in_i, int in_q,
                                             output int out_i, output int out_q, output bit out_lock);
    context_t ctx;
    int mag_i, mag_q, metric;
    if (claim_symbols[lane][slot] == 0) begin
      model_step(lane, slot, in_i, in_q, out_i, out_q, out_lock);
    end else begin
      ctx = contexts[lane][slot];
      out_lock = ctx.locked;
      derotate(in_i, in_q, ctx.phase, out_i, out_q);
      mag_i = abs_int(out_i);
      mag_q = abs_int(out_q);
      if (loop_config[lane].qpsk[slot])
        metric = 2 * ((mag_i < mag_q) ? mag_i : mag_q) - ((mag_i < mag_q) ? mag_q : mag_i);
      else
        metric = mag_i - mag_q;
      ctx.phase = (ctx.phase + (ctx.freq >> 2)) & 32'h3F_FFFF;
      if (claim_symbols[lane][slot] == 1)
        ctx.freq = {sweep_first[lane], 8'h00};
      ctx.locked = 1'b0;
      ctx.count = 0;
      ctx.level = sext(ctx.level + ((metric - ctx.level) >>> loop_config[lane].kl), 16);
      contexts[lane][slot] = ctx;
      model_locks[lane][slot] = 1'b0;
    end
    if (claim_symbols[lane][slot] >= 2 && claim_symbols[lane][slot] < fft_points + 2) begin
      block_i[lane][slot][claim_symbols[lane][slot] - 2] = out_i;
      block_q[lane][slot][claim_symbols[lane][slot] - 2] = out_q;
    end
    claim_symbols[lane][slot]++;
    if (claim_symbols[lane][slot] >= fft_points + 3)
      exact_left[lane][slot] = EXACT_NONE;
  endfunction

  // Peak of the first block of a claimed slot
  function automatic longint sat16_long(longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic void first_block_peak(int lane, int slot, output longint level, output int peak_bin);
    longint re[64], im[64], a, b, a1, b1, c, sn, a_re, a_im, d_re, d_im, power;
    int half, bits, reversed;
    real angle;
    for (int n = 0; n < fft_points; n++) begin
      a = longint'(block_i[lane][slot][n]) * block_i[lane][slot][n] - longint'(block_q[lane][slot][n]) * block_q[lane][slot][n];
      b = 2 * longint'(block_i[lane][slot][n]) * block_q[lane][slot][n];
      a1 = sat16_long(a >>> 7);
      b1 = sat16_long(b >>> 7);
      if (loop_config[lane].qpsk[slot]) begin
        re[n] = sat16_long((a1 * a1 - b1 * b1) >>> 15);
        im[n] = sat16_long((2 * a1 * b1) >>> 15);
      end else begin
        re[n] = a1;
        im[n] = b1;
      end
    end

    // Decimation in frequency, with the product applied at every twiddle
    half = fft_points;
    for (int stage = 0; (1 << stage) < fft_points; stage++) begin
      half = half / 2;
      for (int group = 0; group < fft_points; group += 2 * half)
        for (int j = 0; j < half; j++) begin
          angle = 6.28318530717958647692 * $itor(j << stage) / $itor(fft_points);
          c = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
          sn = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
          a_re = re[group + j];
          a_im = im[group + j];
          d_re = (a_re - re[group + j + half]) >>> 1;
          d_im = (a_im - im[group + j + half]) >>> 1;
          re[group + j] = (a_re + re[group + j + half]) >>> 1;
          im[group + j] = (a_im + im[group + j + half]) >>> 1;
          re[group + j + half] = sat16_long((d_re * c + d_im * sn + 16384) >>> 15);
          im[group + j + half] = sat16_long((d_im * c - d_re * sn + 16384) >>> 15);
        end
    end

    // Largest power in output order, the earlier output winning a tie
    bits = $clog2(fft_points);
    level = -1;
    peak_bin = 0;
    for (int n = 0; n < fft_points; n++) begin
      power = (re[n] * re[n] + im[n] * im[n]) >>> 8;
      if (power > level) begin
        level = power;
        reversed = 0;
        for (int bit_index = 0; bit_index < bits; bit_index++)
          reversed |= ((n >> bit_index) & 1) << (bits - 1 - bit_index);
        peak_bin = reversed;
      end
    end
  endfunction

  // Contexts start from zero after reset and after MBIST; only modeled slices stay bit-exact
  function automatic void model_clear(bit with_config);
    int enabled;
    for (int lane = 0; lane < 8; lane++) begin
      if (with_config) begin
        loop_config[lane] = loop_config_reset();
        slice_modeled[lane] = 1'b1;
        searcher_on[lane] = 1'b0;
      end
      model_locks[lane] = '0;
      enabled = $countones(loop_config[lane].enable);
      for (int slot = 0; slot < 32; slot++) begin
        contexts[lane][slot] = context_clear();
        claim_symbols[lane][slot] = 0;
        if (slice_modeled[lane] || !loop_config[lane].enable[slot])
          exact_left[lane][slot] = EXACT_ALWAYS;
        else if (searcher_on[lane] && enabled <= positions)
          exact_left[lane][slot] = EXACT_CLAIMED;
        else
          exact_left[lane][slot] = EXACT_ONCE;
      end
    end
  endfunction

  function automatic void model_config(int slice, int offset, logic [31:0] data);
    case (offset)
      SLOT_ENABLE: begin
        if (!slice_modeled[slice])
          for (int slot = 0; slot < 32; slot++)
            if (data[slot] && exact_left[slice][slot] == EXACT_ALWAYS)
              exact_left[slice][slot] = EXACT_NONE;
        loop_config[slice].enable = data;
      end
      SLOT_QPSK:   loop_config[slice].qpsk = data;
      LOOP_GAIN: begin
        loop_config[slice].kp = data[4:0];
        loop_config[slice].ki = data[12:8];
        loop_config[slice].kl = data[19:16];
      end
      LOCK_THRESH: begin
        loop_config[slice].lock_thresh = sext(data[15:0], 16);
        loop_config[slice].loss_thresh = sext(data[31:16], 16);
      end
      LOCK_COUNT: loop_config[slice].lock_count = data[7:0];
      default: ;
    endcase
  endfunction

  function automatic void model_drop(int slice);
    slice_modeled[slice] = 1'b0;
    for (int slot = 0; slot < 32; slot++)
      if (exact_left[slice][slot] == EXACT_ALWAYS && loop_config[slice].enable[slot])
        exact_left[slice][slot] = EXACT_NONE;
  endfunction

  // Searched slots that have seen no symbol yet follow the claim sequence bit-exactly
  function automatic void claim_exact(int slice);
    for (int slot = 0; slot < 32; slot++)
      if (loop_config[slice].enable[slot] && carrier_symbols[slice][slot] == 0) begin
        exact_left[slice][slot] = EXACT_CLAIMED;
        claim_symbols[slice][slot] = 0;
      end
  endfunction

  // Lane stimulus

  int  pattern[8][64] = '{default: '{default: 0}};
  int  pattern_length[8] = '{default: 0};
  int  pattern_position[8] = '{default: 0};

  bit  carrier_on[8][32] = '{default: '{default: 0}};
  bit  carrier_qpsk[8][32] = '{default: '{default: 0}};
  real carrier_freq[8][32] = '{default: '{default: 0}};
  real carrier_phase[8][32] = '{default: '{default: 0}};
  real carrier_amplitude[8][32] = '{default: '{default: 0}};
  int  carrier_random[8][32] = '{default: '{default: 0}};
  int  carrier_symbols[8][32] = '{default: '{default: 0}};

  function automatic void lane_idle(int lane);
    lane_on[lane] = 1'b0;
    lane_ready[lane] = 1'b0;
    pattern_length[lane] = 1;
    pattern_position[lane] = 0;
    pattern[lane][0] = -1;
  endfunction

  // Slots sent one after the other, then idle cycles up to the period
  function automatic void lane_schedule(int lane, int first, int count, int period);
    pattern_length[lane] = period;
    pattern_position[lane] = 0;
    for (int position = 0; position < period; position++)
      pattern[lane][position] = (position < count) ? first + position : -1;
    lane_ready[lane] = 1'b1;
  endfunction

  // Start every scheduled lane in the same cycle
  function automatic void lanes_start();
    for (int lane = 0; lane < 8; lane++)
      lane_on[lane] = lane_ready[lane];
  endfunction

  function automatic void carrier(int lane, int slot, bit qpsk, real freq, int seed);
    carrier_on[lane][slot] = 1'b1;
    carrier_qpsk[lane][slot] = qpsk;
    carrier_freq[lane][slot] = freq;
    carrier_phase[lane][slot] = 0.137 * seed - $floor(0.137 * seed);
    carrier_amplitude[lane][slot] = 990.0;
    carrier_random[lane][slot] = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (carrier_random[lane][slot] == 0)
      carrier_random[lane][slot] = 1;
    carrier_symbols[lane][slot] = 0;
  endfunction

  function automatic void carriers_off();
    for (int lane = 0; lane < 8; lane++)
      for (int slot = 0; slot < 32; slot++)
        carrier_on[lane][slot] = 1'b0;
  endfunction

  function automatic real data_angle(bit qpsk, int data);
    return qpsk ? 0.125 + 0.25 * data : 0.25 * data;
  endfunction

  function automatic void make_symbol(int lane, int slot, output int in_i, output int in_q, output int data);
    int state;
    real angle, pi2, amplitude;
    pi2 = 6.28318530717958647692;
    state = carrier_random[lane][slot];
    state ^= state << 13;
    state ^= int'(unsigned'(state) >> 17);
    state ^= state << 5;
    carrier_random[lane][slot] = state;
    data = carrier_qpsk[lane][slot] ? (state & 3) : (state & 1) * 2;
    angle = carrier_phase[lane][slot] + data_angle(carrier_qpsk[lane][slot], data);
    amplitude = carrier_amplitude[lane][slot];
    in_i = sat12($rtoi($floor(amplitude * $cos(pi2 * angle) + 0.5)));
    in_q = sat12($rtoi($floor(amplitude * $sin(pi2 * angle) + 0.5)));
    carrier_phase[lane][slot] += carrier_freq[lane][slot];
    carrier_phase[lane][slot] -= $floor(carrier_phase[lane][slot]);
    carrier_symbols[lane][slot]++;
  endfunction

  // Vector cases

  localparam int VECTOR_WORDS = 1 << 20;

  logic [47:0] case_config[4096];
  logic [31:0] case_in[VECTOR_WORDS];
  logic [31:0] case_out[VECTOR_WORDS];
  bit          vectors_on = 1'b0;
  int          vector_base = 0;
  int          vector_cycles = 0;
  logic [31:0] case_locks[8] = '{default: 0};
  int          vector_first_in[8] = '{default: 0};
  int          vector_first_out[8] = '{default: 0};
  int          window_from = 0;
  int          window_to = 0;
  int          window_count = 0;

  // Per-cycle drive and check, both on the falling edge of clk

  bit  history_valid[8][16] = '{default: '{default: 0}};
  int  history_slot[8][16] = '{default: '{default: 0}};
  int  history_i[8][16] = '{default: '{default: 0}};
  int  history_q[8][16] = '{default: '{default: 0}};
  int  history_data[8][16] = '{default: '{default: 0}};
  bit  history_strict[8][16] = '{default: '{default: 0}};
  int  history_cycle[8][16] = '{default: '{default: -100}};

  function automatic void history_relax();
    for (int lane = 0; lane < 8; lane++)
      for (int index = 0; index < 16; index++)
        history_strict[lane][index] = 1'b0;
  endfunction

  // Rotation monitor of selected carriers
  bit  watch_on[8][32] = '{default: '{default: 0}};
  bit  watch_has_previous[8][32] = '{default: '{default: 0}};
  real watch_previous[8][32] = '{default: '{default: 0}};
  real watch_delta[8][32] = '{default: '{default: 0}};
  bit  watch_locked[8][32] = '{default: '{default: 0}};
  int  watch_lock_cycle[8][32] = '{default: '{default: 0}};
  int  watch_locked_symbols[8][32] = '{default: '{default: 0}};
  bit  watch_no_drop[8][32] = '{default: '{default: 0}};
  int  watch_run_length[8][32] = '{default: '{default: 0}};
  real watch_run_delta[8][32] = '{default: '{default: 0}};

  // Plateaus of the rotation rate of one carrier, for the sweep check
  int  plateau_lane = -1;
  int  plateau_slot = -1;
  int  plateau_count = 0;
  real plateau_delta[64] = '{default: 0};
  int  plateau_length[64] = '{default: 0};

  function automatic void watch(int lane, int slot, bit no_drop);
    watch_on[lane][slot] = 1'b1;
    watch_has_previous[lane][slot] = 1'b0;
    watch_locked[lane][slot] = 1'b0;
    watch_lock_cycle[lane][slot] = -1;
    watch_locked_symbols[lane][slot] = 0;
    watch_no_drop[lane][slot] = no_drop;
    watch_run_length[lane][slot] = 0;
    watch_run_delta[lane][slot] = 0.0;
  endfunction

  function automatic void watch_reset_all();
    for (int lane = 0; lane < 8; lane++)
      for (int slot = 0; slot < 32; slot++)
        if (watch_on[lane][slot])
          watch(lane, slot, watch_no_drop[lane][slot]);
  endfunction

  // Sweep order of every searched carrier, from the plateaus of its rotation rate
  bit  sweep_watch[8][32] = '{default: '{default: 0}};
  int  sweep_last[8][32] = '{default: '{default: -1}};
  int  sweep_seen[8][32] = '{default: '{default: 0}};
  real sweep_start_freq[8] = '{default: 0};
  real sweep_size[8] = '{default: 0};
  int  sweep_steps[8] = '{default: 1};

  function automatic void sweep_plateau(int lane, int slot);
    real step_freq, offset;
    int step_index;
    step_freq = carrier_freq[lane][slot] - watch_run_delta[lane][slot];
    step_index = $rtoi($floor(wrap_cycle(step_freq - sweep_start_freq[lane]) / sweep_size[lane] + 0.5));
    offset = wrap_cycle(step_freq - sweep_start_freq[lane] - sweep_size[lane] * step_index);
    if (step_index < 0 || step_index >= sweep_steps[lane] || offset > 0.001 || offset < -0.001) begin
      fail($sformatf("lane %0d slot %0d held at %0.4f cycle per symbol for %0d symbols, which is no sweep step",
                     lane, slot, step_freq, watch_run_length[lane][slot]));
    end else if (step_index != ((sweep_last[lane][slot] < 0) ? 0 : (sweep_last[lane][slot] + 1) % sweep_steps[lane])) begin
      fail($sformatf("lane %0d slot %0d went from sweep step %0d to step %0d", lane, slot,
                     sweep_last[lane][slot], step_index));
    end
    sweep_last[lane][slot] = step_index;
    sweep_seen[lane][slot]++;
  endfunction

  function automatic void plateau_close(int lane, int slot);
    if (lane == plateau_lane && slot == plateau_slot && watch_run_length[lane][slot] >= 4 &&
        plateau_count < 64) begin
      plateau_delta[plateau_count] = watch_run_delta[lane][slot];
      plateau_length[plateau_count] = watch_run_length[lane][slot];
      plateau_count++;
    end
    if (sweep_watch[lane][slot] && watch_run_length[lane][slot] >= fft_points - 2)
      sweep_plateau(lane, slot);
  endfunction

  // Handover of an aided carrier that is claimed again at once (settle count 0): it leaves its sweep
  // step for one symbol, turning at the group frequency, and is then held at the first step
  bit  handover_watch[8][32] = '{default: '{default: 0}};
  int  handover_state[8][32] = '{default: '{default: 0}};
  int  handover_length[8][32] = '{default: '{default: 0}};
  int  handover_count[8][32] = '{default: '{default: 0}};
  real handover_group[8][32] = '{default: '{default: 0}};
  real handover_between[8][32] = '{default: '{default: 0}};
  int  handover_landed[8][32] = '{default: '{default: -1}};

  localparam int HANDOVER_WAIT = 0;
  localparam int HANDOVER_ARMED = 1;
  localparam int HANDOVER_BETWEEN = 2;

  function automatic bit near(real value, real target);
    return wrap_cycle(value - target) < 0.004 && wrap_cycle(value - target) > -0.004;
  endfunction

  // Rotation of a carrier held at one of the sweep steps of its slice
  function automatic bit at_step(int lane, int slot, real delta, int first_step, int last_step);
    for (int step = first_step; step <= last_step; step++)
      if (near(delta, carrier_freq[lane][slot] - sweep_start_freq[lane] - step * sweep_size[lane]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void handover_follow(int lane, int slot, real delta);
    // Note the first rotation delta after each step seed lands
    if (watch_run_length[lane][slot] == 1 && at_step(lane, slot, delta, 0, sweep_steps[lane] - 1))
      handover_landed[lane][slot] = cycle;

    case (handover_state[lane][slot])
      HANDOVER_WAIT:
        if (watch_run_length[lane][slot] >= fft_points - 2 && at_step(lane, slot, delta, 0, sweep_steps[lane] - 1))
          handover_state[lane][slot] = HANDOVER_ARMED;
      HANDOVER_ARMED:
        if (!at_step(lane, slot, delta, 0, sweep_steps[lane] - 1)) begin
          handover_state[lane][slot] = HANDOVER_BETWEEN;
          handover_length[lane][slot] = 1;
          handover_between[lane][slot] = delta;
        end
      HANDOVER_BETWEEN:
        if (at_step(lane, slot, delta, 0, 0) || handover_length[lane][slot] >= 8) begin
          handover_state[lane][slot] = HANDOVER_WAIT;
          handover_count[lane][slot]++;
          $display("cycle %0d: lane %0d slot %0d left its sweep step for %0d symbol(s) at %0.4f cycle per symbol",
                   cycle, lane, slot, handover_length[lane][slot],
                   carrier_freq[lane][slot] - handover_between[lane][slot]);
          if (handover_length[lane][slot] != 1)
            fail($sformatf("lane %0d slot %0d took %0d symbols from its aid seed to the first sweep step, expected 1",
                           lane, slot, handover_length[lane][slot]));
          else if (!near(handover_between[lane][slot], carrier_freq[lane][slot] - handover_group[lane][slot]))
            fail($sformatf("lane %0d slot %0d turned at %0.4f cycle per symbol between two sweeps, not at its group's %0.4f",
                           lane, slot, carrier_freq[lane][slot] - handover_between[lane][slot],
                           handover_group[lane][slot]));
        end else begin
          handover_length[lane][slot]++;
        end
      default: ;
    endcase
  endfunction

  // Search time of paced carriers. A step hold runs from the landing of one seed to the landing of
  // the next and is counted in rotation deltas, so it is the number of symbols between the two.
  localparam int REPORT_EARLIEST = 57;
  localparam int DECISION_LATEST = 64;

  bit  pace_watch[8][32] = '{default: '{default: 0}};
  int  pace_period[8][32] = '{default: '{default: 0}};
  int  pace_dwell[8] = '{default: 1};
  int  pace_busy[8] = '{default: 1};
  bit  pace_aided[8] = '{default: 0};
  int  pace_holds = 0;
  bit  pace_verbose = 1'b0;
  int  pace_claim_from[8][32] = '{default: '{default: -1}};
  int  pace_claim_low[8][32] = '{default: '{default: 0}};
  int  pace_claim_high[8][32] = '{default: '{default: 0}};
  int  pace_claimed[8][32] = '{default: '{default: -1}};
  bit  pace_on_steps[8][32] = '{default: '{default: 0}};
  bit  pace_left[8][32] = '{default: '{default: 0}};

  initial pace_verbose = $test$plusargs("pace");

  function automatic void pace_setup(int lane, real first, real size, int steps, int dwell, int busy, bit aided);
    sweep_start_freq[lane] = first;
    sweep_size[lane] = size;
    sweep_steps[lane] = steps;
    pace_dwell[lane] = dwell;
    pace_busy[lane] = busy;
    pace_aided[lane] = aided;
  endfunction

  function automatic void pace_carrier(int lane, int slot, int period);
    pace_watch[lane][slot] = 1'b1;
    pace_period[lane][slot] = period;
    pace_claim_from[lane][slot] = -1;
    pace_claimed[lane][slot] = -1;
    pace_on_steps[lane][slot] = 1'b0;
    pace_left[lane][slot] = 1'b0;
  endfunction

  // Fewest and most symbols in a hold: the dwell's samples, the symbols that pass while each block is
  // in the engine, and the landing symbol
  function automatic int pace_shortest(int lane, int slot);
    return pace_dwell[lane] * (fft_points + (REPORT_EARLIEST - 1) / pace_period[lane][slot]) + 1;
  endfunction

  function automatic int pace_longest(int lane, int slot);
    return pace_dwell[lane] * (fft_points + (DECISION_LATEST + pace_busy[lane] * fft_points)
                               / pace_period[lane][slot]) + 1;
  endfunction

  // A held step turns the carrier at exactly its offset, so a tighter match than near() will do
  function automatic int pace_step(int lane, int slot, real delta);
    real offset;
    for (int step = 0; step < sweep_steps[lane]; step++) begin
      offset = wrap_cycle(delta - carrier_freq[lane][slot] + sweep_start_freq[lane] + step * sweep_size[lane]);
      if (offset < 0.002 && offset > -0.002)
        return step;
    end
    return -1;
  endfunction

  // Judge a hold when the seed that ends it lands. A carrier is on the steps from its first symbol
  // at the first step until it leaves them, by a reseed or on aided lanes by an aid seed, which may cut
  // a hold short.
  function automatic void pace_close(int lane, int slot, real next_delta);
    int step, next_step, length;
    real half_bin;
    bit in_order;
    pace_left[lane][slot] = 1'b0;
    if (!pace_watch[lane][slot] || !pace_on_steps[lane][slot]) return;
    step = pace_step(lane, slot, watch_run_delta[lane][slot]);
    next_step = pace_step(lane, slot, next_delta);
    length = watch_run_length[lane][slot];
    if (step < 0) return;
    in_order = next_step == (step + 1) % sweep_steps[lane];

    // A reseed lands on the bin nearest the carrier, so it turns within half a bin of zero and can
    // match a step's rate only where that step is the carrier's own bin. A seed at the frequency the
    // NCO already has shows nothing at the lane until the loop pulls, so a run at such a step that
    // the next step does not end holds or follows the reseed, and its length is not timed.
    half_bin = (carrier_qpsk[lane][slot] ? 0.125 : 0.25) / fft_points + 0.001;
    if (!in_order && watch_run_delta[lane][slot] < half_bin && watch_run_delta[lane][slot] > -half_bin) begin
      pace_on_steps[lane][slot] = 1'b0;
      if (pace_verbose)
        $display("cycle %0d: pace lane %0d slot %0d step %0d run of %0d ends a reseed at its rate, not timed",
                 cycle, lane, slot, step, length);
      return;
    end

    // Any other seed that is not the next step leaves the steps, even at another step's rate
    if (!in_order) begin
      pace_on_steps[lane][slot] = 1'b0;
      pace_left[lane][slot] = 1'b1;
      if (pace_aided[lane]) return;
    end
    pace_holds++;
    if (length < pace_shortest(lane, slot))
      fail($sformatf("lane %0d slot %0d held at sweep step %0d for %0d symbols, at least %0d with a dwell of %0d",
                     lane, slot, step, length, pace_shortest(lane, slot), pace_dwell[lane]));
    else if (length > pace_longest(lane, slot))
      fail($sformatf("lane %0d slot %0d held at sweep step %0d for %0d symbols, at most %0d with a dwell of %0d",
                     lane, slot, step, length, pace_longest(lane, slot), pace_dwell[lane]));
    if (pace_verbose)
      $display("cycle %0d: pace lane %0d slot %0d step %0d held %0d [%0d, %0d]", cycle, lane, slot, step, length,
               pace_shortest(lane, slot), pace_longest(lane, slot));
  endfunction

  // Report the holds judged, which must not be none
  function automatic void pace_report(string what);
    $display("cycle %0d: %s: %0d step holds and reseeds timed", cycle, what, pace_holds);
    if (pace_holds == 0)
      fail($sformatf("%s: no step hold was timed", what));
  endfunction

  // A waiting carrier must be claimed, and show the first step, within a window from a given cycle
  function automatic void pace_claim_window(int lane, int slot, int low, int high);
    pace_claim_from[lane][slot] = cycle;
    pace_claim_low[lane][slot] = cycle + low;
    pace_claim_high[lane][slot] = cycle + high;
    pace_claimed[lane][slot] = -1;
  endfunction

  // Cycles from the write-back that frees a position, seen from the ports, to the second symbol of a
  // waiting carrier at the first step: a cancelled position waits for its block to leave the engine,
  // then the carrier's next write-back claims it and its step seed lands one or two symbols later
  function automatic int pace_claim_bound(int lane, int freeing_period, int waiting_period);
    return freeing_period + DECISION_LATEST + pace_busy[lane] * fft_points + 6 * waiting_period + LANE_LATENCY + 30;
  endfunction

  function automatic void pace_follow(int lane, int slot, real delta, bit lock);
    // Take the first step as a claim only where the carrier came from off the steps, because a
    // reseed that leaves a step can land at the first step's rate
    if (lock)
      pace_on_steps[lane][slot] = 1'b0;
    else if (pace_step(lane, slot, delta) == 0 && watch_run_length[lane][slot] >= 2 && !pace_left[lane][slot])
      pace_on_steps[lane][slot] = 1'b1;
    if (pace_claim_from[lane][slot] < 0 || pace_claimed[lane][slot] >= 0) return;
    if (pace_step(lane, slot, delta) == 0 && watch_run_length[lane][slot] >= 2) begin
      pace_claimed[lane][slot] = cycle;
      $display("cycle %0d: lane %0d slot %0d held at the first sweep step %0d cycles after cycle %0d", cycle, lane,
               slot, cycle - pace_claim_from[lane][slot], pace_claim_from[lane][slot]);
      if (cycle < pace_claim_low[lane][slot] || cycle > pace_claim_high[lane][slot])
        fail($sformatf("lane %0d slot %0d held at the first sweep step in cycle %0d, expected %0d to %0d", lane, slot,
                       cycle, pace_claim_low[lane][slot], pace_claim_high[lane][slot]));
    end else if (cycle > pace_claim_high[lane][slot]) begin
      pace_claimed[lane][slot] = cycle;
      fail($sformatf("lane %0d slot %0d not held at the first sweep step by cycle %0d", lane, slot,
                     pace_claim_high[lane][slot]));
    end
  endfunction

  function automatic void watch_output(int lane, int slot, int out_i, int out_q, int data, bit lock);
    real rotation, delta;
    rotation = $atan2($itor(out_q), $itor(out_i)) / 6.28318530717958647692
             - data_angle(carrier_qpsk[lane][slot], data);
    if (watch_has_previous[lane][slot]) begin
      delta = wrap_cycle(rotation - watch_previous[lane][slot]);
      watch_delta[lane][slot] = delta;
      if (watch_run_length[lane][slot] > 0 && (delta - watch_run_delta[lane][slot]) < 0.004 &&
          (delta - watch_run_delta[lane][slot]) > -0.004) begin
        watch_run_length[lane][slot]++;
      end else begin
        pace_close(lane, slot, delta);
        plateau_close(lane, slot);
        watch_run_length[lane][slot] = 1;
        watch_run_delta[lane][slot] = delta;
      end
      if (handover_watch[lane][slot])
        handover_follow(lane, slot, delta);
      if (pace_watch[lane][slot])
        pace_follow(lane, slot, delta, lock);
      if (lock && watch_locked[lane][slot]) begin
        watch_locked_symbols[lane][slot]++;
        if (delta > 0.03 || delta < -0.03) begin
          fail($sformatf("lane %0d slot %0d locked but turning %0.3f cycle per symbol", lane, slot, delta));
        end
      end
    end
    watch_previous[lane][slot] = rotation;
    watch_has_previous[lane][slot] = 1'b1;
    if (lock && !watch_locked[lane][slot]) begin
      watch_locked[lane][slot] = 1'b1;
      if (watch_lock_cycle[lane][slot] < 0) begin
        watch_lock_cycle[lane][slot] = cycle;
        $display("cycle %0d: lane %0d slot %0d locked", cycle, lane, slot);
      end
    end else if (!lock && watch_locked[lane][slot]) begin
      watch_locked[lane][slot] = 1'b0;
      if (watch_no_drop[lane][slot])
        fail($sformatf("lane %0d slot %0d lost lock", lane, slot));
    end
  endfunction

  function automatic void check_lane(int lane);
    int index, out_i, out_q, out_slot, exp_i, exp_q, in_i, in_q, magnitude_in, magnitude_out, traffic;
    bit out_valid, out_lock, exp_lock, input_valid, quiet;
    logic [31:0] expected;
    real ratio;

    out_valid = lane_out_valid[lane];
    out_i = sext(lane_out_i[12*lane +: 12], 12);
    out_q = sext(lane_out_q[12*lane +: 12], 12);
    out_slot = lane_out_slot[5*lane +: 5];
    out_lock = lane_out_lock[lane];
    index = (cycle - LANE_LATENCY) & 15;
    input_valid = history_valid[lane][index] && history_cycle[lane][index] == cycle - LANE_LATENCY;

    if ($isunknown(lane_out_valid[lane])) begin
      fail($sformatf("lane %0d output valid is unknown", lane));
      return;
    end

    // Vector case: every output bit-exact against the expected words
    if (vectors_on) begin
      traffic = cycle - LANE_LATENCY - vector_base;
      if (traffic >= 0 && traffic < vector_cycles)
        expected = case_out[traffic * 8 + lane];
      else
        expected = 32'h0;
      if (out_valid && vector_first_out[lane] < 0)
        vector_first_out[lane] = cycle;
      if (out_valid && cycle >= window_from && cycle < window_to)
        window_count++;
      if (expected[29]) begin
        checked_outputs++;
        checked_exact++;
        case_locks[lane][expected[28:24]] = expected[30];
        if (!out_valid)
          fail($sformatf("case cycle %0d lane %0d: output missing", traffic, lane));
        else if ($isunknown({lane_out_i[12*lane +: 12], lane_out_q[12*lane +: 12],
                             lane_out_slot[5*lane +: 5], lane_out_lock[lane]}) ||
                 {out_lock, out_valid, 5'(out_slot), 12'(out_i), 12'(out_q)} != expected[30:0])
          fail($sformatf("case cycle %0d lane %0d: got lock %0d slot %0d (%0d,%0d), expected lock %0d slot %0d (%0d,%0d)",
                         traffic, lane, out_lock, out_slot, out_i, out_q, expected[30], expected[28:24],
                         sext(expected[23:12], 12), sext(expected[11:0], 12)));
      end else if (out_valid) begin
        fail($sformatf("case cycle %0d lane %0d: unexpected valid output", traffic, lane));
      end
      return;
    end

    quiet = (cycle >= quiet_from[0] && cycle <= quiet_to[0]) ||
            (cycle >= quiet_from[1] && cycle <= quiet_to[1]);

    if (!out_valid) begin
      if (input_valid && history_strict[lane][index])
        fail($sformatf("lane %0d: symbol of slot %0d driven in cycle %0d never came out",
                       lane, history_slot[lane][index], cycle - LANE_LATENCY));
      return;
    end

    checked_outputs++;
    if (quiet) begin
      fail($sformatf("lane %0d: valid output while the core is in reset, initializing or in MBIST", lane));
      return;
    end
    if (!input_valid) begin
      fail($sformatf("lane %0d: valid output (slot %0d) with no input %0d cycles before", lane, out_slot, LANE_LATENCY));
      return;
    end
    if ($isunknown({lane_out_i[12*lane +: 12], lane_out_q[12*lane +: 12], lane_out_slot[5*lane +: 5],
                    lane_out_lock[lane]})) begin
      fail($sformatf("lane %0d: valid output with unknown bits", lane));
      return;
    end
    if (out_slot != history_slot[lane][index]) begin
      fail($sformatf("lane %0d: output slot %0d, input slot %0d", lane, out_slot, history_slot[lane][index]));
      return;
    end

    in_i = history_i[lane][index];
    in_q = history_q[lane][index];
    if (exact_left[lane][out_slot] != EXACT_NONE) begin
      if (exact_left[lane][out_slot] == EXACT_CLAIMED)
        model_claimed_step(lane, out_slot, in_i, in_q, exp_i, exp_q, exp_lock);
      else
        model_step(lane, out_slot, in_i, in_q, exp_i, exp_q, exp_lock);
      checked_exact++;
      if (exp_i != out_i || exp_q != out_q || exp_lock != out_lock)
        fail($sformatf("lane %0d slot %0d: got lock %0d (%0d,%0d), model gives lock %0d (%0d,%0d) for input (%0d,%0d)",
                       lane, out_slot, out_lock, out_i, out_q, exp_lock, exp_i, exp_q, in_i, in_q));
      if (exact_left[lane][out_slot] == EXACT_ONCE)
        exact_left[lane][out_slot] = EXACT_NONE;
    end else begin
      // Derotation keeps the magnitude: the table peak is 1023 of 1024
      magnitude_in = in_i * in_i + in_q * in_q;
      magnitude_out = out_i * out_i + out_q * out_q;
      if (magnitude_in > 10000) begin
        ratio = $sqrt($itor(magnitude_out) / $itor(magnitude_in));
        if (ratio < 0.990 || ratio > 1.004)
          fail($sformatf("lane %0d slot %0d: output (%0d,%0d) does not keep the magnitude of input (%0d,%0d)",
                         lane, out_slot, out_i, out_q, in_i, in_q));
      end else if (magnitude_out > magnitude_in + 8 * $rtoi($sqrt($itor(magnitude_in))) + 8) begin
        fail($sformatf("lane %0d slot %0d: output (%0d,%0d) larger than input (%0d,%0d)",
                       lane, out_slot, out_i, out_q, in_i, in_q));
      end
    end

    if (watch_on[lane][out_slot])
      watch_output(lane, out_slot, out_i, out_q, history_data[lane][index], out_lock);
  endfunction

  int last_driven[8][32] = '{default: '{default: -1}};

  function automatic void drive_lane(int lane, int index);
    int slot, in_i, in_q, data, traffic;
    bit valid;
    logic [31:0] word;
    valid = 1'b0;
    slot = 0;
    in_i = 0;
    in_q = 0;
    data = 0;
    if (vectors_on) begin
      traffic = cycle - vector_base;
      if (traffic >= 0 && traffic < vector_cycles) begin
        word = case_in[traffic * 8 + lane];
        valid = word[29];
        slot = word[28:24];
        in_i = sext(word[23:12], 12);
        in_q = sext(word[11:0], 12);
        if (valid && vector_first_in[lane] < 0)
          vector_first_in[lane] = cycle;
      end
    end else if (lane_on[lane] && !lane_hold[lane]) begin
      slot = pattern[lane][pattern_position[lane]];
      pattern_position[lane] = (pattern_position[lane] + 1) % pattern_length[lane];
      if (slot >= 0 && carrier_on[lane][slot]) begin
        make_symbol(lane, slot, in_i, in_q, data);
        valid = 1'b1;

        // Keep the bench's own symbols to the 9-cycle return of a carrier
        if (last_driven[lane][slot] >= 0 && cycle - last_driven[lane][slot] < 9)
          fail($sformatf("bench: lane %0d slot %0d driven again %0d cycles after its last symbol",
                         lane, slot, cycle - last_driven[lane][slot]));
        last_driven[lane][slot] = cycle;
      end else begin
        slot = 0;
      end
    end
    lane_in_valid[lane] = valid;
    lane_in_slot[5*lane +: 5] = 5'(slot);
    lane_in_i[12*lane +: 12] = 12'(in_i);
    lane_in_q[12*lane +: 12] = 12'(in_q);
    history_valid[lane][index] = valid;
    history_slot[lane][index] = slot;
    history_i[lane][index] = in_i;
    history_q[lane][index] = in_q;
    history_data[lane][index] = data;
    history_strict[lane][index] = valid && strict_now;
    history_cycle[lane][index] = cycle;
  endfunction

  always @(negedge clk) begin
    if (clear_at >= 0 && cycle >= clear_at) begin
      model_clear(clear_config);
      watch_reset_all();
      clear_at = -1;
    end
    if (checks_on)
      for (int lane = 0; lane < 8; lane++)
        check_lane(lane);
    for (int lane = 0; lane < 8; lane++)
      drive_lane(lane, cycle & 15);
  end

  // Configuration tasks

  task automatic slice_write(int slice, int offset, logic [31:0] data);
    port_slice = slice;
    port_offset = offset;
    port_data = data;
    port_run(PORT_SLICE);
  endtask

  // Write a slice register under traffic; the slice is no longer modeled bit-exactly
  task automatic slice_write_live(int slice, int offset, logic [31:0] data);
    model_drop(slice);
    reg_write32(slice_addr(slice, offset), data);
    model_config(slice, offset, data);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Writes raised while the resets are still asserted, so that the first is carried out as soon as
  // the core has initialized; each entry is {address, data}
  logic [43:0] start_writes[$];

  // Reset at the start of a run, then read ID for the FFT size
  task automatic start_run(int core_cycles, int reg_cycles);
    logic [31:0] id;
    for (int lane = 0; lane < 8; lane++) begin
      slice_modeled[lane] = 1'b1;
      lane_idle(lane);
      lane_hold[lane] = 1'b0;
      for (int slot = 0; slot < 32; slot++) begin
        watch_on[lane][slot] = 1'b0;
        sweep_watch[lane][slot] = 1'b0;
        sweep_last[lane][slot] = -1;
        sweep_seen[lane][slot] = 0;
        handover_watch[lane][slot] = 1'b0;
        handover_state[lane][slot] = HANDOVER_WAIT;
        handover_count[lane][slot] = 0;
        handover_landed[lane][slot] = -1;
      end
    end
    carriers_off();
    model_clear(1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      vector_first_in[lane] = -1;
      vector_first_out[lane] = -1;
    end
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        core_reset_release();
      end
      begin
        repeat (reg_cycles) @(negedge reg_clk);
        reg_reset_release();
        reg_checks_on = 1'b1;
      end
      begin
        rst_fall_cycle = 0;
        quiet_from[0] = 6;
        quiet_to[0] = 32'h7FFF_FFFF;
        repeat (6) @(posedge clk);
        checks_on = 1'b1;
      end
    join
    foreach (start_writes[index])
      reg_write32(start_writes[index][43:32], start_writes[index][31:0]);
    start_writes = {};
    reg_read32(ADDR_ID, id);
    if (id[31:16] != 16'h4352 || id[15:8] != 8'd2)
      fail($sformatf("ID reads 0x%08h", id));
    if (id[7:0] == 16 || id[7:0] == 32 || id[7:0] == 64) begin
      fft_points = id[7:0];
    end else begin
      fail($sformatf("ID gives FFT_POINTS %0d", id[7:0]));
      fft_points = 32;
    end
    positions = 256 / fft_points;
    $display("cycle %0d: initialized, FFT_POINTS %0d, %0d searcher positions", cycle, fft_points, positions);
  endtask

  // Runs

  `include "crb_tb_runs.svh"

  // Each run is its own process, so that the simulator compiles them apart
  function automatic bit run_is(string name);
    string selected;
    if (!$value$plusargs("test=%s", selected))
      selected = "workload";
    return selected == name;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    if (!run_is("workload") && !run_is("partial") && !run_is("corners") && !run_is("march") && !run_is("acquire") &&
        !run_is("aid") && !run_is("resets") && !run_is("registers") && !run_is("sweep") && !run_is("peak") &&
        !run_is("handover") && !run_is("reset_phase")) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial if (run_is("workload")) begin
    run_case("workload", 1'b1);
    finish_run();
  end

  initial if (run_is("partial")) begin
    run_case("partial", 1'b0);
    finish_run();
  end

  initial if (run_is("corners")) begin
    run_case("corners", 1'b0);
    finish_run();
  end

  initial if (run_is("march")) begin
    run_march();
    finish_run();
  end

  initial if (run_is("acquire")) begin
    run_acquire();
    finish_run();
  end

  initial if (run_is("aid")) begin
    run_aid();
    finish_run();
  end

  initial if (run_is("peak")) begin
    run_peak();
    run_peak_sums();
    finish_run();
  end

  initial if (run_is("sweep")) begin
    run_sweep();
    finish_run();
  end

  initial if (run_is("handover")) begin
    run_handover();
    run_aid_arrival();
    finish_run();
  end

  initial if (run_is("resets")) begin
    run_resets();
    reset_phase_sweeps();
    finish_run();
  end

  initial if (run_is("reset_phase")) begin
    run_reset_phase();
    finish_run();
  end

  initial if (run_is("registers")) begin
    run_registers();
    finish_run();
  end

endmodule
