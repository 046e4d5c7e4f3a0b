// Sameness case: full lanes in round robin, searched and reseeded

`timescale 1ns/1ps

module sameness_round_robin;
`include "sameness_bench.svh"

  localparam int TRAFFIC_CYCLES = 14000;

  // Carrier of each slot: QPSK, BPSK on slots 7, 15, 23 and 31, and weak QPSK on slots 5, 11, 17,
  // 23 and 29. A weak carrier (magnitude 500) peaks well above SEARCH_THRESH but its lock metric
  // stays near 350, under the lock threshold, so it is reseeded again after every settle count.
  function automatic real carrier_freq(int lane, int slot);
    return -0.095 + 0.19 * ((slot * 7 + lane * 3) % 32) / 31.0;
  endfunction

  function automatic bit is_weak(int slot);
    return slot % 6 == 5;
  endfunction

  function automatic bit is_bpsk(int slot);
    return slot % 8 == 7 && !is_weak(slot);
  endfunction

  // Every lane carries slot (cycle mod 32) in every cycle
  bit traffic_on = 1'b0;
  int symbols [8][32] = '{default: '{default: 0}};

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        int slot;
        int n;
        slot = (cycle + 2) % 32;
        n = symbols[lane][slot]++;
        present(lane, cycle + 2, is_bpsk(slot) ? bpsk(slot, carrier_freq(lane, slot), n)
                                              : qpsk(slot, carrier_freq(lane, slot), n, is_weak(slot) ? 500.0 : 990.0));
      end
    end
  end

  logic [31:0] qpsk_mask;
  logic [31:0] weak_mask;
  logic [31:0] data;
  int          reseeds [8];
  int          total;

  initial begin
    case_name = "round_robin";
    note($sformatf("core clock %0.3f ns", period_ns));
    for (int slot = 0; slot < 32; slot++) begin
      qpsk_mask[slot] = !is_bpsk(slot);
      weak_mask[slot] = is_weak(slot);
    end

    // Reset and set every slice to search with a dwell of one block
    fork
      reg_reset(4);
      core_reset(12);
    join
    wait_initialized();
    for (int slice = 0; slice < 8; slice++) begin
      slice_write(slice, SLOT_ENABLE, 32'hFFFF_FFFF);
      slice_write(slice, SLOT_QPSK, qpsk_mask);
      slice_write(slice, LOCK_COUNT, 32'h0000_2010);
      slice_write(slice, SEARCH_SWEEP, {16'd3277, 16'hE666});
      slice_write(slice, SEARCH_THRESH, 32'd20);
      slice_write(slice, SEARCH_TIMEOUT, 32'd600);
      slice_write(slice, SEARCH_CTRL, 32'h8000_0104);
    end
    note("eight slices searching: 4 steps of 0.05 from -0.1, dwell 1, threshold 20");

    // Full traffic, with the searchers' progress read as it goes
    traffic_on = 1'b1;
    for (int part = 1; part <= 4; part++) begin
      wait_cycles(TRAFFIC_CYCLES / 4);
      total = 0;
      for (int slice = 0; slice < 8; slice++) begin
        slice_read(slice, SEARCH_STATUS, data);
        reseeds[slice] = int'(data[31:16]);
        total += reseeds[slice];
      end
      note($sformatf("%0d of %0d traffic cycles, %0d reseeds in all", part * TRAFFIC_CYCLES / 4, TRAFFIC_CYCLES,
                     total));
    end

    // No weak carrier locks, and every slice reseeds again and again
    for (int slice = 0; slice < 8; slice++) begin
      slice_read(slice, LOCK_STATUS, data);
      check((data & weak_mask) == 0, $sformatf("slice %0d: a weak carrier locked (LOCK_STATUS 0x%08h)", slice, data));
      note($sformatf("slice %0d: %0d reseeds, LOCK_STATUS 0x%08h", slice, reseeds[slice], data));
      check(reseeds[slice] >= 5 * 4, $sformatf("slice %0d: only %0d reseeds", slice, reseeds[slice]));
    end
    traffic_on = 1'b0;
    finish_case();
  end

endmodule
