// Sameness case: slot 31 after resets and marches

`timescale 1ns/1ps

module sameness_resets;
`include "sameness_bench.svh"

  // Lanes are taken again this many cycles after rst_n rises, and after the last symbol taken
  // ahead of a march whose searchers are idle, as measured on revision 2. Slot 31 is the last
  // context word that the clear writes, so the first symbol that reads it meets the clear's end.
  localparam int RESET_OPEN = 35;
  localparam int MARCH_OPEN = 1359;

  // Round robin of slots 0 to 30 on every lane in every cycle, two cycles ahead
  bit traffic_on = 1'b0;
  int next_slot [8] = '{default: 0};
  int symbols [8][32] = '{default: '{default: 0}};

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!planned(lane, cycle + 2)) begin
          present(lane, cycle + 2, qpsk(next_slot[lane], 0.002 * (lane + 1), symbols[lane][next_slot[lane]]));
          symbols[lane][next_slot[lane]]++;
          next_slot[lane] = (next_slot[lane] + 1) % 31;
        end
      end
    end
  end

  // Slot 31 on lane k in cycle expected + k - 3, so that one lane has it in the first open cycle
  // even if the opening moves by a few cycles
  symbol_t slot31 [8];

  task automatic place_slot31(int expected);
    for (int lane = 0; lane < 8; lane++) begin
      slot31[lane] = qpsk(31, 0.0, 0);
      present(lane, expected + lane - 3, slot31[lane]);
    end
  endtask

  // Find the first cycle from which the lanes were taken again, and judge slot 31 there
  task automatic check_opening(string event_name, int from, int expected);
    int first;
    int hit;
    wait_cycles(expected + 8 + LATENCY - cycle);
    first = -1;
    for (int at = from + 1; at <= expected + 4 && first < 0; at++)
      for (int lane = 0; lane < 8; lane++)
        if (first < 0 && came_out(lane, at))
          first = at;
    hit = first - expected + 3;
    if (first < 0) begin
      fail($sformatf("%s: no lane taken by cycle %0d", event_name, expected + 4));
    end else if (hit < 0 || hit > 7) begin
      fail($sformatf("%s: lanes taken from cycle %0d, outside the slot 31 window %0d to %0d", event_name,
                     first, expected - 3, expected + 4));
    end else begin
      for (int lane = 0; lane < 8; lane++)
        check(came_out(lane, first) && !came_out(lane, first - 1),
              $sformatf("%s: lane %0d not opened in cycle %0d with the others", event_name, lane, first));
      check(phase_zero(slot31[hit], received[hit][first + LATENCY]),
            $sformatf("%s: slot 31 on lane %0d not derotated at phase 0", event_name, hit));
      note($sformatf("%s: slot 31 on lane %0d in the first open cycle %0d (%0d after the event)", event_name,
                     hit, first, first - from));
    end
  endtask

  int march_cycles;
  int last;
  logic [31:0] data;

  initial begin
    case_name = "resets";
    note($sformatf("core clock %0.3f ns", period_ns));

    // Power-up: both resets from time 0, traffic throughout
    traffic_on = 1'b1;
    fork
      reg_reset(4);
      begin
        repeat (12) @(negedge clk);
        place_slot31(cycle + RESET_OPEN);
        rst_n = 1'b1;
        rst_rise_cycle = cycle;
      end
    join
    check_opening("power-up", rst_rise_cycle, rst_rise_cycle + RESET_OPEN);
    wait_initialized();
    reg_read32(ID, data);
    note($sformatf("ID 0x%08h", data));

    // Core reset of the shortest length, under traffic
    wait_cycles(200);
    fork
      core_reset(8);
      begin
        wait (rst_n === 1'b0);
        repeat (8) @(negedge clk);
        place_slot31(cycle + RESET_OPEN);
      end
    join
    check_opening("core reset of 8 cycles", rst_rise_cycle, rst_rise_cycle + RESET_OPEN);

    // Long core reset
    wait_cycles(200);
    fork
      core_reset(150);
      begin
        wait (rst_n === 1'b0);
        repeat (150) @(negedge clk);
        place_slot31(cycle + RESET_OPEN);
      end
    join
    check_opening("core reset of 150 cycles", rst_rise_cycle, rst_rise_cycle + RESET_OPEN);

    // Both resets together
    wait_cycles(200);
    fork
      reg_reset(3);
      core_reset(20);
      begin
        wait (rst_n === 1'b0);
        repeat (20) @(negedge clk);
        place_slot31(cycle + RESET_OPEN);
      end
    join
    check_opening("both resets", rst_rise_cycle, rst_rise_cycle + RESET_OPEN);
    wait_initialized();

    // Core reset in the middle of a register write
    wait_cycles(100);
    fork
      slice_write(3, SLOT_QPSK, 32'hFFFF_FFFF);
      begin
        wait (reg_req === 1'b1);
        fork
          core_reset(12);
          begin
            wait (rst_n === 1'b0);
            repeat (12) @(negedge clk);
            place_slot31(cycle + RESET_OPEN);
          end
        join
      end
    join
    check_opening("core reset during a write", rst_rise_cycle, rst_rise_cycle + RESET_OPEN);
    wait_initialized();

    // Register port reset alone: the lanes keep running, slot 31 goes in the next core cycle
    wait_cycles(100);
    reg_reset(3);
    @(negedge clk);
    present(0, cycle + 3, qpsk(31, 0.0, 1));
    wait_cycles(3 + LATENCY + 2);
    check(came_out(0, cycle - LATENCY - 3), "register port reset: slot 31 lost on lane 0");
    note("register port reset: slot 31 on lane 0 taken");
    wait_initialized();

    // Two marches with idle searchers under full traffic
    for (int march = 0; march < 2; march++) begin
      wait_cycles(300);
      fork
        run_march(march_cycles);
        begin
          last_taken(0, last);
          place_slot31(last + MARCH_OPEN);
        end
      join
      note($sformatf("march %0d: MBIST_CYCLES %0d, last symbol taken in cycle %0d", march, march_cycles, last));
      check_opening($sformatf("march %0d", march), last, last + MARCH_OPEN);
    end

    traffic_on = 1'b0;
    finish_case();
  end

endmodule
