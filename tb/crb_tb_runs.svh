// Scenario runs of the testbench

  // Common pieces

  localparam logic [31:0] GAIN_SEARCHED = 32'h0004_0903;
  localparam logic [31:0] COUNT_SEARCHED = 32'h0000_FF10;
  localparam int          PEAK_PER_BLOCK = 2000;

  logic [31:0] aid_map_image[32] = '{default: 0};

  // Settings of a slice that searches
  task automatic searcher_setup(int slice, real first, real step, int steps, int dwell, logic [31:0] thresh,
                                real centre = 0.0);
    model_drop(slice);
    searcher_on[slice] = 1'b1;
    sweep_first[slice] = freq16(first);
    slice_write(slice, LOOP_GAIN, GAIN_SEARCHED);
    slice_write(slice, LOCK_COUNT, COUNT_SEARCHED);
    slice_write(slice, SEARCH_SWEEP, {freq16(step), freq16(first)});
    slice_write(slice, SEARCH_WINDOW, {16'h0, freq16(centre)});
    slice_write(slice, SEARCH_THRESH, thresh);
    slice_write(slice, SEARCH_CTRL, 32'h8000_0000 | (dwell << 8) | steps);
  endtask

  function automatic void aid_map_set(int slice, int slot, int group);
    int carrier_index;
    carrier_index = 32 * slice + slot;
    aid_map_image[carrier_index / 8][4 * (carrier_index % 8) +: 4] = 4'(group);
  endfunction

  task automatic aid_map_write();
    for (int word = 0; word < 32; word++)
      if (aid_map_image[word] != 0)
        reg_write32(12'(ADDR_AID_MAP + word), aid_map_image[word]);
  endtask

  // New pattern for a running lane
  // The lane pauses for 9 cycles first, because the new pattern starts at once and would otherwise
  // bring back a slot early wherever the register writes before it happen to end.
  task automatic lane_reschedule(int lane, int first, int count, int period);
    lane_on[lane] = 1'b0;
    wait_cycles(9);
    lane_schedule(lane, first, count, period);
    lane_on[lane] = 1'b1;
  endtask

  // Wait until every listed carrier shows lock at the lane output
  task automatic wait_locked(int lane_list[], int slot_list[], int limit, string what);
    int waited, missing;
    waited = 0;
    forever begin
      missing = 0;
      foreach (lane_list[index])
        if (!watch_locked[lane_list[index]][slot_list[index]])
          missing++;
      if (missing == 0) break;
      if (waited >= limit) begin
        foreach (lane_list[index])
          if (!watch_locked[lane_list[index]][slot_list[index]])
            fail($sformatf("%s: lane %0d slot %0d not locked after %0d cycles",
                           what, lane_list[index], slot_list[index], limit));
        break;
      end
      wait_cycles(100);
      waited += 100;
    end
    $display("cycle %0d: %s done", cycle, what);
  endtask

  // Locked carrier with a fixed constellation at its own frequency
  function automatic void expect_tracking(int lane, int slot, string what);
    if (!watch_locked[lane][slot])
      fail($sformatf("%s: lane %0d slot %0d is not locked", what, lane, slot));
    else if (watch_locked_symbols[lane][slot] < 16)
      fail($sformatf("%s: lane %0d slot %0d locked for only %0d symbols", what, lane, slot,
                     watch_locked_symbols[lane][slot]));
    else if (watch_delta[lane][slot] > 0.01 || watch_delta[lane][slot] < -0.01)
      fail($sformatf("%s: lane %0d slot %0d turns %0.4f cycle per symbol", what, lane, slot,
                     watch_delta[lane][slot]));
  endfunction

  task automatic expect_freq(int group, real freq, string what);
    logic [31:0] data;
    real seen;
    reg_read32(12'(ADDR_AID_FREQ + group), data);
    seen = freq16_cycles(data[15:0]);
    $display("%s: AID_FREQ%0d = 0x%08h (%0.4f cycle per symbol, carrier at %0.4f)", what, group, data, seen, freq);
    if (!data[31])
      fail($sformatf("%s: AID_FREQ%0d holds no report", what, group));
    else if (wrap_cycle(seen - freq) > 0.005 || wrap_cycle(seen - freq) < -0.005)
      fail($sformatf("%s: AID_FREQ%0d gives %0.4f, carrier at %0.4f", what, group, seen, freq));
  endtask

  task automatic expect_reseeds(int slice, int low, int high, string what);
    logic [31:0] data;
    reg_read32(slice_addr(slice, SEARCH_STATUS), data);
    $display("%s: slice %0d SEARCH_STATUS 0x%08h", what, slice, data);
    if (data[31:16] < low || data[31:16] > high)
      fail($sformatf("%s: slice %0d counted %0d reseeds, expected %0d to %0d", what, slice, data[31:16], low, high));
    if (data[15:0] != 0)
      fail($sformatf("%s: slice %0d still has busy positions 0x%04h", what, slice, data[15:0]));
    reseeds_read[slice] = data[31:16];
  endtask

  // Read again at the end of a run every count read since the core reset: none may have fallen
  task automatic expect_reseeds_kept();
    logic [31:0] data;
    for (int slice = 0; slice < 8; slice++) begin
      if (reseeds_read[slice] < 0) continue;
      reg_read32(slice_addr(slice, SEARCH_STATUS), data);
      $display("cycle %0d: end of run: slice %0d counted %0d reseeds, %0d at the last read", cycle, slice,
               data[31:16], reseeds_read[slice]);
      if (data[31:16] < reseeds_read[slice])
        fail($sformatf("end of run: slice %0d counted %0d reseeds, fewer than the %0d read before", slice,
                       data[31:16], reseeds_read[slice]));
    end
  endtask

  // LOCK_STATUS of one slice
  task automatic expect_lock_status(int slice, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read32(slice_addr(slice, LOCK_STATUS), data);
    if (data != expected)
      fail($sformatf("%s: slice %0d LOCK_STATUS 0x%08h, expected 0x%08h", what, slice, data, expected));
  endtask

  // LOCK_STATUS and the lock counts against the model; a bit that moves during the read may read either way
  task automatic expect_model_locks(string what);
    logic [31:0] earlier, later, data, moving;
    for (int slice = 0; slice < 8; slice++) begin
      if (!slice_modeled[slice]) continue;
      earlier = model_locks[slice];
      reg_read32(slice_addr(slice, LOCK_STATUS), data);
      later = model_locks[slice];
      moving = earlier ^ later;
      if ((data & ~moving) != (later & ~moving))
        fail($sformatf("%s: slice %0d LOCK_STATUS 0x%08h, model 0x%08h", what, slice, data, later));
    end
    for (int word = 0; word < 2; word++) begin
      earlier = {8'($countones(model_locks[4 * word + 3])), 8'($countones(model_locks[4 * word + 2])),
                8'($countones(model_locks[4 * word + 1])), 8'($countones(model_locks[4 * word]))};
      reg_read32((word == 1) ? ADDR_LOCK_COUNT1 : ADDR_LOCK_COUNT0, data);
      later = {8'($countones(model_locks[4 * word + 3])), 8'($countones(model_locks[4 * word + 2])),
               8'($countones(model_locks[4 * word + 1])), 8'($countones(model_locks[4 * word]))};
      for (int slice = 4 * word; slice < 4 * word + 4; slice++) begin
        int seen, first, last;
        if (!slice_modeled[slice]) continue;
        seen = data[8 * (slice % 4) +: 8];
        first = earlier[8 * (slice % 4) +: 8];
        last = later[8 * (slice % 4) +: 8];
        if (seen < ((first < last) ? first : last) || seen > ((first < last) ? last : first))
          fail($sformatf("%s: lock count of slice %0d reads %0d, model %0d", what, slice, seen, last));
      end
    end
  endtask

  // Full traffic: every slot of every lane, one symbol a cycle
  function automatic void full_traffic(real spread, int seed);
    real freq;
    for (int lane = 0; lane < 8; lane++) begin
      lane_schedule(lane, 0, 32, 32);
      for (int slot = 0; slot < 32; slot++) begin
        freq = spread * ($itor((slot * 7 + lane * 3) % 9) - 4.0) / 4.0;
        carrier(lane, slot, ((slot + lane) % 3) != 0, freq, seed + 32 * lane + slot);
      end
    end
  endfunction

  // Vector cases

  task automatic run_case(string name, bit workload);
    string files[3];
    int handle, entries, traffic;
    logic [47:0] entry;
    bit terminated;
    real start_ns, end_ns, msps;
    int latency_min, latency_max, latency;

    watchdog_cycles = 1500000;
    files[0] = {"tests/cases/", name, ".cfg.hex"};
    files[1] = {"tests/cases/", name, ".in.hex"};
    files[2] = {"tests/cases/", name, ".out.hex"};
    foreach (files[index]) begin
      handle = $fopen(files[index], "r");
      if (handle == 0) begin
        fail($sformatf("case file %s is missing", files[index]));
        return;
      end
      $fclose(handle);
    end

    start_run(16, 4);

    // Apply the register writes of the case
    foreach (case_config[index])
      case_config[index] = '0;
    $readmemh(files[0], case_config);
    terminated = 1'b0;
    entries = 0;
    traffic = 0;
    foreach (case_config[index]) begin
      entry = case_config[index];
      if (entry[47:32] == 16'hFFFF) begin
        traffic = entry[31:0];
        terminated = 1'b1;
        break;
      end
      reg_write32(entry[43:32], entry[31:0]);
      entries++;
    end
    if (!terminated || traffic <= 0 || traffic * 8 > VECTOR_WORDS) begin
      fail($sformatf("%s: no FFFF line with the traffic length in %s", name, files[0]));
      return;
    end
    $display("cycle %0d: %s: %0d register writes applied, %0d traffic cycles", cycle, name, entries, traffic);

    // Drive the lanes from the case and compare every output
    $readmemh(files[1], case_in, 0, traffic * 8 - 1);
    $readmemh(files[2], case_out, 0, traffic * 8 - 1);
    wait_cycles(4);
    vector_base = cycle + 2;
    vector_cycles = traffic;
    window_from = vector_base + LANE_LATENCY + ((traffic > 400) ? 100 : 0);
    window_to = vector_base + LANE_LATENCY + traffic - ((traffic > 400) ? 100 : 0);
    window_count = 0;
    vectors_on = 1'b1;
    wait (cycle >= vector_base);
    start_ns = $realtime;
    $display("cycle %0d: %s: traffic starts", cycle, name);
    while (cycle < vector_base + traffic) begin
      wait_cycles((vector_base + traffic - cycle < 5000) ? vector_base + traffic - cycle : 5000);
      if (cycle < vector_base + traffic)
        $display("cycle %0d: %s: %0d of %0d traffic cycles, %0d outputs compared, %0d errors",
                 cycle, name, cycle - vector_base, traffic, checked_exact, errors);
    end
    end_ns = $realtime;
    wait (cycle >= vector_base + traffic + LANE_LATENCY + 8);
    vectors_on = 1'b0;
    $display("cycle %0d: %s: %0d outputs compared bit-exactly", cycle, name, checked_exact);

    // Lock status and counts agree with the last lock flag of every carrier
    for (int slice = 0; slice < 8; slice++)
      expect_lock_status(slice, case_locks[slice], name);
    reg_expect(ADDR_LOCK_COUNT0, {8'($countones(case_locks[3])), 8'($countones(case_locks[2])),
                                  8'($countones(case_locks[1])), 8'($countones(case_locks[0]))},
               {name, ": LOCK_COUNT0"});
    reg_expect(ADDR_LOCK_COUNT1, {8'($countones(case_locks[7])), 8'($countones(case_locks[6])),
                                  8'($countones(case_locks[5])), 8'($countones(case_locks[4]))},
               {name, ": LOCK_COUNT1"});

    // Latency from the first symbol in to the first symbol out on each lane
    latency_min = 1000;
    latency_max = -1;
    for (int lane = 0; lane < 8; lane++)
      if (vector_first_in[lane] >= 0 && vector_first_out[lane] >= 0) begin
        latency = vector_first_out[lane] - vector_first_in[lane];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    if (latency_max < 0)
      fail($sformatf("%s: no lane carried a symbol through", name));
    else if (latency_min != LANE_LATENCY || latency_max != LANE_LATENCY)
      fail($sformatf("%s: lane latency %0d to %0d cycles, expected %0d", name, latency_min, latency_max,
                     LANE_LATENCY));

    if (workload) begin
      msps = $itor(window_count) * 1000.0 / ($itor(window_to - window_from) * period_ns);
      $display("FIGURE bank_msps %0d", $rtoi(msps + 0.5));
      $display("FIGURE port_latency_cycles %0d", latency_max);
      $display("FIGURE traffic_start_ns %0d", $rtoi(start_ns));
      $display("FIGURE traffic_end_ns %0d", $rtoi(end_ns));
    end else begin
      $display("%s: %0d valid outputs in the steady window, latency %0d cycles", name, window_count, latency_max);
    end
  endtask

  // MBIST under full traffic

  task automatic run_march();
    string stuck;
    string macro_names[4];
    int stuck_slice, stuck_macro, req_cycle, ack_cycle, done_cycle, polls, cycles;
    logic [31:0] data, expected_fail;
    bit busy_seen;

    watchdog_cycles = 200000;
    macro_names = '{"u_ctx_nco", "u_ctx_track", "u_sym_mem", "u_bin_mem"};
    stuck_slice = -1;
    stuck_macro = -1;
    expected_fail = 32'h0;
    if ($value$plusargs("mbist_stuck=%s", stuck)) begin
      for (int slice = 0; slice < 8; slice++)
        for (int macro = 0; macro < 4; macro++)
          if (stuck == $sformatf("u_slice_%0d.%s", slice, macro_names[macro])) begin
            stuck_slice = slice;
            stuck_macro = macro;
          end
      if (stuck_slice < 0)
        fail($sformatf("mbist_stuck=%s names no macro", stuck));
      else
        expected_fail[4 * stuck_slice + stuck_macro] = 1'b1;
      $display("march: stuck bit in %s, MBIST_FAIL must read 0x%08h", stuck, expected_fail);
    end

    start_run(16, 4);

    // Slices 1 to 7 track by the loop alone and are checked bit-exactly
    full_traffic(0.003, 11);
    for (int slice = 1; slice < 8; slice++) begin
      slice_write(slice, SLOT_ENABLE, 32'hFFFF_FFFF >> slice);
      slice_write(slice, SLOT_QPSK, {4{8'b1011_0110}} >> slice);
      slice_write(slice, LOOP_GAIN, GAIN_SEARCHED);
    end
    for (int slice = 1; slice < 8; slice++)
      for (int slot = 0; slot < 32; slot++)
        carrier_qpsk[slice][slot] = loop_config[slice].qpsk[slot];

    // Slice 0 searches: slot 0 silent so that position 0 is always busy, slot 2 far off
    carrier(0, 0, 1'b1, 0.0, 6);
    carrier_amplitude[0][0] = 0.0;
    carrier(0, 2, 1'b1, 0.07, 5);
    for (int slot = 0; slot < 32; slot++)
      carrier_qpsk[0][slot] = (slot % 2) == 0;
    slice_write(0, SLOT_ENABLE, 32'h0000_00FF);
    slice_write(0, SLOT_QPSK, 32'h5555_5555);
    searcher_setup(0, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    watch(0, 2, 1'b1);
    claim_exact(0);
    lanes_start();
    $display("cycle %0d: march: traffic on all lanes, slice 0 searching", cycle);

    wait_locked('{0}, '{2}, 20000, "march: slice 0 slot 2 acquired before the march");
    wait_cycles(1000);
    expect_model_locks("march: before");
    reg_read32(slice_addr(0, SEARCH_STATUS), data);
    if (data[0] != 1'b1)
      fail($sformatf("march: SEARCH_STATUS 0x%08h, the silent carrier holds no position before the march", data));

    // Start the march under traffic
    strict_now = 1'b0;
    history_relax();
    req_raise(1'b1, ADDR_MBIST_CTRL, 32'h1);
    req_cycle = cycle;
    wait_ack();
    ack_cycle = cycle;
    quiet_from[1] = ack_cycle + 16;
    quiet_to[1] = req_cycle + 1280;
    clear_at = ack_cycle + 16;
    clear_config = 1'b0;
    req_release();
    $display("cycle %0d: march: started, lanes must stay quiet from cycle %0d to %0d", cycle, quiet_from[1],
             quiet_to[1]);

    // A second start while busy is ignored
    reg_write32(ADDR_MBIST_CTRL, 32'h1);

    busy_seen = 1'b0;
    polls = 0;
    done_cycle = -1;
    while (done_cycle < 0 && polls < 100) begin
      reg_read32(ADDR_STATUS, data);
      polls++;
      if (data[1]) busy_seen = 1'b1;
      if (data[2] && !data[1]) done_cycle = cycle;
      if (data[0] != 1'b1)
        fail($sformatf("march: STATUS 0x%08h lost initialized", data));
    end
    strict_now = 1'b1;
    if (done_cycle < 0) begin
      fail("march: STATUS never showed done");
      return;
    end
    if (!busy_seen)
      fail("march: STATUS never showed busy");
    $display("cycle %0d: march: done after %0d polls", cycle, polls);

    reg_read32(ADDR_MBIST_FAIL, data);
    $display("march: MBIST_FAIL 0x%08h", data);
    if (data != expected_fail)
      fail($sformatf("march: MBIST_FAIL 0x%08h, expected 0x%08h", data, expected_fail));
    reg_expect(ADDR_STATUS, {28'h0, expected_fail == 0, 3'b101}, "march: STATUS after the march");
    reg_read32(ADDR_MBIST_CYCLES, data);
    cycles = data;
    $display("FIGURE march_cycles %0d", cycles);
    if (cycles < 1280 || cycles > 5000)
      fail($sformatf("march: MBIST_CYCLES %0d outside 1280 to 5000", cycles));
    if (cycles > done_cycle - req_cycle)
      fail($sformatf("march: MBIST_CYCLES %0d longer than the %0d cycles seen at the port", cycles,
                     done_cycle - req_cycle));
    reg_expect(ADDR_MBIST_CTRL, 32'h0, "march: MBIST_CTRL");
    reg_expect(ADDR_LOCK_COUNT0, 32'h0, "march: lock counts cleared");
    reg_expect(ADDR_LOCK_COUNT1, 32'h0, "march: lock counts cleared");

    // Slices restart from cleared contexts; the stuck slice is checked only for the march result
    if (stuck_slice >= 0 && stuck_macro < 2)
      model_drop(stuck_slice);
    if (stuck_slice != 0) begin
      wait_locked('{0}, '{2}, 20000, "march: slice 0 slot 2 acquired again from a clean searcher");
      wait_cycles(1000);
      expect_tracking(0, 2, "march: after");
    end
    wait_cycles(3000);
    expect_model_locks("march: after");
    for (int slice = 1; slice < 8; slice++)
      if (slice_modeled[slice] && model_locks[slice] == 0)
        fail($sformatf("march: no carrier of slice %0d locked again after the march", slice));

    // No further march was started by the ignored write
    reg_expect(ADDR_STATUS, {28'h0, expected_fail == 0, 3'b101}, "march: STATUS at the end");
    march_drain();
  endtask

  // A slice hands its macros over only after the samples in flight have been written, 4 cycles
  // after their symbol passed e6, while the loop's last update is written at e8. A march started
  // as the last symbol of the lane passes e6 must therefore take longer when that symbol is a sample.
  localparam int DRAIN_SAMPLED = 3;
  localparam int DRAIN_CLAIMED = 4;

  // Send the last symbol at the falling edge of clk that follows the rising edge DRAIN_LEAD cycles
  // before the core's synchronizer first samples the request, which puts it at e6 two cycles before
  // the slice sees bist_mode. That sampling edge is the first rising edge of clk after the reg_clk
  // edge at which the port takes the request, so the placement holds at any core period.
  localparam int DRAIN_LEAD = 5;

  task automatic march_drain_cycles(bit sampled, output int cycles);
    int req_cycle, ack_cycle, polls;
    real take_time;
    logic [31:0] data;

    for (int lane = 0; lane < 8; lane++)
      lane_idle(lane);
    carriers_off();
    wait_cycles(20);
    core_reset(8);
    carrier(0, DRAIN_SAMPLED, 1'b1, 0.07, 70);
    carrier(0, DRAIN_CLAIMED, 1'b1, 0.07, 71);
    slice_write(0, SLOT_ENABLE, (32'h1 << DRAIN_SAMPLED) | (32'h1 << DRAIN_CLAIMED));
    slice_write(0, SLOT_QPSK, 32'hFFFF_FFFF);
    searcher_setup(0, -0.1, 0.05, 4, 1, 32'hFFFF_FFFF);
    pattern_length[0] = 1;
    pattern_position[0] = 0;
    pattern[0][0] = -1;
    lane_on[0] = 1'b1;

    // Claim, landing and a few samples, far from the end of a block
    wait_cycles(2);
    for (int symbol = 0; symbol < 6; symbol++) begin
      reclaim_send(DRAIN_SAMPLED);
      wait_cycles(9);
    end
    wait_cycles(30);

    // Start the march with the lane's last symbol placed at e6 in the last cycle before the drain
    // The request is raised at the next falling edge of reg_clk and taken at the rising edge after it
    @(negedge reg_clk);
    take_time = $realtime + 1.5 * REG_PERIOD_NS;
    fork
      begin
        do @(posedge clk); while ($realtime + DRAIN_LEAD * period_ns <= take_time);
        reclaim_send(sampled ? DRAIN_SAMPLED : DRAIN_CLAIMED);
      end
    join_none
    strict_now = 1'b0;
    history_relax();
    req_raise(1'b1, ADDR_MBIST_CTRL, 32'h1);
    req_cycle = cycle;
    wait_ack();
    ack_cycle = cycle;
    quiet_from[1] = ack_cycle + 16;
    quiet_to[1] = req_cycle + 1280;
    clear_at = ack_cycle + 16;
    clear_config = 1'b0;
    req_release();
    polls = 0;
    do begin
      reg_read32(ADDR_STATUS, data);
      polls++;
    end while (!(data[2] && !data[1]) && polls < 100);
    strict_now = 1'b1;
    reg_read32(ADDR_MBIST_CYCLES, data);
    cycles = data;
  endtask

  task automatic march_drain();
    int with_sample, without_sample;
    march_drain_cycles(1'b0, without_sample);
    march_drain_cycles(1'b1, with_sample);
    $display("cycle %0d: march: MBIST_CYCLES %0d with a sample in flight at the start, %0d without", cycle,
             with_sample, without_sample);
    if (with_sample < without_sample + 2)
      fail($sformatf("march: MBIST_CYCLES %0d with a sample in flight, %0d without, expected at least 2 more",
                     with_sample, without_sample));
  endtask

  // Searcher acquisition

  task automatic run_acquire();
    int lane_list[$], slot_list[$], steps_seen[$], step_index, run_length, order_errors;
    real delta, step_freq;
    logic [31:0] data;

    watchdog_cycles = 300000;
    start_run(16, 4);
    for (int word = 0; word < 32; word++)
      aid_map_image[word] = 0;

    // Lane 0: QPSK at +0.08 with the sweep from -0.1, reported through aid group 1
    carrier(0, 2, 1'b1, 0.08, 21);
    lane_schedule(0, 2, 1, 10);
    slice_write(0, SLOT_ENABLE, 32'h0000_0004);
    slice_write(0, SLOT_QPSK, 32'h0000_0004);
    searcher_setup(0, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    aid_map_set(0, 2, 1);

    // Lane 1: QPSK at -0.03, swept with no peak good enough until the threshold comes down
    carrier(1, 7, 1'b1, -0.03, 22);
    lane_schedule(1, 7, 1, 10);
    slice_write(1, SLOT_ENABLE, 32'h0000_0080);
    slice_write(1, SLOT_QPSK, 32'h0000_0080);
    searcher_setup(1, -0.1, 0.05, 4, 1, 32'hFFFF_FFFF);

    // Lane 2: BPSK at -0.15 returning every 9 cycles, reported through aid group 2
    carrier(2, 11, 1'b0, -0.15, 23);
    lane_schedule(2, 11, 1, 9);
    slice_write(2, SLOT_ENABLE, 32'h0000_0800);
    searcher_setup(2, -0.2, 0.1, 4, 1, PEAK_PER_BLOCK);
    aid_map_set(2, 11, 2);

    // Lane 3: silent carriers hold every position, stop, and a late carrier must still be acquired
    for (int slot = 0; slot < positions; slot++) begin
      carrier(3, slot, 1'b1, 0.0, 40 + slot);
      carrier_amplitude[3][slot] = 0.0;
    end
    lane_schedule(3, 0, positions, (positions + 1 > 9) ? positions + 1 : 9);
    pattern[3][positions] = 20;
    slice_write(3, SLOT_ENABLE, ((32'h1 << positions) - 1) | 32'h0010_0000);
    slice_write(3, SLOT_QPSK, 32'hFFFF_FFFF);
    slice_write(3, SEARCH_TIMEOUT, 32'd600);
    searcher_setup(3, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);

    // Lane 4: two QPSK carriers and one BPSK carrier, every 9 cycles, dwell of two blocks
    carrier(4, 0, 1'b1, -0.11, 24);
    carrier(4, 1, 1'b1, 0.10, 25);
    carrier(4, 2, 1'b0, 0.20, 26);
    lane_schedule(4, 0, 3, 9);
    slice_write(4, SLOT_ENABLE, 32'h0000_0007);
    slice_write(4, SLOT_QPSK, 32'h0000_0003);
    searcher_setup(4, -0.1, 0.05, 4, 2, 2 * PEAK_PER_BLOCK);

    // Lane 5: QPSK at +0.3 with the Doppler window centred on +0.2, so the wrap must use the centre
    carrier(5, 3, 1'b1, 0.30, 27);
    lane_schedule(5, 3, 1, 12);
    slice_write(5, SLOT_ENABLE, 32'h0000_0008);
    slice_write(5, SLOT_QPSK, 32'h0000_0008);
    searcher_setup(5, 0.1, 0.05, 4, 1, PEAK_PER_BLOCK, 0.2);

    aid_map_write();
    reg_write32(ADDR_CONTROL, 32'h1);
    for (int lane = 6; lane < 8; lane++)
      lane_idle(lane);

    watch(0, 2, 1'b1);
    watch(1, 7, 1'b1);
    watch(2, 11, 1'b1);
    watch(3, 20, 1'b1);
    watch(4, 0, 1'b1);
    watch(4, 1, 1'b1);
    watch(4, 2, 1'b1);
    watch(5, 3, 1'b1);
    // Time every step hold and reseed of the swept carriers
    pace_setup(0, -0.1, 0.05, 4, 1, 1, 1'b0);
    pace_carrier(0, 2, 10);
    pace_setup(1, -0.1, 0.05, 4, 1, 1, 1'b0);
    pace_carrier(1, 7, 10);
    pace_setup(2, -0.2, 0.1, 4, 1, 1, 1'b0);
    pace_carrier(2, 11, 9);
    pace_setup(3, -0.1, 0.05, 4, 1, positions, 1'b0);
    pace_carrier(3, 20, (positions + 1 > 9) ? positions + 1 : 9);
    pace_setup(4, -0.1, 0.05, 4, 2, 3, 1'b0);
    for (int slot = 0; slot < 3; slot++)
      pace_carrier(4, slot, 9);
    pace_setup(5, 0.1, 0.05, 4, 1, 1, 1'b0);
    pace_carrier(5, 3, 12);

    plateau_lane = 1;
    plateau_slot = 7;
    plateau_count = 0;
    claim_exact(0);
    claim_exact(1);
    claim_exact(2);
    claim_exact(4);
    claim_exact(5);
    lanes_start();
    $display("cycle %0d: acquire: traffic starts", cycle);

    // Silent carriers take every position
    wait_cycles(600);
    reg_read32(slice_addr(3, SEARCH_STATUS), data);
    if (positions <= 16 && data[15:0] != 16'((32'h1 << positions) - 1))
      fail($sformatf("acquire: busy positions 0x%04h with %0d silent carriers", data[15:0], positions));
    for (int slot = 0; slot < positions; slot++)
      carrier_on[3][slot] = 1'b0;
    carrier(3, 20, 1'b1, 0.05, 30);
    pace_claim_window(3, 20, 600, 600 + pace_claim_bound(3, 0, (positions + 1 > 9) ? positions + 1 : 9));
    $display("cycle %0d: acquire: silent carriers stop, lane 3 slot 20 starts", cycle);

    // Sweep of lane 1: the step frequency seen in the derotated symbols
    wait (plateau_count >= 10 || cycle > 60000);
    steps_seen = {};
    for (int index = 0; index < plateau_count; index++) begin
      if (plateau_length[index] < fft_points - 2) continue;
      if (plateau_length[index] > 2 * fft_points - 1)
        fail($sformatf("acquire: a sweep step held for %0d symbols with a dwell of one %0d-point block",
                       plateau_length[index], fft_points));
      step_freq = carrier_freq[1][7] - plateau_delta[index];
      step_index = $rtoi($floor((step_freq + 0.1) / 0.05 + 0.5));
      if (step_index < 0 || step_index > 3 ||
          wrap_cycle(step_freq - (-0.1 + 0.05 * step_index)) > 0.001 ||
          wrap_cycle(step_freq - (-0.1 + 0.05 * step_index)) < -0.001) begin
        fail($sformatf("acquire: sweep step at %0.4f cycle per symbol is none of the four", step_freq));
        continue;
      end
      steps_seen.push_back(step_index);
      $display("acquire: sweep step %0d held for %0d symbols", step_index, plateau_length[index]);
    end
    order_errors = 0;
    for (int index = 1; index < steps_seen.size(); index++)
      if (steps_seen[index] != (steps_seen[index - 1] + 1) % 4)
        order_errors++;
    if (steps_seen.size() < 6)
      fail($sformatf("acquire: only %0d sweep steps seen", steps_seen.size()));
    else if (order_errors != 0)
      fail("acquire: sweep steps out of order");
    else if (steps_seen[0] != 0)
      fail("acquire: sweep did not start at the first step");

    // Lower the threshold: the next decision reseeds
    slice_write(1, SEARCH_THRESH, PEAK_PER_BLOCK);
    $display("cycle %0d: acquire: lane 1 threshold lowered", cycle);

    lane_list = '{0, 1, 2, 3, 4, 4, 4, 5};
    slot_list = '{2, 7, 11, 20, 0, 1, 2, 3};
    wait_locked(lane_list, slot_list, 60000, "acquire: all carriers locked");
    wait_cycles(2000);
    foreach (lane_list[index])
      expect_tracking(lane_list[index], slot_list[index], "acquire");

    expect_freq(1, 0.08, "acquire: QPSK +0.08 after a sweep from -0.1");
    expect_freq(2, -0.15, "acquire: BPSK -0.15");
    expect_reseeds(0, 1, 1, "acquire");
    expect_reseeds(1, 1, 1, "acquire");
    expect_reseeds(2, 1, 1, "acquire");
    expect_reseeds(3, 1, 1, "acquire");
    expect_reseeds(4, 3, 3, "acquire");
    expect_reseeds(5, 1, 1, "acquire: window centred on +0.2");
    expect_lock_status(0, 32'h0000_0004, "acquire");
    expect_lock_status(3, 32'h0010_0000, "acquire");
    expect_lock_status(4, 32'h0000_0007, "acquire");
    reg_expect(ADDR_LOCK_COUNT0, 32'h0101_0101, "acquire: LOCK_COUNT0");
    expect_lock_status(5, 32'h0000_0008, "acquire");
    reg_expect(ADDR_LOCK_COUNT1, 32'h0000_0103, "acquire: LOCK_COUNT1");
    pace_report("acquire");
    acquire_reclaim();
  endtask

  // A position freed while the last sample of its block is still on its way to the symbol memory is
  // claimed again before that sample is written, in the cycle in which another position's reseed
  // keeps it from posting its step seed. The new carrier must still get its step seed at once.
  localparam int RECLAIM_FREED = 2;
  localparam int RECLAIM_RESEEDED = 5;
  localparam int RECLAIM_NEW = 9;
  localparam int RECLAIM_PERIOD = 10;

  // The reseed is posted 63 cycles after its carrier's last sample passes e6, and the freed
  // position's last sample is written 4 cycles after its own, with the claim between the two
  localparam int RECLAIM_GAP = 57;

  // Send one symbol of a slot on lane 0 at the next falling edge
  task automatic reclaim_send(int slot);
    pattern[0][0] = slot;
    @(posedge clk);
    pattern[0][0] = -1;
  endtask

  task automatic acquire_reclaim();
    for (int lane = 0; lane < 8; lane++)
      lane_idle(lane);
    carriers_off();
    wait_cycles(20);
    core_reset(8);

    carrier(0, RECLAIM_FREED, 1'b1, 0.03, 60);
    carrier(0, RECLAIM_RESEEDED, 1'b1, -0.095, 61);
    carrier(0, RECLAIM_NEW, 1'b1, 0.11, 62);
    slice_write(0, SLOT_ENABLE, (32'h1 << RECLAIM_FREED) | (32'h1 << RECLAIM_RESEEDED) | (32'h1 << RECLAIM_NEW));
    slice_write(0, SLOT_QPSK, 32'hFFFF_FFFF);
    searcher_setup(0, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    pace_setup(0, -0.1, 0.05, 4, 1, 3, 1'b0);
    pace_carrier(0, RECLAIM_NEW, RECLAIM_PERIOD);
    watch(0, RECLAIM_NEW, 1'b0);
    pattern_length[0] = 1;
    pattern_position[0] = 0;
    pattern[0][0] = -1;
    lane_on[0] = 1'b1;
    $display("cycle %0d: acquire: slots %0d and %0d searched, slot %0d to be freed at its last sample", cycle,
             RECLAIM_FREED, RECLAIM_RESEEDED, RECLAIM_FREED);

    // Both carriers up to the last sample of their first block
    wait_cycles(2);
    for (int symbol = 0; symbol < fft_points + 1; symbol++) begin
      reclaim_send(RECLAIM_FREED);
      wait_cycles(RECLAIM_PERIOD / 2 - 1);
      reclaim_send(RECLAIM_RESEEDED);
      wait_cycles(RECLAIM_PERIOD / 2 - 1);
    end
    slice_write(0, SLOT_ENABLE, (32'h1 << RECLAIM_RESEEDED) | (32'h1 << RECLAIM_NEW));
    wait_cycles(100);

    // The last samples, placed so that the reseed is posted in the cycle in which the freed
    // position's last sample is written
    reclaim_send(RECLAIM_RESEEDED);
    wait_cycles(RECLAIM_GAP - 1);
    reclaim_send(RECLAIM_FREED);
    wait_cycles(1);
    pace_claim_window(0, RECLAIM_NEW, 0, pace_claim_bound(0, 0, RECLAIM_PERIOD));
    lane_schedule(0, 0, 0, RECLAIM_PERIOD);
    pattern[0][0] = RECLAIM_NEW;
    pattern[0][RECLAIM_PERIOD / 2] = RECLAIM_RESEEDED;
    wait_cycles(600);
    if (pace_claimed[0][RECLAIM_NEW] < 0)
      fail($sformatf("acquire: lane 0 slot %0d never held at the first sweep step", RECLAIM_NEW));
  endtask

  // Doppler aid

  task automatic run_aid();
    int members_lane[$], members_slot[$], members_group[$], reporter_lane[16], reporter_slot[16];
    int lane_list[$], slot_list[$], slice4_period, slice4_carriers;
    real group_freq[16];
    logic [31:0] data, mask4, members0;

    watchdog_cycles = 400000;
    start_run(16, 4);
    for (int word = 0; word < 32; word++)
      aid_map_image[word] = 0;

    // Lanes 0 and 1: identical reporters of groups 1 and 2, so that both lock in one cycle
    group_freq[1] = 0.06;
    group_freq[2] = 0.06;
    for (int lane = 0; lane < 2; lane++) begin
      carrier(lane, 0, 1'b1, 0.06, 100);
      lane_schedule(lane, 0, 1, 10);
      slice_write(lane, SLOT_ENABLE, 32'h1);
      slice_write(lane, SLOT_QPSK, 32'h1);
      searcher_setup(lane, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    end
    aid_map_set(0, 0, 1);
    aid_map_set(1, 0, 2);
    reporter_lane[1] = 0; reporter_slot[1] = 0;
    reporter_lane[2] = 1; reporter_slot[2] = 0;

    // Lane 6: reporters of groups 3 and 4 (BPSK, one rate and a quarter of it), 5 and 6 (QPSK)
    group_freq[3] = 0.05;
    group_freq[4] = 0.20;
    group_freq[5] = -0.07;
    group_freq[6] = 0.045;
    carrier(6, 1, 1'b0, group_freq[3], 61);
    carrier(6, 2, 1'b0, group_freq[4], 62);
    carrier(6, 5, 1'b1, group_freq[5], 65);
    carrier(6, 6, 1'b1, group_freq[6], 66);
    lane_schedule(6, 0, 0, 40);
    for (int position = 0; position < 40; position += 10) begin
      pattern[6][position] = 1;
      pattern[6][position + 1] = 5;
      pattern[6][position + 2] = 6;
    end
    pattern[6][3] = 2;
    slice_write(6, SLOT_ENABLE, 32'h0000_0066);
    slice_write(6, SLOT_QPSK, 32'h0000_0060);
    searcher_setup(6, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    aid_map_set(6, 1, 3);
    aid_map_set(6, 2, 4);
    aid_map_set(6, 5, 5);
    aid_map_set(6, 6, 6);
    reporter_lane[3] = 6; reporter_slot[3] = 1;
    reporter_lane[4] = 6; reporter_slot[4] = 2;
    reporter_lane[5] = 6; reporter_slot[5] = 5;
    reporter_lane[6] = 6; reporter_slot[6] = 6;

    // Lanes 2 and 3: members of groups 1 to 4 with no searcher; slot 4 of lane 2 is in group 1 but not enabled
    for (int lane = 2; lane < 4; lane++) begin
      carrier(lane, 0, 1'b1, group_freq[1], 200 + 10 * lane);
      carrier(lane, 1, 1'b1, group_freq[2], 201 + 10 * lane);
      carrier(lane, 2, 1'b0, group_freq[3], 202 + 10 * lane);
      carrier(lane, 3, 1'b0, group_freq[4], 203 + 10 * lane);
      lane_schedule(lane, 0, 0, 40);
      for (int position = 0; position < 40; position += 10) begin
        pattern[lane][position] = 0;
        pattern[lane][position + 1] = 1;
        pattern[lane][position + 2] = 2;
        pattern[lane][position + 3] = (lane == 2) ? 4 : -1;
      end
      pattern[lane][5] = 3;
      model_drop(lane);
      slice_write(lane, SLOT_ENABLE, 32'h0000_000F);
      slice_write(lane, SLOT_QPSK, 32'h0000_0003);
      slice_write(lane, LOOP_GAIN, GAIN_SEARCHED);
      slice_write(lane, LOCK_COUNT, COUNT_SEARCHED);
      for (int group = 1; group <= 4; group++) begin
        aid_map_set(lane, group - 1, group);
        members_lane.push_back(lane);
        members_slot.push_back(group - 1);
        members_group.push_back(group);
      end
    end
    carrier(2, 4, 1'b1, group_freq[1], 240);
    aid_map_set(2, 4, 1);
    exact_left[2][4] = EXACT_ALWAYS;

    // Lane 4: every position searches a member of group 6 on a long dwell when the aid arrives
    slice4_carriers = positions + 4;
    slice4_period = (slice4_carriers > 9) ? slice4_carriers : 9;
    lane_schedule(4, 0, slice4_carriers, slice4_period);
    for (int slot = 0; slot < positions; slot++) begin
      carrier(4, slot, 1'b1, group_freq[6], 400 + slot);
      aid_map_set(4, slot, 6);
      members_lane.push_back(4);
      members_slot.push_back(slot);
      members_group.push_back(6);
    end
    carrier(4, positions, 1'b1, -0.1, 420);
    carrier(4, positions + 1, 1'b1, -0.03, 421);
    carrier(4, positions + 2, 1'b1, 0.07, 422);
    carrier(4, positions + 3, 1'b1, 0.11, 423);
    mask4 = (32'h1 << slice4_carriers) - 1;
    slice_write(4, SLOT_ENABLE, mask4);
    slice_write(4, SLOT_QPSK, mask4);
    searcher_setup(4, -0.1, 0.05, 4, 16, 16 * PEAK_PER_BLOCK);

    // Lane 5: five carriers lock first, then slot 5 is the only unlocked carrier
    for (int slot = 0; slot < 5; slot++)
      carrier(5, slot, 1'b1, 0.002 * (slot - 2), 500 + slot);
    carrier(5, 5, 1'b1, 0.1, 505);
    carrier_on[5][5] = 1'b0;
    lane_schedule(5, 0, 6, 9);
    slice_write(5, SLOT_ENABLE, 32'h0000_003F);
    slice_write(5, SLOT_QPSK, 32'h0000_003F);
    searcher_setup(5, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);

    // Lane 7: 31 members of group 5 while the searcher keeps stepping
    for (int slot = 0; slot < 31; slot++) begin
      carrier(7, slot, 1'b1, group_freq[5], 700 + slot);
      aid_map_set(7, slot, 5);
      members_lane.push_back(7);
      members_slot.push_back(slot);
      members_group.push_back(5);
    end
    lane_schedule(7, 0, 31, 32);
    slice_write(7, SLOT_ENABLE, 32'h7FFF_FFFF);
    slice_write(7, SLOT_QPSK, 32'h7FFF_FFFF);
    searcher_setup(7, -0.1, 0.05, 4, 1, 32'hFFFF_FFFF);

    aid_map_write();
    reg_write32(ADDR_CONTROL, 32'h1);

    for (int group = 1; group <= 6; group++)
      watch(reporter_lane[group], reporter_slot[group], 1'b1);
    foreach (members_lane[index])
      watch(members_lane[index], members_slot[index], 1'b1);
    for (int slot = positions; slot < slice4_carriers; slot++)
      watch(4, slot, 1'b1);
    for (int slot = 0; slot < 6; slot++)
      watch(5, slot, 1'b1);
    claim_exact(0);
    claim_exact(1);
    claim_exact(5);
    claim_exact(6);
    lanes_start();
    $display("cycle %0d: aid: traffic starts", cycle);

    // Two reports in one cycle
    wait_locked('{0, 1}, '{0, 0}, 20000, "aid: reporters of groups 1 and 2");
    if (watch_lock_cycle[0][0] != watch_lock_cycle[1][0])
      fail($sformatf("aid: reporters of groups 1 and 2 locked in cycles %0d and %0d, not together",
                     watch_lock_cycle[0][0], watch_lock_cycle[1][0]));

    // The only unlocked carrier
    wait_locked('{5, 5, 5, 5, 5}, '{0, 1, 2, 3, 4}, 20000, "aid: lane 5 carriers before slot 5");
    carrier(5, 5, 1'b1, 0.1, 505);
    $display("cycle %0d: aid: lane 5 slot 5 starts as the only unlocked carrier", cycle);

    // Everything locks
    lane_list = {};
    slot_list = {};
    for (int group = 1; group <= 6; group++) begin
      lane_list.push_back(reporter_lane[group]);
      slot_list.push_back(reporter_slot[group]);
    end
    foreach (members_lane[index]) begin
      lane_list.push_back(members_lane[index]);
      slot_list.push_back(members_slot[index]);
    end
    for (int slot = positions; slot < slice4_carriers; slot++) begin
      lane_list.push_back(4);
      slot_list.push_back(slot);
    end
    lane_list.push_back(5);
    slot_list.push_back(5);
    wait_locked(lane_list, slot_list, 120000, "aid: every carrier locked");
    wait_cycles(1500);
    foreach (lane_list[index])
      expect_tracking(lane_list[index], slot_list[index], "aid");

    // Members locked only after their group's report
    foreach (members_lane[index])
      if (watch_lock_cycle[members_lane[index]][members_slot[index]] <
          watch_lock_cycle[reporter_lane[members_group[index]]][reporter_slot[members_group[index]]])
        fail($sformatf("aid: lane %0d slot %0d locked before its group %0d was reported",
                       members_lane[index], members_slot[index], members_group[index]));

    for (int group = 1; group <= 6; group++)
      expect_freq(group, group_freq[group], "aid");
    reg_expect(12'(ADDR_AID_FREQ + 7), 32'h0, "aid: unused group");

    expect_reseeds(0, 1, 1, "aid");
    expect_reseeds(1, 1, 1, "aid");
    expect_reseeds(4, 4, 4, "aid: freed positions reused only for their own carriers");
    expect_reseeds(5, 2, 6, "aid: slot 5 handed to the loop once");
    expect_reseeds(6, 4, 4, "aid");
    expect_reseeds(7, 0, 0, "aid: burst of 31 seeds");
    expect_lock_status(2, 32'h0000_000F, "aid");
    expect_lock_status(3, 32'h0000_000F, "aid");
    expect_lock_status(4, mask4, "aid");
    expect_lock_status(5, 32'h0000_003F, "aid");
    expect_lock_status(6, 32'h0000_0066, "aid");
    expect_lock_status(7, 32'h7FFF_FFFF, "aid");
    reg_expect(ADDR_LOCK_COUNT0, {8'd4, 8'd4, 8'd1, 8'd1}, "aid: LOCK_COUNT0");
    reg_expect(ADDR_LOCK_COUNT1, {8'd31, 8'd4, 8'd6, 8'(slice4_carriers)}, "aid: LOCK_COUNT1");

    // Slice 0 without its searcher: every slot at one frequency, half of them in a new group
    watchdog_cycles = cycle + 150000;
    group_freq[7] = 0.08;
    slice_write(0, SEARCH_CTRL, 32'h0);
    searcher_on[0] = 1'b0;

    // Put slots s and s ^ 4 on opposite sides of the group for every s but 0, so that a seed landing
    // in the wrong slot shows as a missing or an extra lock. Slot 0 stays the locked reporter of group 1.
    members0 = 32'h0F0F_0F1E;
    slice_write(0, SLOT_QPSK, 32'hFFFF_FFFF);
    slice_write(0, SLOT_ENABLE, 32'hFFFF_FFFF);
    for (int slot = 1; slot < 32; slot++) begin
      carrier(0, slot, 1'b1, group_freq[7], 800 + slot);
      aid_map_set(0, slot, members0[slot] ? 7 : 0);
      watch(0, slot, 1'b1);
    end
    aid_map_write();
    lane_reschedule(0, 0, 32, 32);
    $display("cycle %0d: aid: slice 0 members of group 7 are slots with mask 0x%08h", cycle, members0);
    wait_cycles(3000);

    // Reporter of group 7 found by the searcher of slice 1
    slice_write(1, SLOT_QPSK, 32'h3);
    slice_write(1, SLOT_ENABLE, 32'h3);
    aid_map_set(1, 1, 7);
    aid_map_write();
    carrier(1, 1, 1'b1, group_freq[7], 150);
    watch(1, 1, 1'b1);
    lane_reschedule(1, 0, 2, 10);
    lane_list = {1};
    slot_list = {1};
    for (int slot = 1; slot < 32; slot++)
      if (members0[slot]) begin
        lane_list.push_back(0);
        slot_list.push_back(slot);
      end
    wait_locked(lane_list, slot_list, 30000, "aid: reporter and slice 0 members of group 7");
    wait_cycles(3000);
    foreach (lane_list[index])
      expect_tracking(lane_list[index], slot_list[index], "aid: group 7");

    // Members after the report, the other slots never seeded
    for (int slot = 1; slot < 32; slot++) begin
      if (members0[slot]) begin
        if (watch_locked[0][slot] && watch_lock_cycle[0][slot] < watch_lock_cycle[1][1])
          fail($sformatf("aid: lane 0 slot %0d locked before group 7 was reported", slot));
      end else begin
        if (watch_locked[0][slot])
          fail($sformatf("aid: lane 0 slot %0d is outside group 7 but locked", slot));
        else if (wrap_cycle(watch_delta[0][slot] - group_freq[7]) > 0.02 ||
                 wrap_cycle(watch_delta[0][slot] - group_freq[7]) < -0.02)
          fail($sformatf("aid: lane 0 slot %0d is outside group 7 but turns %0.4f cycle per symbol",
                         slot, watch_delta[0][slot]));
      end
    end
    expect_freq(7, group_freq[7], "aid");
    expect_lock_status(0, members0 | 32'h1, "aid: group 7");
  endtask

  // Aided carriers handed straight back to the searcher

  localparam int HANDOVER_FILLERS = 6;
  localparam int HANDOVER_MEMBERS = 10;
  localparam int HANDOVER_REPORTS = 6;
  localparam int HANDOVER_TIMEOUT = 300;

  // The first report is placed from the landing of a step seed on the member in the last position of
  // slice 1, as its lane shows it, so that its aid seed arrives while that member's block is in the
  // engine and lands before the block has left it. Register accesses end at a core cycle that follows
  // the core period, so a count from the last of them would not hold that placement.
  localparam int HANDOVER_LEAD = 30;
  localparam int HANDOVER_REPORT_PERIOD = 10;

  // Later reports come after the handover of the one before
  localparam int HANDOVER_DELAY = 90;

  // Wait for the next landing of a step seed on one member, seen at its lane
  task automatic handover_next_landing(int lane, int slot, int limit, output bit done);
    int previous, waited;
    previous = handover_landed[lane][slot];
    waited = 0;
    while (handover_landed[lane][slot] == previous && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    done = (handover_landed[lane][slot] != previous);
    if (!done)
      fail($sformatf("handover: no step seed landed on lane %0d slot %0d within %0d cycles", lane, slot, limit));
  endtask

  // Check from the ports that the aid seed of the last member met its block in the engine. The block
  // holds the N symbols after the one that took the step seed, whose rate shows from the second
  // symbol after it. The reporter's lock flag shows on the symbol after the update that reported.
  function automatic void handover_check_placement(int lane, int slot, int landed, int lock_cycle);
    int return_period, last_sample, block_end, report_edge, arrival, taking, report_earliest;
    return_period = 19 + 2 * lane;
    last_sample = landed - LANE_LATENCY + (fft_points - 2) * return_period;
    block_end = last_sample + 9;
    report_edge = lock_cycle - HANDOVER_REPORT_PERIOD;
    arrival = report_edge + 5 + slot;
    taking = last_sample;
    while (taking + 9 <= arrival)
      taking += return_period;
    report_earliest = block_end + 5 + 2 * fft_points + 3 * $clog2(fft_points) + 8;
    $display("cycle %0d: handover: lane %0d slot %0d: last sample at e6 in %0d, aid seed at %0d, taken by the symbol written back at %0d, block reported from %0d",
             cycle, lane, slot, block_end, arrival, taking + LANE_LATENCY, report_earliest);
    if (arrival <= block_end + 4 || taking + LANE_LATENCY >= report_earliest)
      fail($sformatf("handover: the aid seed of lane %0d slot %0d arrives at %0d, outside its block's time in the engine (written at %0d, reported from %0d)",
                     lane, slot, arrival, block_end + 4, report_earliest));
  endfunction

  // Wait until every member is armed (reports < 0) or has been handed over the given number of times
  task automatic handover_wait(int reports, int limit, string what, output bit done);
    int waited, open_count;
    waited = 0;
    do begin
      wait_cycles(100);
      waited += 100;
      open_count = 0;
      for (int lane = 1; lane < 8; lane++)
        for (int slot = HANDOVER_FILLERS; slot < HANDOVER_FILLERS + HANDOVER_MEMBERS; slot++)
          if ((reports < 0) ? (handover_state[lane][slot] != HANDOVER_ARMED)
                            : (handover_count[lane][slot] < reports))
            open_count++;
    end while (open_count > 0 && waited < limit);
    done = (open_count == 0);
    if (!done)
      fail($sformatf("handover: %0d members %s", open_count, what));
  endtask

  task automatic run_handover();
    real first, size;
    logic [31:0] slots;
    bit done;
    int landed, last_member;

    watchdog_cycles = 60000;
    start_run(16, 4);
    for (int word = 0; word < 32; word++)
      aid_map_image[word] = 0;

    // Slices 1 to 7: silent fillers take the low positions, so that the ten QPSK members of group 1
    // that follow hold the top ones. No settle count after a seed.
    first = -0.09375;
    size = 0.0625;
    slots = (32'h1 << (HANDOVER_FILLERS + HANDOVER_MEMBERS)) - 1;
    last_member = HANDOVER_FILLERS + HANDOVER_MEMBERS - 1;
    for (int lane = 1; lane < 8; lane++) begin
      lane_schedule(lane, 0, HANDOVER_FILLERS + HANDOVER_MEMBERS, 19 + 2 * lane);
      for (int slot = 0; slot < HANDOVER_FILLERS; slot++) begin
        carrier(lane, slot, 1'b1, 0.0, 1400 + 32 * lane + slot);
        carrier_amplitude[lane][slot] = 0.0;
      end
      for (int slot = HANDOVER_FILLERS; slot < HANDOVER_FILLERS + HANDOVER_MEMBERS; slot++) begin
        carrier(lane, slot, 1'b1, 0.0, 1500 + 32 * lane + slot);
        aid_map_set(lane, slot, 1);
        watch(lane, slot, 1'b0);
        handover_watch[lane][slot] = 1'b1;
        handover_group[lane][slot] = 0.0;
      end
      sweep_start_freq[lane] = first;
      sweep_size[lane] = size;
      sweep_steps[lane] = 4;
      slice_write(lane, SLOT_ENABLE, slots);
      slice_write(lane, SLOT_QPSK, slots);
      slice_write(lane, SEARCH_TIMEOUT, HANDOVER_TIMEOUT);
      searcher_setup(lane, first, size, 4, 1, 32'hFFFF_FFFF);
      slice_write(lane, LOCK_COUNT, 32'h0000_0010);
      claim_exact(lane);
    end

    // Time every full step hold of the members
    for (int lane = 1; lane < 8; lane++) begin
      pace_setup(lane, first, size, 4, 1, HANDOVER_FILLERS + HANDOVER_MEMBERS, 1'b1);
      for (int slot = HANDOVER_FILLERS; slot < HANDOVER_FILLERS + HANDOVER_MEMBERS; slot++)
        pace_carrier(lane, slot, 19 + 2 * lane);
    end

    // Slice 0 reports group 1 from one new carrier a report, which its loop locks alone. The later
    // reporters are members as well and take the aid seeds of the earlier reports.
    model_drop(0);
    lane_schedule(0, 0, HANDOVER_REPORTS, HANDOVER_REPORT_PERIOD);
    slice_write(0, SLOT_ENABLE, (32'h1 << HANDOVER_REPORTS) - 1);
    slice_write(0, SLOT_QPSK, (32'h1 << HANDOVER_REPORTS) - 1);
    for (int slot = 0; slot < HANDOVER_REPORTS; slot++)
      aid_map_set(0, slot, 1);
    aid_map_write();
    reg_write32(ADDR_CONTROL, 32'h1);
    lanes_start();
    $display("cycle %0d: handover: %0d fillers and %0d members searched in each of slices 1 to 7", cycle,
             HANDOVER_FILLERS, HANDOVER_MEMBERS);

    // Every position busy, then the fillers stop and time out, which leaves free positions below
    wait_cycles(600);
    for (int lane = 1; lane < 8; lane++) begin
      reg_read32(slice_addr(lane, SEARCH_STATUS), slots);
      if (slots[15:0] != 16'hFFFF)
        fail($sformatf("handover: slice %0d SEARCH_STATUS 0x%08h with 16 carriers searched", lane, slots));
    end
    handover_wait(-1, 5000, "never searched a full step", done);
    if (!done) return;
    for (int lane = 1; lane < 8; lane++)
      for (int slot = 0; slot < HANDOVER_FILLERS; slot++)
        carrier_on[lane][slot] = 1'b0;
    wait_cycles(HANDOVER_TIMEOUT + 200);
    for (int lane = 1; lane < 8; lane++) begin
      reg_read32(slice_addr(lane, SEARCH_STATUS), slots);
      if (slots[15:0] != 16'hFFC0)
        fail($sformatf("handover: slice %0d SEARCH_STATUS 0x%08h after the fillers stopped", lane, slots));
    end

    // Each later report reaches the members 80 cycles later in their search than the one before.
    // Every member is aided once a report and claimed again at the aid seed's own write-back.
    for (int report = 1; report <= HANDOVER_REPORTS; report++) begin
      handover_wait(-1, 5000, "never searched a full step", done);
      if (!done) return;
      if (report == 1) begin
        handover_next_landing(1, last_member, 2000, done);
        if (!done) return;
        landed = handover_landed[1][last_member];
        wait_cycles(HANDOVER_LEAD);
      end else begin
        wait_cycles(HANDOVER_DELAY + 80 * report);
      end
      carrier(0, report - 1, 1'b1, 0.0, 1490 + report);
      watch(0, report - 1, 1'b1);
      $display("cycle %0d: handover: reporter %0d of group 1 starts", cycle, report);
      wait_locked('{0}, '{report - 1}, 5000, "handover: reporter locked");
      if (report == 1)
        handover_check_placement(1, last_member, landed, watch_lock_cycle[0][0]);
      handover_wait(report, 5000, "not handed back to the searcher after the report", done);
      if (!done) return;
    end
    expect_freq(1, 0.0, "handover");
    handover_leave_search();
  endtask

  // The fillers return and take the free positions, and sixteen more carriers wait for them. When
  // the first sixteen slots are disabled, each one's next write-back reports that it left search,
  // which frees its position at once. The idle timeout is back at its reset value, so a position that
  // waits for it instead shows up late.
  localparam int LEAVE_FIRST = HANDOVER_FILLERS + HANDOVER_MEMBERS;
  localparam int LEAVE_PERIOD = 32;

  task automatic handover_leave_search();
    logic [31:0] data;

    for (int lane = 1; lane < 8; lane++) begin
      slice_write(lane, SEARCH_TIMEOUT, 32'h1000);
      for (int slot = 0; slot < HANDOVER_FILLERS; slot++)
        carrier_on[lane][slot] = 1'b1;
    end
    wait_cycles(200);
    for (int lane = 1; lane < 8; lane++) begin
      reg_read32(slice_addr(lane, SEARCH_STATUS), data);
      if (data[15:0] != 16'hFFFF)
        fail($sformatf("handover: slice %0d SEARCH_STATUS 0x%08h after the fillers returned", lane, data));
    end

    // QPSK carriers at +0.11 on the other sixteen slots, which the loop alone does not lock
    for (int lane = 1; lane < 8; lane++) begin
      pace_setup(lane, sweep_start_freq[lane], sweep_size[lane], 4, 1, 16, 1'b0);
      slice_write(lane, SLOT_QPSK, 32'hFFFF_FFFF);
      slice_write(lane, SLOT_ENABLE, 32'hFFFF_FFFF);
      for (int slot = 0; slot < LEAVE_FIRST; slot++) begin
        handover_watch[lane][slot] = 1'b0;
        pace_watch[lane][slot] = 1'b0;
      end
      for (int slot = LEAVE_FIRST; slot < 32; slot++) begin
        carrier(lane, slot, 1'b1, 0.11, 1600 + 32 * lane + slot);
        watch(lane, slot, 1'b0);
        pace_carrier(lane, slot, LEAVE_PERIOD);
      end
      // Pause the lane before the new pattern, so that no slot returns within 9 cycles
      lane_on[lane] = 1'b0;
      wait_cycles(9);
      lane_schedule(lane, 0, 32, LEAVE_PERIOD);
      lane_on[lane] = 1'b1;
    end
    wait_cycles(600);
    for (int lane = 1; lane < 8; lane++)
      for (int slot = LEAVE_FIRST; slot < 32; slot++)
        if (pace_on_steps[lane][slot])
          fail($sformatf("handover: lane %0d slot %0d swept while every position was busy", lane, slot));
    $display("cycle %0d: handover: every position busy, slots %0d to 31 wait in slices 1 to 7", cycle, LEAVE_FIRST);

    // Free every position: the waiting carriers are claimed at their next write-backs
    for (int lane = 1; lane < 8; lane++) begin
      for (int slot = LEAVE_FIRST; slot < 32; slot++)
        pace_claim_window(lane, slot, 0, 100000);
      slice_write(lane, SLOT_ENABLE, 32'hFFFF_0000);
      for (int slot = LEAVE_FIRST; slot < 32; slot++)
        pace_claim_high[lane][slot] = cycle + pace_claim_bound(lane, LEAVE_PERIOD, LEAVE_PERIOD);
    end
    wait_cycles(1500);
    for (int lane = 1; lane < 8; lane++)
      for (int slot = LEAVE_FIRST; slot < 32; slot++)
        if (pace_claimed[lane][slot] < 0)
          fail($sformatf("handover: lane %0d slot %0d never held at the first sweep step", lane, slot));
    pace_report("handover");
  endtask

  // Aid seeds against the unlocking of a carrier

  localparam int ARRIVAL_REPORTERS = 11;
  localparam int ARRIVAL_TRIALS = 7;
  localparam int ARRIVAL_FIRST_REPORTER = 16;
  localparam int ARRIVAL_FIRST_TARGET = 20;
  localparam int ARRIVAL_FIRST_PROBE = 28;
  localparam int ARRIVAL_FILLERS = 3;
  localparam int ARRIVAL_DWELL = 2;

  // Send exactly one symbol of a slot in the given cycle; the lane is otherwise quiet
  task automatic arrival_send(int lane, int slot, int at_cycle);
    if (at_cycle <= cycle) begin
      fail($sformatf("arrival: symbol of lane %0d slot %0d due in cycle %0d, already past", lane, slot, at_cycle));
      return;
    end
    wait (cycle == at_cycle);
    carrier_on[lane][slot] = 1'b1;
    lane_schedule(lane, slot, 1, 1);
    lane_on[lane] = 1'b1;
    wait (cycle == at_cycle + 1);
    lane_on[lane] = 1'b0;
  endtask

  // Apply the seed rule to the model for the symbol driven in the given cycle
  task automatic arrival_land(int lane, int slot, int at_cycle, logic [15:0] seed);
    context_t earlier;
    wait (cycle == at_cycle + LANE_LATENCY);
    earlier = contexts[lane][slot];
    wait (cycle == at_cycle + LANE_LATENCY + 1);
    contexts[lane][slot].phase = (earlier.phase + (earlier.freq >> 2)) & 32'h3F_FFFF;
    contexts[lane][slot].freq = {seed, 8'h00};
    contexts[lane][slot].locked = 1'b0;
    contexts[lane][slot].count = 0;
    model_locks[lane][slot] = 1'b0;
  endtask

  // Edge at which the seed of a member slot arrives, from the write-back edges of the reports and the
  // walker rules; the walkers are idle before the first report
  function automatic int arrival_edge(int report_edge[$], int report_group[$], int group, int slot);
    bit pending[16], busy, start, reported;
    int walk_slot, next_group, first;
    pending = '{default: 0};
    busy = 1'b0;
    walk_slot = 0;
    reported = 1'b0;
    first = report_edge[0];
    foreach (report_edge[index])
      if (report_edge[index] < first) first = report_edge[index];
    for (int edge_index = first; edge_index < first + 600; edge_index++) begin
      next_group = 0;
      for (int g = 15; g > 0; g--)
        if (pending[g]) next_group = g;
      start = (!busy || walk_slot == 31) && next_group != 0;
      if (start) begin
        if (next_group == group && reported)
          return edge_index + 1 + 3 + slot;
        pending[next_group] = 1'b0;
        busy = 1'b1;
        walk_slot = 0;
      end else if (busy) begin
        busy = (walk_slot != 31);
        walk_slot++;
      end
      foreach (report_edge[index])
        if (report_edge[index] == edge_index) begin
          pending[report_group[index]] = 1'b1;
          if (report_group[index] == group) reported = 1'b1;
        end
    end
    return -1;
  endfunction

  // The next update of a reporter that is held back locks its carrier
  function automatic bit arrival_armed(int lane, int slot);
    context_t ctx;
    int needed;
    ctx = contexts[lane][slot];
    needed = (loop_config[lane].lock_count == 0) ? 1 : loop_config[lane].lock_count;
    return !ctx.locked && ctx.level > loop_config[lane].lock_thresh && ctx.count + 1 >= needed;
  endfunction

  task automatic run_aid_arrival();
    int trial_first[ARRIVAL_TRIALS], trial_reports[ARRIVAL_TRIALS], trial_target[ARRIVAL_TRIALS];
    int trial_offset[ARRIVAL_TRIALS], report_group[ARRIVAL_REPORTERS];
    int edges[$], groups[$], waited, armed, locked, first_cycle, target_cycle, arrival, slot, reporter;
    int target_group, filler_slot, searched_slot, fresh_slot, probe_cycle;
    logic [15:0] report_freq[ARRIVAL_REPORTERS], seed;
    logic [31:0] data, targets, reporters;

    watchdog_cycles = cycle + 30000;
    for (int lane = 0; lane < 8; lane++)
      lane_idle(lane);
    carriers_off();
    for (int lane = 0; lane < 8; lane++)
      for (int slot_index = 0; slot_index < 32; slot_index++) begin
        watch_on[lane][slot_index] = 1'b0;
        handover_watch[lane][slot_index] = 1'b0;
      end
    for (int word = 0; word < 32; word++)
      aid_map_image[word] = 0;
    wait_cycles(20);
    core_reset(8);
    $display("cycle %0d: arrival: core reset for the aid arrival trials", cycle);

    // Trial 0 seeds four fresh slots of a searched slice. Trials 1 to 4 unlock a target with its aid
    // seed arriving at e6, e7, e8 and e8 + 1 of that update, from an idle walker. Trials 5 and 6 do
    // the same at e8 and e8 + 1 behind two other walks, one of them for a lower group.
    trial_first = '{0, 1, 2, 3, 4, 5, 8};
    trial_reports = '{1, 1, 1, 1, 1, 3, 3};
    trial_target = '{-1, 20, 21, 22, 23, 24, 25};
    trial_offset = '{0, 0, 1, 2, 3, 2, 3};
    report_group = '{1, 2, 3, 4, 5, 10, 12, 11, 13, 15, 14};

    // Reporters in slice 5 and targets in slice 4, both on the loop alone
    reporters = ((32'h1 << ARRIVAL_REPORTERS) - 1) << ARRIVAL_FIRST_REPORTER;
    targets = 32'h3F << ARRIVAL_FIRST_TARGET;
    slice_write(5, SLOT_ENABLE, reporters);
    slice_write(5, SLOT_QPSK, reporters);
    slice_write(4, SLOT_ENABLE, targets);
    slice_write(4, SLOT_QPSK, targets);
    lane_schedule(5, ARRIVAL_FIRST_REPORTER, ARRIVAL_REPORTERS, 24);
    lane_schedule(4, ARRIVAL_FIRST_TARGET, 6, 16);
    for (int index = 0; index < ARRIVAL_REPORTERS; index++) begin
      carrier(5, ARRIVAL_FIRST_REPORTER + index, 1'b1, 0.004, 5100 + index);
      aid_map_set(5, ARRIVAL_FIRST_REPORTER + index, report_group[index]);
    end
    for (int trial = 1; trial < ARRIVAL_TRIALS; trial++) begin
      carrier(4, trial_target[trial], 1'b1, -0.004, 5200 + trial);
      aid_map_set(4, trial_target[trial], report_group[trial_first[trial] + trial_reports[trial] - 1]);
    end
    for (int slot_index = ARRIVAL_FIRST_PROBE; slot_index < 32; slot_index++)
      aid_map_set(6, slot_index, 1);

    // Slice 6 searches with a settle count; its four fresh members see nothing before their aid seed
    slice_write(6, SLOT_ENABLE, 32'hF000_0000);
    slice_write(6, SLOT_QPSK, 32'hF000_0000);
    searcher_setup(6, -0.1, 0.05, 4, 1, PEAK_PER_BLOCK);
    for (int slot_index = ARRIVAL_FIRST_PROBE; slot_index < 32; slot_index++) begin
      carrier(6, slot_index, 1'b1, 0.004, 5300 + slot_index);
      carrier_on[6][slot_index] = 1'b0;
      exact_left[6][slot_index] = EXACT_ALWAYS;
    end

    // Slice 0 searches on a dwell of two blocks: silent fillers hold positions 0 to 2, a carrier is
    // reseeded from position 3, and a fresh carrier then takes that position
    filler_slot = 16;
    searched_slot = filler_slot + ARRIVAL_FILLERS;
    fresh_slot = searched_slot + 1;
    slice_write(0, SLOT_ENABLE, 32'h1F << filler_slot);
    slice_write(0, SLOT_QPSK, 32'h1F << filler_slot);
    searcher_setup(0, -0.1, 0.05, 4, ARRIVAL_DWELL, ARRIVAL_DWELL * PEAK_PER_BLOCK);
    for (int index = 0; index < ARRIVAL_FILLERS; index++) begin
      carrier(0, filler_slot + index, 1'b1, 0.0, 5400 + index);
      carrier_amplitude[0][filler_slot + index] = 0.0;
    end
    carrier(0, searched_slot, 1'b1, -0.08, 5410);
    lane_schedule(0, filler_slot, 5, 10);
    claim_exact(0);
    lanes_start();
    $display("cycle %0d: arrival: reporters, targets and slice 0 start", cycle);

    // Hold each reporter back one update before it locks, and stop slice 4 once every target is locked
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      armed = 0;
      locked = 0;
      for (int index = 0; index < ARRIVAL_REPORTERS; index++) begin
        slot = ARRIVAL_FIRST_REPORTER + index;
        if (carrier_on[5][slot] && arrival_armed(5, slot))
          carrier_on[5][slot] = 1'b0;
        if (!carrier_on[5][slot]) armed++;
      end
      for (int trial = 1; trial < ARRIVAL_TRIALS; trial++)
        if (model_locks[4][trial_target[trial]]) locked++;
      if (locked == ARRIVAL_TRIALS - 1)
        lane_on[4] = 1'b0;
      if (carrier_symbols[0][searched_slot] >= ARRIVAL_DWELL * fft_points + 20)
        carrier_on[0][searched_slot] = 1'b0;
    end while ((armed < ARRIVAL_REPORTERS || locked < ARRIVAL_TRIALS - 1 || carrier_on[0][searched_slot]) &&
               waited < 8000);
    lane_on[5] = 1'b0;
    lane_on[4] = 1'b0;
    if (waited >= 8000) begin
      fail($sformatf("arrival: %0d of %0d reporters held back, %0d of %0d targets locked after 8000 cycles",
                     armed, ARRIVAL_REPORTERS, locked, ARRIVAL_TRIALS - 1));
      return;
    end
    $display("cycle %0d: arrival: reporters held one update before lock, targets locked", cycle);

    // Unlock every target at its next update, and keep it from locking again
    wait_cycles(LANE_LATENCY + 4);
    slice_write(4, LOCK_THRESH, 32'h7FFF_7FFF);
    aid_map_write();
    reg_write32(ADDR_CONTROL, 32'h1);

    // A claim resets the dwell count: the fresh carrier of slice 0 keeps its first step for two blocks
    reg_read32(slice_addr(0, SEARCH_STATUS), data);
    if (data != {16'd1, 16'h0007})
      fail($sformatf("arrival: slice 0 SEARCH_STATUS 0x%08h after the carrier of position 3 was reseeded, expected 0x00010007",
                     data));
    carrier(0, fresh_slot, 1'b1, -0.06, 5411);
    watch(0, fresh_slot, 1'b0);
    plateau_lane = 0;
    plateau_slot = fresh_slot;
    plateau_count = 0;
    wait_cycles(60);
    reg_read32(slice_addr(0, SEARCH_STATUS), data);
    if (data[15:0] != 16'h000F)
      fail($sformatf("arrival: slice 0 SEARCH_STATUS 0x%08h after the fresh carrier started, expected position 3 busy again",
                     data));

    // Fire the reports of each trial two cycles apart, then the target's unlocking symbol
    for (int trial = 0; trial < ARRIVAL_TRIALS; trial++) begin
      first_cycle = cycle + 20;
      edges = {};
      groups = {};
      for (int index = trial_first[trial]; index < trial_first[trial] + trial_reports[trial]; index++) begin
        reporter = ARRIVAL_FIRST_REPORTER + index;
        arrival_send(5, reporter, first_cycle + 2 * (index - trial_first[trial]));
        edges.push_back(first_cycle + 2 * (index - trial_first[trial]) + LANE_LATENCY);
        groups.push_back(report_group[index]);
      end
      wait (cycle == edges[edges.size() - 1] + 1);
      for (int index = trial_first[trial]; index < trial_first[trial] + trial_reports[trial]; index++) begin
        reporter = ARRIVAL_FIRST_REPORTER + index;
        report_freq[index] = 16'(contexts[5][reporter].freq >> 8);
        if (!model_locks[5][reporter])
          fail($sformatf("arrival: reporter lane 5 slot %0d did not lock at the update it was held for", reporter));
      end
      target_group = report_group[trial_first[trial] + trial_reports[trial] - 1];
      seed = report_freq[trial_first[trial] + trial_reports[trial] - 1];

      if (trial == 0) begin
        // First symbols of the fresh members after their seeds have arrived
        probe_cycle = arrival_edge(edges, groups, target_group, 31) + 4;
        $display("cycle %0d: arrival: group %0d reported, seeds of slice 6 slots %0d to 31 arrive by edge %0d",
                 cycle, target_group, ARRIVAL_FIRST_PROBE, probe_cycle - 4);
        lane_schedule(6, ARRIVAL_FIRST_PROBE, 32 - ARRIVAL_FIRST_PROBE, 12);
        for (int slot_index = ARRIVAL_FIRST_PROBE; slot_index < 32; slot_index++)
          carrier_on[6][slot_index] = 1'b1;
        wait (cycle == probe_cycle);
        lane_on[6] = 1'b1;
        for (int slot_index = ARRIVAL_FIRST_PROBE; slot_index < 32; slot_index++)
          arrival_land(6, slot_index, probe_cycle + slot_index - ARRIVAL_FIRST_PROBE, seed);
        wait_cycles(40 * 12);
        lane_on[6] = 1'b0;
        continue;
      end

      arrival = arrival_edge(edges, groups, target_group, trial_target[trial]);
      target_cycle = arrival - 9 - trial_offset[trial];
      $display("cycle %0d: arrival: trial %0d, seed of lane 4 slot %0d arrives at %s of its unlocking update",
               cycle, trial, trial_target[trial],
               (trial_offset[trial] > 2) ? "e8 + 1" : $sformatf("e%0d", 6 + trial_offset[trial]));
      arrival_send(4, trial_target[trial], target_cycle);

      // The seed lands on the next symbol only when it arrived after e8
      for (int symbol = 1; symbol <= 6; symbol++) begin
        arrival_send(4, trial_target[trial], target_cycle + 10 + 20 * symbol);
        if (symbol == 1 && trial_offset[trial] > 2)
          arrival_land(4, trial_target[trial], target_cycle + 10 + 20 * symbol, seed);
      end
      wait_cycles(LANE_LATENCY + 2);
    end

    // Lock state of the modeled slices, and the first step of the fresh carrier of slice 0
    expect_model_locks("arrival");
    $display("arrival: lane 0 slot %0d held at its first step for %0d symbols", fresh_slot,
             (plateau_count > 0) ? plateau_length[0] : 0);
    if (plateau_count == 0)
      fail($sformatf("arrival: lane 0 slot %0d never left its first sweep step", fresh_slot));
    else if (plateau_length[0] < ARRIVAL_DWELL * fft_points + 1)
      fail($sformatf("arrival: lane 0 slot %0d held at its first sweep step for %0d symbols after its claim, expected %0d or more for a dwell of %0d blocks",
                     fresh_slot, plateau_length[0], ARRIVAL_DWELL * fft_points + 1, ARRIVAL_DWELL));
    plateau_lane = -1;
  endtask

  // Peak of the first block against the threshold, to the unit

  localparam int PEAK_PERIOD = 40;

  task automatic run_peak();
    longint level[8], seen_level;
    int slot[8], peak_bin, waiting;
    real bin;
    logic [31:0] data;

    watchdog_cycles = 200000;
    start_run(16, 4);

    // Pass 0 finds each level, pass 1 sets the threshold to it and pass 2 one below
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        for (int lane = 0; lane < 8; lane++)
          lane_idle(lane);
        carriers_off();
        wait_cycles(20);
        core_reset(8);
      end

      // One carrier a lane, off its bin, with its peak in a bin that the second FFT stage turns
      for (int lane = 0; lane < 8; lane++) begin
        slot[lane] = (5 * lane + 2) % 32;
        if (lane % 2 == 0) begin
          bin = (lane % 4 == 0) ? 2.37 - 2.0 * lane : 6.37 - 2.0 * lane;
          carrier(lane, slot[lane], 1'b1, bin / 64.0, 3000 + lane);
        end else begin
          bin = (lane % 4 == 1) ? 3.3 : -4.7;
          carrier(lane, slot[lane], 1'b0, bin / 32.0, 3000 + lane);
        end
        lane_schedule(lane, slot[lane], 1, PEAK_PERIOD);
        slice_write(lane, SLOT_ENABLE, 32'h1 << slot[lane]);
        slice_write(lane, SLOT_QPSK, (lane % 2 == 0) ? (32'h1 << slot[lane]) : 32'h0);
        searcher_setup(lane, 0.0, 0.05, 4, 1, (pass == 0) ? 32'hFFFF_FFFF : 32'(level[lane] - pass + 1));
        claim_exact(lane);
      end
      lanes_start();
      $display("cycle %0d: peak: pass %0d starts", cycle, pass);

      // First block complete on every lane
      waiting = 0;
      for (int lane = 0; lane < 8; lane++)
        while (claim_symbols[lane][slot[lane]] < fft_points + 3 && waiting < 5000) begin
          wait_cycles(10);
          waiting += 10;
        end
      for (int lane = 0; lane < 8; lane++) begin
        first_block_peak(lane, slot[lane], seen_level, peak_bin);
        if (pass == 0) begin
          level[lane] = seen_level;
          $display("peak: slice %0d first block peaks at bin %0d with %0d", lane, peak_bin, seen_level);
          if (seen_level < 2 || seen_level > 32'h7FFF_FFFF)
            fail($sformatf("peak: slice %0d first block peak %0d out of range", lane, seen_level));
        end else if (seen_level != level[lane]) begin
          fail($sformatf("peak: slice %0d first block peak %0d in pass %0d, %0d in pass 0", lane, seen_level,
                         pass, level[lane]));
        end
      end

      // Read the counts well before a second block can be complete
      wait_cycles(150);
      for (int lane = 0; lane < 8; lane++) begin
        reg_read32(slice_addr(lane, SEARCH_STATUS), data);
        if (data[31:16] != ((pass == 2) ? 1 : 0))
          fail($sformatf("peak: slice %0d counted %0d reseeds with its threshold %s the first block peak of %0d",
                         lane, data[31:16], (pass == 0) ? "at its maximum, over" :
                         (pass == 1) ? "equal to" : "one below", level[lane]));
      end
    end
  endtask

  // Peaks in the bins fed by the sums of FFT stage 1, to one unit either way

  // Each lane carries two carriers of one modulation, 0.15 of a bin above a bin whose bit 1 is
  // clear and 0.35 above the next bin. Their seeds were picked so that one unit more in the real
  // part of one stage-1 sum raises the first peak and lowers the second.
  int sum_bin[4] = '{0, 4, -8, -4};
  int sum_seed[8][2] = '{'{4004, 4058}, '{4102, 4150}, '{4207, 4257}, '{4301, 4350},
                         '{4402, 4450}, '{4509, 4551}, '{4600, 4650}, '{4724, 4758}};

  task automatic run_peak_sums();
    longint level[8][2], seen_level;
    logic [31:0] threshold[8];
    int slot[8], peak_bin, waiting, expected;
    bit qpsk;
    real bin;
    logic [31:0] data;

    // Pass 0 finds both levels, pass 1 sets the threshold to the first and pass 2 one below the second
    for (int pass = 0; pass < 3; pass++) begin
      for (int lane = 0; lane < 8; lane++)
        lane_idle(lane);
      carriers_off();
      wait_cycles(20);
      core_reset(8);

      for (int lane = 0; lane < 8; lane++) begin
        slot[lane] = 4 * lane + 1;
        qpsk = (lane % 2 == 0);
        for (int index = 0; index < 2; index++) begin
          bin = sum_bin[lane / 2] + index + ((index == 0) ? 0.15 : 0.35);
          carrier(lane, slot[lane] + index, qpsk, bin / (qpsk ? 64.0 : 32.0), sum_seed[lane][index]);
        end
        threshold[lane] = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'(level[lane][0]) : 32'(level[lane][1] - 1);
        lane_schedule(lane, slot[lane], 2, PEAK_PERIOD);
        slice_write(lane, SLOT_ENABLE, 32'h3 << slot[lane]);
        slice_write(lane, SLOT_QPSK, qpsk ? (32'h3 << slot[lane]) : 32'h0);
        searcher_setup(lane, 0.0, 0.05, 4, 1, threshold[lane]);
        claim_exact(lane);
      end
      lanes_start();
      $display("cycle %0d: peak sums: pass %0d starts", cycle, pass);

      // Wait for both first blocks of every lane
      waiting = 0;
      for (int lane = 0; lane < 8; lane++)
        for (int index = 0; index < 2; index++)
          while (claim_symbols[lane][slot[lane] + index] < fft_points + 3 && waiting < 5000) begin
            wait_cycles(10);
            waiting += 10;
          end

      // Peak levels from the model, pass 0 keeping them
      for (int lane = 0; lane < 8; lane++)
        for (int index = 0; index < 2; index++) begin
          first_block_peak(lane, slot[lane] + index, seen_level, peak_bin);
          if (pass == 0) begin
            level[lane][index] = seen_level;
            $display("peak sums: slice %0d slot %0d first block peaks at bin %0d with %0d", lane,
                     slot[lane] + index, peak_bin, seen_level);
          end else if (seen_level != level[lane][index]) begin
            fail($sformatf("peak sums: slice %0d slot %0d first block peak %0d in pass %0d, %0d in pass 0",
                           lane, slot[lane] + index, seen_level, pass, level[lane][index]));
          end
        end

      // Count the peaks above the threshold, well before a second block can be complete
      wait_cycles(150);
      for (int lane = 0; lane < 8; lane++) begin
        expected = 0;
        for (int index = 0; index < 2; index++)
          if (level[lane][index] > longint'(threshold[lane]))
            expected++;
        reg_read32(slice_addr(lane, SEARCH_STATUS), data);
        if (data[31:16] != expected)
          fail($sformatf("peak sums: slice %0d counted %0d reseeds with first block peaks %0d and %0d and threshold %0d, expected %0d",
                         lane, data[31:16], level[lane][0], level[lane][1], threshold[lane], expected));
      end
    end
  endtask

  // Full sweep in every slice

  localparam int SWEEP_CARRIERS = 16;
  localparam int SWEEP_PERIOD = 20;

  // Slots of the swept carriers, in claim order
  function automatic int sweep_slot(int index);
    return (index < 13) ? index : 14 + index;
  endfunction

  // Dwell of two blocks in slices 1, 2, 3 and 7; lane 5 is left at one because of its slow slot
  function automatic int sweep_dwell(int lane);
    return (lane == 1 || lane == 2 || lane == 3 || lane == 7) ? 2 : 1;
  endfunction

  task automatic run_sweep();
    int lane_list[$], slot_list[$], slot, whole_bins, short_count;
    real first, size, bin, freq;
    logic [31:0] mask, qpsk_mask, data;

    watchdog_cycles = 300000;
    start_run(16, 4);

    // Sweep steps four bins apart for QPSK, so that every step sees a carrier on the same bin fraction
    first = -0.09375;
    size = 0.0625;
    for (int lane = 0; lane < 8; lane++) begin
      mask = 32'h0;
      qpsk_mask = 32'h0;
      pattern_length[lane] = (lane == 5) ? 2 * SWEEP_PERIOD : SWEEP_PERIOD;
      pattern_position[lane] = 0;
      for (int position = 0; position < pattern_length[lane]; position++)
        pattern[lane][position] = -1;
      for (int index = 0; index < SWEEP_CARRIERS; index++) begin
        slot = sweep_slot(index);
        pattern[lane][index] = slot;
        if (lane == 5 && index != 12)
          pattern[lane][SWEEP_PERIOD + index] = slot;
        whole_bins = ((7 * index + 3 * lane) % 11) - 5;
        bin = $itor(whole_bins) + 0.25 * $itor(((index + 2 * lane) % 3) - 1);
        if (((index + lane) % 3) != 0) begin
          freq = bin / 64.0;
          qpsk_mask[slot] = 1'b1;
        end else begin
          freq = bin / 32.0;
        end
        carrier(lane, slot, qpsk_mask[slot], freq, 1000 + 32 * lane + slot);
        mask[slot] = 1'b1;
        lane_list.push_back(lane);
        slot_list.push_back(slot);
      end
      lane_ready[lane] = 1'b1;
      slice_write(lane, SLOT_ENABLE, mask);
      slice_write(lane, SLOT_QPSK, qpsk_mask);
      if (lane == 0)
        slice_write(lane, SEARCH_TIMEOUT, 32'd30);
      searcher_setup(lane, first, size, 4, sweep_dwell(lane), 32'hFFFF_FFFF);
      sweep_start_freq[lane] = first;
      sweep_size[lane] = size;
      sweep_steps[lane] = 4;
      claim_exact(lane);
      for (int index = 0; index < SWEEP_CARRIERS; index++) begin
        watch(lane, sweep_slot(index), 1'b1);
        sweep_watch[lane][sweep_slot(index)] = 1'b1;
      end
    end

    // Time every step hold and reseed
    for (int lane = 0; lane < 8; lane++) begin
      pace_setup(lane, first, size, 4, sweep_dwell(lane), SWEEP_CARRIERS, 1'b0);
      for (int index = 0; index < SWEEP_CARRIERS; index++)
        pace_carrier(lane, sweep_slot(index), (lane == 5 && index == 12) ? 2 * SWEEP_PERIOD : SWEEP_PERIOD);
    end

    lanes_start();
    $display("cycle %0d: sweep: %0d carriers on every lane, every position searching", cycle, SWEEP_CARRIERS);

    // Every position is taken, and every carrier goes through the steps in order
    wait_cycles(600);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read32(slice_addr(lane, SEARCH_STATUS), data);
      if (data != 32'h0000_FFFF)
        fail($sformatf("sweep: slice %0d SEARCH_STATUS 0x%08h with %0d carriers searched", lane, data,
                       SWEEP_CARRIERS));
    end
    for (int waited = 0; waited < 40000; waited += 500) begin
      short_count = 0;
      foreach (lane_list[index])
        if (sweep_seen[lane_list[index]][slot_list[index]] < 5)
          short_count++;
      if (short_count == 0) break;
      wait_cycles(500);
    end
    foreach (lane_list[index])
      if (sweep_seen[lane_list[index]][slot_list[index]] < 5)
        fail($sformatf("sweep: lane %0d slot %0d went through only %0d sweep steps", lane_list[index],
                       slot_list[index], sweep_seen[lane_list[index]][slot_list[index]]));
    $display("cycle %0d: sweep: every carrier went through the four steps and back to the first", cycle);

    // Lower every threshold, then expect one reseed and a lock per carrier
    for (int lane = 0; lane < 8; lane++)
      for (int slot = 0; slot < 32; slot++)
        sweep_watch[lane][slot] = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      slice_write(lane, SEARCH_THRESH, sweep_dwell(lane) * PEAK_PER_BLOCK);
    $display("cycle %0d: sweep: thresholds lowered", cycle);
    wait_locked(lane_list, slot_list, 40000, "sweep: all carriers locked");
    wait_cycles(1000);
    foreach (lane_list[index])
      expect_tracking(lane_list[index], slot_list[index], "sweep");
    for (int lane = 0; lane < 8; lane++) begin
      mask = 32'h0;
      for (int index = 0; index < SWEEP_CARRIERS; index++)
        mask[sweep_slot(index)] = 1'b1;
      expect_reseeds(lane, SWEEP_CARRIERS, SWEEP_CARRIERS, "sweep");
      expect_lock_status(lane, mask, "sweep");
    end
    reg_expect(ADDR_LOCK_COUNT0, {4{8'(SWEEP_CARRIERS)}}, "sweep: LOCK_COUNT0");
    reg_expect(ADDR_LOCK_COUNT1, {4{8'(SWEEP_CARRIERS)}}, "sweep: LOCK_COUNT1");
    pace_report("sweep");
  endtask

  // Resets

  // Known settings of every slice, written with the lanes paused
  task automatic resets_config();
    for (int slice = 0; slice < 8; slice++) begin
      slice_write(slice, SLOT_ENABLE, 32'hF0F0_F0F0 >> slice);
      slice_write(slice, SLOT_QPSK, 32'hCCCC_CCCC >> slice);
      slice_write(slice, LOOP_GAIN, GAIN_SEARCHED);
      for (int slot = 0; slot < 32; slot++)
        carrier_qpsk[slice][slot] = loop_config[slice].qpsk[slot];
    end
  endtask

  task automatic expect_config_lost(string what);
    reg_expect(ADDR_SCRATCH, 32'h0, what);
    reg_expect(slice_addr(3, SLOT_ENABLE), 32'h0, what);
    reg_expect(slice_addr(5, LOOP_GAIN), LOOP_GAIN_RESET, what);
    reg_expect(ADDR_STATUS, 32'h1, what);
  endtask

  task automatic expect_config_kept(string what);
    reg_expect(slice_addr(3, SLOT_ENABLE), 32'hF0F0_F0F0 >> 3, what);
    reg_expect(slice_addr(5, LOOP_GAIN), GAIN_SEARCHED, what);
  endtask

  // Write SCRATCH or read it back while rst_n pulses a given number of core cycles after reg_req rises
  task automatic core_reset_in_transfer(int offset, bit write, output int outcome);
    logic [31:0] pattern, data;
    bit acked_before;
    pattern = 32'hC0DE_0000 | offset;
    if (!write)
      reg_write32(ADDR_SCRATCH, pattern);
    acked_before = 1'b0;
    fork
      begin
        req_raise(write, ADDR_SCRATCH, pattern);
        wait_ack();
        data = port_rdata;
        req_release();
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk);
        acked_before = (reg_ack === 1'b1);
        core_reset(8);
      end
    join
    if (write) begin
      reg_read32(ADDR_SCRATCH, data);
      outcome = (data == pattern) ? 1 : (data == 0) ? 0 : -1;
      if (outcome < 0 || (acked_before && outcome != 0) || (offset == 0 && outcome != 1))
        fail($sformatf("resets: write with rst_n %0d cycles into the transfer left SCRATCH 0x%08h (acknowledged before: %0d)",
                       offset, data, acked_before));
    end else begin
      outcome = (data == pattern) ? 1 : (data == 0) ? 0 : -1;
      if (outcome < 0 || (acked_before && outcome != 1) || (offset == 0 && outcome != 0))
        fail($sformatf("resets: read with rst_n %0d cycles into the transfer returned 0x%08h (acknowledged before: %0d)",
                       offset, data, acked_before));
    end
  endtask

  // Count reg_clk edges until reg_ack
  task automatic ack_edges(output int edges);
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 100) begin
      @(posedge reg_clk);
      #(0.1);
      edges++;
    end
  endtask

  // The reg_clk side leaves reset on the second edge after reg_rst_n rises, so a request held
  // through the release is acknowledged exactly two reg_clk cycles later than on a running port
  task automatic reg_release_timing();
    int running, released;
    logic [31:0] data;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    access_read = 1'b1;
    reg_req = 1'b1;
    ack_edges(running);
    data = reg_rdata;
    @(negedge reg_clk);
    req_release();
    if (data[31:16] != 16'h4352)
      fail($sformatf("resets: ID reads 0x%08h", data));

    reg_reset_assert();
    reg_req = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_reset_release();
    ack_edges(released);
    data = reg_rdata;
    @(negedge reg_clk);
    req_release();
    $display("resets: reg_ack after %0d reg_clk edges on a running port, %0d after the release of reg_rst_n",
             running, released);
    if (released != running + 2)
      fail($sformatf("resets: a read held through reg_rst_n took %0d reg_clk edges after the release, expected %0d",
                     released, running + 2));
    if (data[31:16] != 16'h4352)
      fail($sformatf("resets: ID read held through reg_rst_n gives 0x%08h", data));
  endtask

  // With test_mode set the register port runs on clk, so reg_ack moves only on a rising edge of clk
  realtime clk_rise_time = 0;
  bit      clk_aligned_check = 1'b0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(reg_ack)
    if (clk_aligned_check && $realtime != clk_rise_time)
      fail($sformatf("resets: reg_ack moved %0.2f ns after a rising edge of clk in test mode",
                     $realtime - clk_rise_time));

  // Host on clk for test mode
  // The host answers each edge of reg_ack at the next falling edge of clk, the earliest that the
  // handshake allows. The next request then reaches the port while the core's acknowledge of the
  // access before is still in the port's synchronizer, which no host on reg_clk can do.
  bit          clk_host_on = 1'b0;
  int          clk_host_requests = 0;
  int          clk_host_acks = 0;
  int          clk_host_reads = 0;

  always @(posedge reg_ack)
    if (clk_host_on)
      clk_host_acks++;

  task automatic clk_host_wait(bit level);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("resets: reg_ack did not go %0d in test mode (addr 0x%03h)", level, reg_addr));
        $display("BENCH FAIL");
        $fatal(1, "register port hang");
      end
    end while (reg_ack !== level);
  endtask

  // Start at a falling edge of clk at which a request may be raised, and return at the next one
  task automatic clk_host_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : 32'h0;
    access_read = !write;
    reg_req = 1'b1;
    clk_host_requests++;
    clk_host_wait(1'b1);
    rdata = reg_rdata;

    @(negedge clk);
    if (reg_ack !== 1'b1)
      fail($sformatf("resets: reg_ack fell before reg_req in test mode (addr 0x%03h)", addr));
    if (!write && reg_rdata !== rdata)
      fail($sformatf("resets: reg_rdata moved under reg_ack in test mode (addr 0x%03h)", addr));
    reg_req = 1'b0;
    clk_host_wait(1'b0);
    @(negedge clk);
  endtask

  task automatic clk_host_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    clk_host_access(1'b1, addr, data, unused);
  endtask

  task automatic clk_host_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    clk_host_access(1'b0, addr, 32'h0, data);
    clk_host_reads++;
    if (data !== expected)
      fail($sformatf("resets: back-to-back access %0d in test mode, a read of 0x%03h, gives 0x%08h, expected 0x%08h",
                     clk_host_requests, addr, data, expected));
  endtask

  // Alternate ID and SCRATCH holding its complement, so that a word answered from the access before
  // differs in every bit, and read back each write
  task automatic clk_host_sequence(logic [31:0] id, output logic [31:0] last_write);
    logic [31:0] values[4];

    values = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hC33C_3CC3, 32'h3CC3_C33C};
    clk_host_requests = 0;
    clk_host_acks = 0;
    clk_host_reads = 0;
    @(negedge clk);
    clk_host_on = 1'b1;

    // Alternate reads of two registers
    clk_host_write(ADDR_SCRATCH, ~id);
    for (int pass = 0; pass < 8; pass++) begin
      clk_host_expect(ADDR_ID, id);
      clk_host_expect(ADDR_SCRATCH, ~id);
    end

    // Write each value and read it back between reads of ID
    foreach (values[k]) begin
      clk_host_write(ADDR_SCRATCH, values[k]);
      clk_host_expect(ADDR_SCRATCH, values[k]);
      clk_host_expect(ADDR_ID, id);
    end

    // Two writes in a row, the second read back
    clk_host_write(ADDR_SCRATCH, 32'h0F1E_2D3C);
    clk_host_write(ADDR_SCRATCH, 32'hF0E1_D2C3);
    clk_host_expect(ADDR_SCRATCH, 32'hF0E1_D2C3);
    clk_host_expect(ADDR_ID, id);
    last_write = 32'hF0E1_D2C3;

    clk_host_on = 1'b0;
    $display("cycle %0d: resets: %0d back-to-back accesses on clk in test mode, %0d acknowledged, %0d reads checked",
             cycle, clk_host_requests, clk_host_acks, clk_host_reads);
    if (clk_host_acks != clk_host_requests)
      fail($sformatf("resets: %0d acknowledges for %0d back-to-back accesses in test mode",
                     clk_host_acks, clk_host_requests));
    if (reg_ack !== 1'b0)
      fail("resets: reg_ack high after the back-to-back accesses in test mode");
  endtask

  task automatic test_mode_access();
    logic [31:0] id, scratch;

    // Switch while both clocks are low. The handshake checks on reg_clk do not apply in test mode.
    @(negedge reg_clk);
    @(negedge clk);
    reg_checks_on = 1'b0;
    test_mode = 1'b1;
    clk_aligned_check = 1'b1;
    $display("cycle %0d: resets: register accesses with test_mode set", cycle);
    reg_write32(ADDR_SCRATCH, 32'h7E57_0001);
    reg_expect(ADDR_SCRATCH, 32'h7E57_0001, "resets: SCRATCH in test mode");
    reg_expect(slice_addr(5, LOOP_GAIN), GAIN_SEARCHED, "resets: LOOP_GAIN of slice 5 in test mode");
    reg_read32(ADDR_ID, id);
    if (id[31:16] != 16'h4352)
      fail($sformatf("resets: ID reads 0x%08h in test mode", id));

    $display("cycle %0d: resets: back-to-back accesses from a host on clk", cycle);
    clk_host_sequence(id, scratch);
    expect_config_kept("resets: after the back-to-back accesses");

    @(negedge reg_clk);
    @(negedge clk);
    clk_aligned_check = 1'b0;
    test_mode = 1'b0;
    reg_checks_on = 1'b1;
    reg_expect(ADDR_SCRATCH, scratch, "resets: SCRATCH after test mode");
  endtask

  task automatic run_resets();
    int outcome, carried, cleared;
    logic [31:0] data;

    watchdog_cycles = 300000;

    // Both resets at their minimum length from the random start state. The aid map and the slots of
    // slice 5 are set up at once: no group can be pending after reset, so no seed may reach them.
    start_writes = '{{ADDR_AID_MAP + 12'd23, 32'hFEDC_BA98}, {slice_addr(5, SLOT_ENABLE), 32'hFF00_0000}};
    start_run(8, 3);
    model_config(5, SLOT_ENABLE, 32'hFF00_0000);
    for (int slot = 24; slot < 32; slot++)
      carrier(5, slot, 1'b0, 0.002 * (slot - 27), 90 + slot);
    lane_schedule(5, 24, 8, 10);
    lanes_start();
    $display("cycle %0d: resets: slice 5 slots 24 to 31 mapped to groups 8 to 15 right after reset", cycle);
    wait_cycles(400);
    expect_config_lost("resets: after the first reset");

    full_traffic(0.003, 31);
    resets_config();
    lanes_start();
    reg_write32(ADDR_SCRATCH, 32'h1234_5678);
    wait_cycles(1500);

    // Core reset alone under traffic, then an access in the first register cycle after it
    $display("cycle %0d: resets: rst_n alone for 8 cycles under traffic", cycle);
    core_reset(8);
    req_raise(1'b0, ADDR_ID, 32'h0);
    wait_ack();
    data = port_rdata;
    req_release();
    if (data[31:16] != 16'h4352)
      fail($sformatf("resets: ID read right after rst_n gives 0x%08h", data));
    expect_config_lost("resets: after rst_n");
    resets_config();
    wait_cycles(1500);

    // Register port reset alone under traffic; the access starts in its first cycle after release
    $display("cycle %0d: resets: reg_rst_n alone for 3 cycles under traffic", cycle);
    reg_write32(ADDR_SCRATCH, 32'h1234_5678);
    reg_reset_assert();
    repeat (3) @(negedge reg_clk);
    reg_reset_release();
    reg_write = 1'b0;
    reg_addr = slice_addr(3, SLOT_ENABLE);
    access_read = 1'b1;
    reg_req = 1'b1;
    wait_ack();
    data = port_rdata;
    req_release();
    if (data != (32'hF0F0_F0F0 >> 3))
      fail($sformatf("resets: SLOT_ENABLE of slice 3 read right after reg_rst_n gives 0x%08h", data));
    expect_config_kept("resets: after reg_rst_n");
    reg_expect(ADDR_SCRATCH, 32'h1234_5678, "resets: SCRATCH kept through reg_rst_n");
    wait_cycles(500);

    // Both together at their minimum length under traffic
    $display("cycle %0d: resets: both resets together at their minimum length", cycle);
    both_resets(8, 3);
    expect_config_lost("resets: after both resets");
    resets_config();
    wait_cycles(1000);

    // Core reset in every phase of a register transfer
    $display("cycle %0d: resets: rst_n swept through a register transfer", cycle);
    carried = 0;
    cleared = 0;
    for (int offset = 0; offset < 150; offset += 4) begin
      core_reset_in_transfer(offset, (offset % 8) == 0, outcome);
      if (outcome == 1) carried++;
      if (outcome == 0) cleared++;
    end
    $display("resets: rst_n sweep: %0d transfers kept their value, %0d saw it cleared", carried, cleared);
    if (carried == 0 || cleared == 0)
      fail("resets: the rst_n sweep never reached both sides of the acknowledge");
    resets_config();

    // An acknowledged MBIST start is not repeated by a core reset while reg_req is held
    $display("cycle %0d: resets: rst_n after an acknowledged MBIST start, reg_req held", cycle);
    strict_now = 1'b0;
    history_relax();
    req_raise(1'b1, ADDR_MBIST_CTRL, 32'h1);
    wait_ack();
    wait_cycles(30);
    core_reset(8);
    wait_cycles(100);
    if (reg_ack !== 1'b1)
      fail("resets: reg_ack fell during rst_n while reg_req was held");
    req_release();
    reg_expect(ADDR_STATUS, 32'h1, "resets: no march after rst_n");
    resets_config();
    wait_cycles(2000);
    reg_expect(ADDR_STATUS, 32'h1, "resets: still no march");
    reg_expect(ADDR_MBIST_CYCLES, 32'h0, "resets: MBIST_CYCLES");

    // A core reset during a march clears the controller and its results
    $display("cycle %0d: resets: rst_n in the middle of a march", cycle);
    strict_now = 1'b0;
    history_relax();
    reg_write32(ADDR_MBIST_CTRL, 32'h1);
    wait_cycles(600);
    core_reset(8);
    reg_expect(ADDR_STATUS, 32'h1, "resets: STATUS after a march cut by rst_n");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, "resets: MBIST_FAIL after a march cut by rst_n");
    reg_expect(ADDR_MBIST_CYCLES, 32'h0, "resets: MBIST_CYCLES after a march cut by rst_n");
    resets_config();
    wait_cycles(1000);

    // Register port reset in every cycle of a transfer, with reg_req held through it
    $display("cycle %0d: resets: reg_rst_n swept through a register transfer", cycle);
    for (int offset = 0; offset < 14; offset++) begin
      req_raise(1'b1, ADDR_SCRATCH, 32'h5A00_0000 | offset);
      repeat (offset) @(negedge reg_clk);
      reg_reset(3);
      wait_ack();
      req_release();
      reg_expect(ADDR_SCRATCH, 32'h5A00_0000 | offset, "resets: write held through reg_rst_n");
    end
    expect_config_kept("resets: after the reg_rst_n sweep");

    // Both resets in the middle of a write
    $display("cycle %0d: resets: both resets in the middle of a write", cycle);
    req_raise(1'b1, ADDR_SCRATCH, 32'h0BAD_CAFE);
    repeat (3) @(negedge reg_clk);
    both_resets(8, 3);
    wait_ack();
    req_release();
    reg_read32(ADDR_SCRATCH, data);
    if (data != 32'h0BAD_CAFE)
      fail($sformatf("resets: write held through both resets left SCRATCH 0x%08h", data));
    resets_config();
    wait_cycles(1500);

    $display("cycle %0d: resets: reg_ack timing after the release of reg_rst_n", cycle);
    reg_release_timing();
    test_mode_access();
    expect_model_locks("resets: end");
  endtask

  // Core reset at every phase of reg_clk

  localparam int PHASE_BEFORE = 0;
  localparam int PHASE_EDGES = 1;
  localparam int PHASE_AFTER = 2;
  localparam int PHASE_WRONG = 3;

  localparam logic [11:0] PHASE_MAP_WORD = ADDR_AID_MAP + 12'd23;
  localparam logic [11:0] PHASE_MAP_OTHER = ADDR_AID_MAP + 12'd8;
  localparam logic [31:0] PHASE_MAP_DATA = 32'h6D2B_94E7;
  localparam logic [31:0] PHASE_SCRATCH_DATA = 32'hB3D4_6A9D;

  logic [31:0] phase_id = '0;
  int          phase_counts[4];
  int          reg_clk_edges = 0;

  always @(posedge reg_clk)
    reg_clk_edges++;

  function automatic string phase_name(int kind);
    case (kind)
      PHASE_BEFORE: return "acknowledged before the reset";
      PHASE_EDGES:  return "acknowledged in the first reg_clk edges of the reset";
      PHASE_AFTER:  return "carried out after initialization";
      default:      return "acknowledged under the reset or before initialization";
    endcase
  endfunction

  // Sort an acknowledge by the time it rose against the last core reset
  function automatic int phase_kind(real rise_time, int rise_edges);
    if (rise_time < rst_fall_time)
      return PHASE_BEFORE;
    if (rise_edges <= 2)
      return PHASE_EDGES;
    if (rise_time - rst_rise_time >= INIT_CYCLES * period_ns)
      return PHASE_AFTER;
    return PHASE_WRONG;
  endfunction

  // Pulse rst_n for a number of core cycles after a delay from the call, at any phase of the clocks
  task automatic core_reset_after(real delay, int cycles);
    #(delay);
    core_reset_fall();
    #(cycles * period_ns);
    core_reset_release();
  endtask

  // Record the next rise of reg_ack: its time, its reg_clk edge after the fall of rst_n, and the
  // reg_clk edges since reg_req rose
  task automatic phase_ack_rise(output real rise_time, output int rise_edges, output int latency);
    int req_edge;
    @(posedge reg_req);
    req_edge = reg_clk_edges;
    @(posedge reg_ack);
    rise_time = $realtime;
    rise_edges = core_reset_edges;
    latency = reg_clk_edges - req_edge;
  endtask

  // The request is held at a reg_clk edge and the core's acknowledge comes back through a two-flop
  // synchronizer, so reg_ack cannot rise before the third reg_clk edge after reg_req
  function automatic void phase_latency(int latency, string what);
    if (latency < 3)
      fail($sformatf("reset_phase: %s acknowledged at reg_clk edge %0d after reg_req, before the crossing allows",
                     what, latency));
  endfunction

  // Read ID or SCRATCH while rst_n falls a given time after reg_req rises
  // SCRATCH holds the complement of ID, and the access before reads the other register, so that a
  // word from another access, or a mix of two, differs from the allowed values in many bits.
  task automatic phase_read(logic [11:0] addr, real delay, int cycles, output int kind);
    logic [31:0] data, expected;
    real rise_time;
    int rise_edges, latency;

    reg_write32(ADDR_SCRATCH, ~phase_id);
    if (addr == ADDR_ID)
      reg_expect(ADDR_SCRATCH, ~phase_id, "reset_phase: SCRATCH before the read of ID");
    else
      reg_expect(ADDR_ID, phase_id, "reset_phase: ID before the read of SCRATCH");

    fork
      begin
        req_raise(1'b0, addr, 32'h0);
        wait_ack();
        data = port_rdata;
        req_release();
      end
      begin
        @(posedge reg_req);
        core_reset_after(delay, cycles);
      end
      phase_ack_rise(rise_time, rise_edges, latency);
    join

    phase_latency(latency, $sformatf("read of 0x%03h", addr));
    kind = phase_kind(rise_time, rise_edges);
    if (kind == PHASE_AFTER)
      expected = (addr == ADDR_ID) ? phase_id : 32'h0;
    else
      expected = (addr == ADDR_ID) ? phase_id : ~phase_id;
    if (kind == PHASE_WRONG)
      fail($sformatf("reset_phase: read of 0x%03h with rst_n %0.2f ns after reg_req (%0d cycles) %s, %0.2f ns after the fall",
                     addr, delay, cycles, phase_name(kind), rise_time - rst_fall_time));
    else if (data !== expected)
      fail($sformatf("reset_phase: read of 0x%03h with rst_n %0.2f ns after reg_req (%0d cycles), %s, returned 0x%08h, expected 0x%08h",
                     addr, delay, cycles, phase_name(kind), data, expected));
  endtask

  // Write AID_MAP word 23, lower reg_req as soon as reg_ack is seen and raise a write of SCRATCH at
  // the next falling edge of reg_clk, while the port still sees the first acknowledge; rst_n falls a
  // given time after the first reg_ack
  task automatic phase_next(real delay, int cycles, logic [31:0] value, output int kind);
    real rise_time;
    int rise_edges, latency;

    fork
      begin
        req_raise(1'b1, PHASE_MAP_WORD, PHASE_MAP_DATA);
        wait_ack();
        reg_req = 1'b0;
        @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          fail("reset_phase: reg_ack still high a reg_clk cycle after reg_req fell");
        reg_write = 1'b1;
        reg_addr = ADDR_SCRATCH;
        reg_wdata = value;
        access_read = 1'b0;
        reg_req = 1'b1;
        wait_ack();
        req_release();
      end
      begin
        @(posedge reg_ack);
        core_reset_after(delay, cycles);
      end
      begin
        @(posedge reg_ack);
        phase_ack_rise(rise_time, rise_edges, latency);
      end
    join

    // Judge the second write by its acknowledge. One acknowledged before the reset reached the port
    // was carried out before the reset, which cleared it; any later one must show its own value.
    phase_latency(latency, "write of SCRATCH");
    kind = phase_kind(rise_time, rise_edges);
    if (kind == PHASE_WRONG)
      fail($sformatf("reset_phase: write of SCRATCH with rst_n %0.2f ns after the first reg_ack (%0d cycles) %s, %0.2f ns after the fall",
                     delay, cycles, phase_name(kind), rise_time - rst_fall_time));
    else if (kind == PHASE_AFTER)
      reg_expect(ADDR_SCRATCH, value, $sformatf("reset_phase: SCRATCH written after rst_n %0.2f ns after the first reg_ack", delay));
    else
      reg_expect(ADDR_SCRATCH, 32'h0, $sformatf("reset_phase: SCRATCH written before rst_n %0.2f ns after the first reg_ack", delay));

    // Check that no other register took the write, and that the first write was not repeated
    reg_expect(PHASE_MAP_WORD, 32'h0, $sformatf("reset_phase: AID_MAP word 23 with rst_n %0.2f ns after its reg_ack", delay));
    reg_expect(PHASE_MAP_OTHER, 32'h0, $sformatf("reset_phase: AID_MAP word 8 with rst_n %0.2f ns after the first reg_ack", delay));
    reg_expect(ADDR_STATUS, 32'h1, $sformatf("reset_phase: STATUS with rst_n %0.2f ns after the first reg_ack", delay));
  endtask

  function automatic void phase_report(string what);
    $display("cycle %0d: reset_phase: %s: %0d %s, %0d %s, %0d %s, %0d %s", cycle, what,
             phase_counts[PHASE_BEFORE], phase_name(PHASE_BEFORE), phase_counts[PHASE_EDGES], phase_name(PHASE_EDGES),
             phase_counts[PHASE_AFTER], phase_name(PHASE_AFTER), phase_counts[PHASE_WRONG], phase_name(PHASE_WRONG));
  endfunction

  task automatic run_reset_phase();
    watchdog_cycles = 300000;
    start_run(20, 4);
    reset_phase_sweeps();
  endtask

  // The sweeps of reset_phase, which the resets run also takes after its own checks
  task automatic reset_phase_sweeps();
    int kind;
    logic [11:0] addr;

    watchdog_cycles = cycle + 300000;
    reg_read32(ADDR_ID, phase_id);

    // Reads with the shortest core reset, its fall in steps of 0.25 ns over four reg_clk cycles from
    // the edge that starts the access; the register read changes with each reg_clk cycle of the sweep
    phase_counts = '{default: 0};
    for (int step = 0; step < 160; step++) begin
      addr = ((step + step / 40) % 2 == 1) ? ADDR_SCRATCH : ADDR_ID;
      phase_read(addr, 5.0 + 0.25 * step, 8, kind);
      phase_counts[kind]++;
    end
    phase_report("reads, rst_n of 8 cycles from 5 to 45 ns after reg_req");
    if (phase_counts[PHASE_BEFORE] == 0 || phase_counts[PHASE_AFTER] == 0)
      fail("reset_phase: the read sweep did not reach both sides of the acknowledge");

    // Longer pulses in steps of 1 ns
    phase_counts = '{default: 0};
    for (int step = 0; step < 40; step++) begin
      addr = ((step / 2) % 2 == 1) ? ADDR_SCRATCH : ADDR_ID;
      phase_read(addr, 5.0 + step, (step % 2 == 1) ? 40 : 11, kind);
      phase_counts[kind]++;
    end
    phase_report("reads, rst_n of 11 and 40 cycles from 5 to 45 ns after reg_req");

    // The next access raised while the port still sees the last acknowledge
    phase_counts = '{default: 0};
    for (int step = 0; step < 200; step++) begin
      phase_next(0.25 * step, 8, PHASE_SCRATCH_DATA ^ step, kind);
      phase_counts[kind]++;
    end
    phase_report("writes raised after an acknowledge, rst_n of 8 cycles from 0 to 50 ns after it");
    if (phase_counts[PHASE_AFTER] == 0)
      fail("reset_phase: no write of the sweep was carried out after initialization");
  endtask

  // Register map

  function automatic logic [31:0] slice_pattern(int slice, int offset);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (slice * 16 + offset + 1);
    return value ^ (value >> 13);
  endfunction

  localparam logic [31:0] DISABLED_LIVE = 32'h0F0F_0F0F;

  task automatic run_registers();
    logic [31:0] data, expected, id;
    logic [11:0] unlisted[$];

    watchdog_cycles = 400000;
    start_run(20, 4);

    // Reset values of every register
    $display("cycle %0d: registers: reset values", cycle);
    reg_expect(ADDR_ID, {16'h4352, 8'd2, 8'(fft_points)}, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_MBIST_CTRL, 32'h0, "MBIST_CTRL");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, "MBIST_FAIL");
    reg_expect(ADDR_MBIST_CYCLES, 32'h0, "MBIST_CYCLES");
    reg_expect(ADDR_LOCK_COUNT0, 32'h0, "LOCK_COUNT0");
    reg_expect(ADDR_LOCK_COUNT1, 32'h0, "LOCK_COUNT1");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    for (int word = 0; word < 32; word++)
      reg_expect(12'(ADDR_AID_MAP + word), 32'h0, "AID_MAP");
    for (int group = 1; group < 16; group++)
      reg_expect(12'(ADDR_AID_FREQ + group), 32'h0, "AID_FREQ");
    for (int slice = 0; slice < 8; slice++)
      for (int offset = 0; offset < SLICE_REGS; offset++)
        reg_expect(slice_addr(slice, offset), slice_reset(offset), slice_reg_name(offset));

    // Unlisted addresses read 0 and ignore writes
    $display("cycle %0d: registers: unlisted addresses", cycle);
    unlisted = '{12'h009, 12'h00F, 12'h0FF, 12'h120, 12'h130, 12'h1FF, 12'h200, 12'h208, 12'h301,
                 12'h4A5, 12'h5FF, 12'h600, 12'h7FF};
    for (int slice = 0; slice < 8; slice++) begin
      unlisted.push_back(slice_addr(slice, 'h0C));
      unlisted.push_back(slice_addr(slice, 'hFF));
    end
    foreach (unlisted[index]) begin
      reg_write32(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0, "unlisted address");
    end
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after writes to unlisted addresses");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writes to unlisted addresses");

    // Global read-write registers
    $display("cycle %0d: registers: global page", cycle);
    begin
      logic [31:0] patterns[5];
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567};
      foreach (patterns[index]) begin
        reg_write32(ADDR_SCRATCH, patterns[index]);
        reg_expect(ADDR_SCRATCH, patterns[index], "SCRATCH");
      end
    end
    reg_write32(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL");
    reg_write32(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");

    // Read-only and write-only registers
    begin
      logic [11:0] read_only[6];
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_MBIST_CYCLES, ADDR_LOCK_COUNT0, ADDR_LOCK_COUNT1};
      foreach (read_only[index]) begin
        reg_read32(read_only[index], expected);
        reg_write32(read_only[index], ~expected);
        reg_expect(read_only[index], expected, "read-only register after a write");
      end
    end
    reg_write32(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_MBIST_CTRL, 32'h0, "MBIST_CTRL");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after MBIST_CTRL written with bit 0 clear");
    for (int group = 1; group < 16; group += 7) begin
      reg_write32(12'(ADDR_AID_FREQ + group), 32'hFFFF_FFFF);
      reg_expect(12'(ADDR_AID_FREQ + group), 32'h0, "AID_FREQ after a write");
    end

    // AID_MAP: all words hold their own value
    $display("cycle %0d: registers: Doppler-aid page", cycle);
    for (int word = 0; word < 32; word++)
      reg_write32(12'(ADDR_AID_MAP + word), slice_pattern(9, word));
    for (int word = 0; word < 32; word++)
      reg_expect(12'(ADDR_AID_MAP + word), slice_pattern(9, word), "AID_MAP");

    // Slice pages: every slice holds its own values
    $display("cycle %0d: registers: slice pages", cycle);
    for (int slice = 0; slice < 8; slice++)
      for (int offset = 0; offset < SLICE_REGS; offset++)
        reg_write32(slice_addr(slice, offset), slice_pattern(slice, offset));
    for (int slice = 0; slice < 8; slice++)
      for (int offset = 0; offset < SLICE_REGS; offset++) begin
        if (offset == LOCK_STATUS || offset == SEARCH_STATUS)
          expected = 32'h0;
        else
          expected = slice_pattern(slice, offset) & slice_mask(offset);
        reg_expect(slice_addr(slice, offset), expected, slice_reg_name(offset));
      end

    // Per-slice loop settings under traffic, checked bit-exactly against the model
    $display("cycle %0d: registers: each slice with its own loop settings", cycle);
    for (int slice = 0; slice < 8; slice++) begin
      reg_write32(slice_addr(slice, SEARCH_CTRL), 32'h0);
      slice_write(slice, SLOT_ENABLE, 32'hFFFF_FFFF ^ (32'h1 << (3 * slice)) ^ (32'h1 << (31 - slice)));
      slice_write(slice, SLOT_QPSK, slice_pattern(slice, 20));
      slice_write(slice, LOOP_GAIN, {12'h0, 4'(3 + slice % 3), 3'b0, 5'(8 + slice % 3), 3'b0, 5'(2 + slice % 3)});
      slice_write(slice, LOCK_THRESH, {16'(150 + 20 * slice), 16'(400 + 30 * slice)});
      slice_write(slice, LOCK_COUNT, {16'h0, 8'h20, 8'(4 + 3 * slice)});
    end
    full_traffic(0.003, 51);
    for (int slice = 0; slice < 8; slice++)
      for (int slot = 0; slot < 32; slot++)
        carrier_qpsk[slice][slot] = loop_config[slice].qpsk[slot];
    reg_write32(ADDR_CONTROL, 32'h0);
    lanes_start();
    wait_cycles(6000);
    expect_model_locks("registers: per-slice settings");
    for (int slice = 0; slice < 8; slice++)
      if (model_locks[slice] == 0)
        fail($sformatf("registers: nothing locked in slice %0d", slice));
    // Aid groups are mapped but CONTROL[0] is clear: no report is stored
    for (int group = 1; group < 16; group++)
      reg_expect(12'(ADDR_AID_FREQ + group), 32'h0, "AID_FREQ with the aid disabled");

    // Slots enabled between two symbols of a running lane, checked against the model
    $display("cycle %0d: registers: slice 6 slots 18 and 25 enabled with the lane running", cycle);
    slice_write(6, SLOT_ENABLE, 32'hFFFF_FFFF);
    wait_cycles(4000);
    expect_model_locks("registers: slots enabled under traffic");

    // A slice page written under traffic: disabled slots drop lock, the others keep it
    $display("cycle %0d: registers: slice 5 written under traffic", cycle);
    data = model_locks[5];
    for (int slot = 0; slot < 32; slot++)
      if (data[slot])
        watch(5, slot, !DISABLED_LIVE[slot]);
    slice_write_live(5, SLOT_ENABLE, loop_config[5].enable & ~DISABLED_LIVE);
    wait_cycles(800);
    reg_read32(slice_addr(5, LOCK_STATUS), expected);
    if ((expected & DISABLED_LIVE) != 0)
      fail($sformatf("registers: slice 5 LOCK_STATUS 0x%08h after slots 0x%08h were disabled", expected,
                     DISABLED_LIVE));
    for (int slot = 0; slot < 32; slot++)
      if (data[slot] && !DISABLED_LIVE[slot]) begin
        expect_tracking(5, slot, "registers: carriers left enabled");
        if (!expected[slot])
          fail($sformatf("registers: slice 5 slot %0d lost lock after another slot was disabled", slot));
      end
  endtask
