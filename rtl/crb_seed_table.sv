// Pending seeds, one register per slot

module crb_seed_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        aid_valid,
  input  logic [4:0]  aid_slot,
  input  logic [15:0] aid_freq,
  input  logic        aid_block,
  input  logic [31:0] slot_enable,
  input  logic [31:0] lock_status,
  output logic        aid_cancel_valid,
  output logic [4:0]  aid_cancel_slot,
  output logic [31:0] aid_busy,

  input  logic        post_valid,
  input  logic [4:0]  post_slot,
  input  logic [15:0] post_freq,
  input  logic [1:0]  post_state,

  input  logic        take_valid,
  input  logic [4:0]  take_slot,
  output logic        seed_valid,
  output logic [15:0] seed_freq,
  output logic [1:0]  seed_state,
  input  logic        test_enable
);

  import crb_pkg::*;

  logic [31:0] pending;
  logic [31:0] from_aid;
  logic [15:0] freq [32];
  logic [1:0]  state [32];

  logic        aid_accept;
  logic [31:0] aid_hit;
  logic        post_drop;
  logic [31:0] post_hit;
  logic [31:0] take_hit;
  logic [7:0]  group_clk;

  // Accept an aid seed only for an enabled, unlocked slot while the slice runs
  assign aid_accept = aid_valid && slot_enable[aid_slot] && !lock_status[aid_slot] && !aid_block;

  // Drop a searcher seed that meets a pending aid seed, and let an arriving one win below
  assign post_drop = pending[post_slot] && from_aid[post_slot];

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      aid_hit[s] = aid_accept && aid_slot == 5'(s);
      post_hit[s] = post_valid && !post_drop && post_slot == 5'(s);
      take_hit[s] = take_valid && take_slot == 5'(s);
    end
  end

  assign aid_busy = (pending & from_aid) | aid_hit;

  // Write, replace or take each slot's seed, where a write in the cycle of a take stays pending
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (rst || clear)
        pending[s] <= 1'b0;
      else if (aid_hit[s] || post_hit[s])
        pending[s] <= 1'b1;
      else if (take_hit[s])
        pending[s] <= 1'b0;
    end
  end

  // Clock each group of four slots only when a seed is written into it
  for (genvar g = 0; g < 8; g++) begin : g_group
    crb_clock_gate u_gate_seeds (
      .clk         (clk),
      .enable      (|(aid_hit[4*g +: 4] | post_hit[4*g +: 4])),
      .test_enable (test_enable),
      .gated_clk   (group_clk[g])
    );

    logic [3:0]  from_aid_q;
    logic [15:0] freq_q [4];
    logic [1:0]  state_q [4];

    always_ff @(posedge group_clk[g]) begin
      for (int s = 0; s < 4; s++) begin
        if (aid_hit[4*g+s]) begin
          from_aid_q[s] <= 1'b1;
          freq_q[s] <= aid_freq;
          state_q[s] <= TRACK;
        end else if (post_hit[4*g+s]) begin
          from_aid_q[s] <= 1'b0;
          freq_q[s] <= post_freq;
          state_q[s] <= post_state;
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign from_aid[4*g+s] = from_aid_q[s];
      assign freq[4*g+s] = freq_q[s];
      assign state[4*g+s] = state_q[s];
    end
  end

  // Hand the taken seed to e6
  always_ff @(posedge clk) begin
    if (rst)
      seed_valid <= 1'b0;
    else
      seed_valid <= take_valid && pending[take_slot];
  end

  always_ff @(posedge clk) begin
    seed_freq <= freq[take_slot];
    seed_state <= state[take_slot];
  end

  // Free the searcher position that holds the slot
  always_ff @(posedge clk) begin
    if (rst)
      aid_cancel_valid <= 1'b0;
    else
      aid_cancel_valid <= aid_accept;
  end

  always_ff @(posedge clk) begin
    aid_cancel_slot <= aid_slot;
  end

endmodule
