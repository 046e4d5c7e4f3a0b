// Sameness case: aid seeds at the edge of an unlocking update

`timescale 1ns/1ps

module sameness_aid_edge;
`include "sameness_bench.svh"

  // One reporter (slice 5, slot 0) and two slices of locked targets, all in group 1
  localparam int REPORTER_SLICE = 5;
  localparam int TARGET_SLICES [2] = '{4, 6};
  localparam int TARGETS = 7;
  localparam int FOLLOWING = 5;

  // Target t of a slice sits at slot 18 + 2t in slice 4 and 17 + 2t in slice 6. Its seed arrives
  // (t - 3) cycles after the write-back (e8) of the update that unlocks it.
  function automatic int target_slot(int index, int target);
    return (index == 0 ? 18 : 17) + 2 * target;
  endfunction

  function automatic int arrival_offset(int target);
    return target - 3;
  endfunction

  symbol_t target_symbol [2][TARGETS];
  int      unlock_cycle [2][TARGETS];
  logic [31:0] data;
  logic [31:0] target_mask [2];
  logic [31:0] aid_map [32];
  int      start;

  // Reporter's second symbol 20 degrees off its first: the loop, with ki = 0 and lock count 1,
  // locks on it and reports a frequency of about 0.029 cycle per symbol
  localparam real REPORTER_TURN = 0.055;

  initial begin
    case_name = "aid_edge";
    note($sformatf("core clock %0.3f ns", period_ns));
    fork
      reg_reset(4);
      core_reset(12);
    join
    wait_initialized();

    // Group 1: the reporter and every target
    aid_map = '{default: 32'd0};
    aid_map[(32 * REPORTER_SLICE) / 8][3:0] = 4'd1;
    for (int index = 0; index < 2; index++) begin
      target_mask[index] = '0;
      for (int target = 0; target < TARGETS; target++) begin
        int carrier;
        carrier = 32 * TARGET_SLICES[index] + target_slot(index, target);
        aid_map[carrier / 8][4 * (carrier % 8) +: 4] = 4'd1;
        target_mask[index][target_slot(index, target)] = 1'b1;
      end
    end
    for (int word = 0; word < 32; word++)
      if (aid_map[word] != 0)
        reg_write32(AID_MAP + 12'(word), aid_map[word]);
    slice_write(REPORTER_SLICE, SLOT_ENABLE, 32'h0000_0001);
    slice_write(REPORTER_SLICE, SLOT_QPSK, 32'h0000_0001);
    slice_write(REPORTER_SLICE, LOOP_GAIN, 32'h0000_0001);
    slice_write(REPORTER_SLICE, LOCK_COUNT, 32'h0000_0001);
    for (int index = 0; index < 2; index++) begin
      slice_write(TARGET_SLICES[index], SLOT_ENABLE, target_mask[index]);
      slice_write(TARGET_SLICES[index], SLOT_QPSK, target_mask[index]);
    end

    // Lock the targets on the loop alone, at frequency 0, one symbol each every 10 cycles
    @(negedge clk);
    start = cycle + 4;
    for (int round = 0; round < 40; round++)
      for (int index = 0; index < 2; index++)
        for (int target = 0; target < TARGETS; target++)
          present(TARGET_SLICES[index], start + 10 * round + target,
                  qpsk(target_slot(index, target), 0.0, round));
    wait_cycles(400 + 2 * LATENCY);
    for (int index = 0; index < 2; index++) begin
      slice_read(TARGET_SLICES[index], LOCK_STATUS, data);
      check(data == target_mask[index], $sformatf("slice %0d: targets not all locked (LOCK_STATUS 0x%08h)",
                                                  TARGET_SLICES[index], data));
    end
    note("targets locked");

    // Every locked target loses lock at its next update; only then may lock reports seed
    for (int index = 0; index < 2; index++)
      slice_write(TARGET_SLICES[index], LOCK_THRESH, 32'h7FFF_7FFF);
    reg_write32(CONTROL, 32'd1);

    // Reporter locks on its second symbol (k2); the seed of slot s arrives at edge k2 + 16 + s, and
    // the target's update written back at kt + 11
    @(negedge clk);
    start = cycle + 10;
    present(REPORTER_SLICE, start, at_angle(0, 0.125));
    present(REPORTER_SLICE, start + 10, at_angle(0, 0.125 + REPORTER_TURN));
    for (int index = 0; index < 2; index++) begin
      for (int target = 0; target < TARGETS; target++) begin
        int slot;
        slot = target_slot(index, target);
        unlock_cycle[index][target] = start + 10 + 5 + slot - arrival_offset(target);
        for (int follow = 0; follow <= FOLLOWING; follow++)
          present(TARGET_SLICES[index], unlock_cycle[index][target] + 10 * follow, at_angle(slot, 0.125));
      end
    end
    wait_cycles(start + 10 * FOLLOWING + 60 + 2 * LATENCY - cycle);

    // A seed arriving at e8 or earlier is dropped, from e9 on it lands on the next symbol and
    // turns the third symbol after the unlock by the group frequency
    for (int index = 0; index < 2; index++) begin
      for (int target = 0; target < TARGETS; target++) begin
        int at;
        int offset;
        int magnitude_i;
        int magnitude_q;
        bit turned;
        at = unlock_cycle[index][target];
        offset = arrival_offset(target);
        check(came_out(TARGET_SLICES[index], at) && received[TARGET_SLICES[index]][at + LATENCY].lock === 1'b1,
              $sformatf("slice %0d slot %0d: not locked ahead of its unlocking update", TARGET_SLICES[index],
                        target_slot(index, target)));
        check(came_out(TARGET_SLICES[index], at + 10) && received[TARGET_SLICES[index]][at + 10 + LATENCY].lock === 1'b0,
              $sformatf("slice %0d slot %0d: still locked after its unlocking update", TARGET_SLICES[index],
                        target_slot(index, target)));
        magnitude_i = $signed(received[TARGET_SLICES[index]][at + 30 + LATENCY].i);
        magnitude_q = $signed(received[TARGET_SLICES[index]][at + 30 + LATENCY].q);
        magnitude_i = magnitude_i < 0 ? -magnitude_i : magnitude_i;
        magnitude_q = magnitude_q < 0 ? -magnitude_q : magnitude_q;
        turned = (magnitude_i - magnitude_q > 100) || (magnitude_q - magnitude_i > 100);
        check(turned == (offset >= 1),
              $sformatf("slice %0d slot %0d: seed at e8%+0d %s", TARGET_SLICES[index], target_slot(index, target),
                        offset, turned ? "landed, but should be dropped" : "dropped, but should land"));
        note($sformatf("slice %0d slot %0d: seed at e8%+0d %s (I %0d, Q %0d three symbols on)", TARGET_SLICES[index],
                       target_slot(index, target), offset, turned ? "landed" : "dropped",
                       $signed(received[TARGET_SLICES[index]][at + 30 + LATENCY].i),
                       $signed(received[TARGET_SLICES[index]][at + 30 + LATENCY].q)));
      end
    end
    reg_read32(AID_FREQ + 12'd1, data);
    check(data[31] === 1'b1 && data[15:0] != 16'd0, $sformatf("AID_FREQ1 0x%08h", data));
    note($sformatf("AID_FREQ1 0x%08h", data));
    finish_case();
  end

endmodule
