// Sameness case: MBIST hand-over with searcher samples in flight

`timescale 1ns/1ps

module sameness_mbist_handover;
`include "sameness_bench.svh"

  localparam int MARCHES = 4;

  // Gap from the last symbol taken to the first one taken again, for a march whose searchers are
  // idle (sameness_resets)
  localparam int IDLE_GAP = 1359;

  // Slots in turn on every lane: 16 searched carriers on lane 0 and 9 on lane 4, each at the
  // shortest return that keeps every symbol a sample, and 32 tracked carriers on the others
  function automatic int slots_of(int lane);
    return lane == 0 ? 16 : lane == 4 ? 9 : 32;
  endfunction

  function automatic real carrier_freq(int lane, int slot);
    return -0.09 + 0.18 * ((slot * 5 + lane) % 16) / 15.0;
  endfunction

  bit traffic_on = 1'b0;
  int symbols [8][32] = '{default: '{default: 0}};

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        int slot;
        slot = (cycle + 2) % slots_of(lane);
        present(lane, cycle + 2, qpsk(slot, carrier_freq(lane, slot), symbols[lane][slot]++));
      end
    end
  end

  int march_cycles;
  int last;
  int first;
  int gap;
  logic [31:0] data;

  initial begin
    case_name = "mbist_handover";
    note($sformatf("core clock %0.3f ns", period_ns));
    fork
      reg_reset(4);
      core_reset(12);
    join
    wait_initialized();

    // Slices 0 and 4 search and never reseed, so their positions keep taking samples
    for (int slice = 0; slice < 8; slice++) begin
      slice_write(slice, SLOT_ENABLE, 32'hFFFF_FFFF);
      slice_write(slice, SLOT_QPSK, 32'hFFFF_FFFF);
    end
    for (int slice = 0; slice < 8; slice += 4) begin
      slice_write(slice, LOCK_COUNT, 32'h0000_FF10);
      slice_write(slice, SEARCH_SWEEP, {16'd3277, 16'hE666});
      slice_write(slice, SEARCH_THRESH, 32'hFFFF_FFFF);
      slice_write(slice, SEARCH_CTRL, 32'h8000_0104);
    end
    traffic_on = 1'b1;
    note("slices 0 and 4 searching under full traffic");

    // Marches started at different points of the searchers' blocks
    for (int march = 0; march < MARCHES; march++) begin
      wait_cycles(1500 + 173 * march);
      fork
        run_march(march_cycles);
        last_taken(0, last);
      join
      wait_cycles(80);
      first = first_taken(0, last, cycle - LATENCY);
      gap = first - last;
      check(first > 0 && gap >= IDLE_GAP, $sformatf("march %0d: lane 0 taken again %0d cycles after its last symbol",
                                                    march, gap));

      // Contexts cleared on exit: every carrier's first symbol is derotated at phase 0
      for (int lane = 0; lane < 8; lane += 4)
        for (int at = first; at < first + slots_of(lane); at++)
          check(came_out(lane, at) && phase_zero(sent[lane][at], received[lane][at + LATENCY]),
                $sformatf("march %0d: lane %0d symbol of cycle %0d not derotated at phase 0", march, lane, at));
      note($sformatf("march %0d: MBIST_CYCLES %0d, lane 0 quiet from cycle %0d for %0d cycles (%0d more than idle)",
                     march, march_cycles, last + 1, gap - 1, gap - IDLE_GAP));
      for (int slice = 0; slice < 8; slice += 4) begin
        slice_read(slice, SEARCH_STATUS, data);
        note($sformatf("march %0d: slice %0d SEARCH_STATUS 0x%08h", march, slice, data));
      end
    end

    traffic_on = 1'b0;
    finish_case();
  end

endmodule
