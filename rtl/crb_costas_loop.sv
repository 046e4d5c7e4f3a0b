// Costas loop pipeline, e0 to e7

module crb_costas_loop (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [11:0]        in_i,
  input  logic [11:0]        in_q,
  input  logic [4:0]         in_slot,
  output logic               out_valid,
  output logic [11:0]        out_i,
  output logic [11:0]        out_q,
  output logic [4:0]         out_slot,
  output logic               out_lock,
  output logic               out_search,

  input  logic               lane_open,
  input  logic               ctx_clear,
  input  logic [4:0]         clear_addr,
  output logic               loop_busy,

  output logic               ctx_rd_en,
  output logic [4:0]         ctx_rd_addr,
  input  logic [4:0]         ctx_slot,
  input  logic [45:0]        nco_rd_data,
  input  logic [45:0]        track_rd_data,
  output logic               ctx_wr_en,
  output logic [4:0]         ctx_wr_addr,
  output logic [45:0]        nco_wr_data,
  output logic [45:0]        track_wr_data,

  input  logic [31:0]        slot_enable,
  input  logic [31:0]        slot_qpsk,
  input  logic [4:0]         proportional_shift,
  input  logic [4:0]         integral_shift,
  input  logic [3:0]         filter_shift,
  input  logic [15:0]        lock_thresh,
  input  logic [15:0]        loss_thresh,
  input  logic [7:0]         lock_count,
  input  logic [7:0]         settle_count,

  output logic               take_valid,
  output logic [4:0]         take_slot,
  input  logic               seed_valid,
  input  logic [15:0]        seed_freq,
  input  logic [1:0]         seed_state,
  input  logic [31:0]        aid_busy,
  input  logic [31:0]        held,

  output logic               wb_valid,
  output logic [4:0]         wb_slot,
  output logic               wb_claimable,
  output logic               wb_step_landed,
  output logic               wb_step_discarded,
  output logic               wb_left_search,

  output logic               aid_lock_valid,
  output logic               aid_lock_locked,
  output logic [4:0]         aid_lock_slot,
  output logic [15:0]        aid_lock_freq
);

  import crb_pkg::*;

  // Context fields carried from the read to the write-back
  typedef struct packed {
    logic [21:0] phase_base;
    logic [23:0] freq;
    logic [15:0] level;
    logic        locked;
    logic [1:0]  state;
    logic        locked_track;
    logic [7:0]  count_track;
    logic [7:0]  settle_track;
  } carry_t;

  logic               valid_e0;
  logic [11:0]        i_e0;
  logic [11:0]        q_e0;
  logic               valid_e1;
  logic [4:0]         slot_e1;
  logic [11:0]        i_e1;
  logic [11:0]        q_e1;
  logic               valid_e2;
  logic [4:0]         slot_e2;
  logic [11:0]        i_e2;
  logic [11:0]        q_e2;
  logic               valid_e3;
  logic [4:0]         slot_e3;
  logic               valid_e4;
  logic [4:0]         slot_e4;
  logic               valid_e5;
  logic [4:0]         slot_e5;
  logic               qpsk_e5;
  logic               enable_e6;
  logic               held_e6;

  carry_t             carry_e2;
  carry_t             carry_e3;
  carry_t             carry_e4;
  carry_t             carry_e5;
  carry_t             carry_e6;

  logic [21:0]        phase_e2;
  logic [7:0]         count_e2;
  logic [7:0]         settle_e2;
  logic               locked_track_e2;
  logic [7:0]         count_track_e2;
  logic [7:0]         settle_track_e2;

  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;
  logic signed [12:0] rotated_i_neg;
  logic signed [12:0] rotated_q_neg;
  logic signed [13:0] error_e6;
  logic signed [16:0] metric_delta_e6;

  logic [23:0]        freq_loop;
  logic [21:0]        phase_loop;
  logic [15:0]        level_filtered;

  logic               rule_seed;
  logic               rule_search;
  logic               apply_loop;
  logic               apply_search;
  logic               apply_hold;
  logic [23:0]        freq_next;
  logic [21:0]        phase_next;
  logic [15:0]        level_next;
  logic [1:0]         state_next;
  logic               locked_next;
  logic [7:0]         count_next;
  logic [7:0]         settle_next;
  logic               lock_change;

  // e0: lane input, the slot lands in the context read address registers
  assign ctx_rd_en = in_valid && lane_open;
  assign ctx_rd_addr = in_slot;

  always_ff @(posedge clk) begin
    if (rst)
      valid_e0 <= 1'b0;
    else
      valid_e0 <= ctx_rd_en;
  end

  always_ff @(posedge clk) begin
    i_e0 <= in_i;
    q_e0 <= in_q;
  end

  // e1 and e2: wait for the context
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
    end else begin
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
    end
  end

  always_ff @(posedge clk) begin
    slot_e1 <= ctx_slot;
    i_e1 <= i_e0;
    q_e1 <= q_e0;
    slot_e2 <= slot_e1;
    i_e2 <= i_e1;
    q_e2 <= q_e1;
  end

  // Unpack the context words
  assign phase_e2 = nco_rd_data[21:0];
  assign carry_e2.freq = nco_rd_data[45:22];
  assign carry_e2.level = track_rd_data[15:0];
  assign count_e2 = track_rd_data[23:16];
  assign carry_e2.locked = track_rd_data[24];
  assign carry_e2.state = track_rd_data[26:25];
  assign settle_e2 = track_rd_data[34:27];

  // e3: phase base, lock decision and table look-up
  assign carry_e2.phase_base = phase_e2 + carry_e2.freq[23:2];
  assign carry_e2.locked_track = locked_track_e2;
  assign carry_e2.count_track = count_track_e2;
  assign carry_e2.settle_track = settle_track_e2;

  crb_lock_detector u_lock_detector (
    .level       (carry_e2.level),
    .count       (count_e2),
    .locked      (carry_e2.locked),
    .settle      (settle_e2),
    .lock_thresh (lock_thresh),
    .loss_thresh (loss_thresh),
    .lock_count  (lock_count),
    .locked_next (locked_track_e2),
    .count_next  (count_track_e2),
    .settle_next (settle_track_e2)
  );

  crb_derotator u_derotator (
    .clk           (clk),
    .phase         (phase_e2[21:12]),
    .sym_i         (i_e2),
    .sym_q         (q_e2),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .rotated_i_neg (rotated_i_neg),
    .rotated_q_neg (rotated_q_neg)
  );

  // e3 to e5: carry the context beside the derotator
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  always_ff @(posedge clk) begin
    slot_e3 <= slot_e2;
    slot_e4 <= slot_e3;
    slot_e5 <= slot_e4;
    carry_e3 <= carry_e2;
    carry_e4 <= carry_e3;
    carry_e5 <= carry_e4;
    qpsk_e5 <= slot_qpsk[slot_e4];
  end

  // e6: output register, detector and seed take
  assign take_valid = valid_e5;
  assign take_slot = slot_e5;

  crb_phase_detector u_phase_detector (
    .clk           (clk),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q),
    .rotated_i_neg (rotated_i_neg),
    .rotated_q_neg (rotated_q_neg),
    .qpsk          (qpsk_e5),
    .level         (carry_e5.level),
    .out_i         (out_i),
    .out_q         (out_q),
    .error         (error_e6),
    .metric_delta  (metric_delta_e6)
  );

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_e5;
  end

  // Clear the lock flag of empty stages so the lane output is never unknown
  always_ff @(posedge clk) begin
    out_slot <= slot_e5;
    carry_e6 <= carry_e5;
    carry_e6.locked <= valid_e5 && carry_e5.locked;
    enable_e6 <= slot_enable[slot_e5];
    held_e6 <= held[slot_e5];
  end

  assign out_lock = carry_e6.locked;
  assign out_search = (carry_e6.state == SEARCH);

  // e7: loop filter, NCO and metric filter
  crb_loop_filter u_loop_filter (
    .error              (error_e6),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .freq               (carry_e6.freq),
    .phase_base         (carry_e6.phase_base),
    .metric_delta       (metric_delta_e6),
    .level              (carry_e6.level),
    .filter_shift       (filter_shift),
    .freq_next          (freq_loop),
    .phase_next         (phase_loop),
    .level_next         (level_filtered)
  );

  // Pick one update rule, in order: disabled, seed, held search, loop
  // A seed is only taken beside a symbol, so the seed rule needs no valid term
  assign rule_seed = enable_e6 && seed_valid && !carry_e6.locked;
  assign rule_search = enable_e6 && !rule_seed && (carry_e6.state == SEARCH) && held_e6;
  assign apply_hold = out_valid && !enable_e6;
  assign apply_search = out_valid && rule_search;
  assign apply_loop = out_valid && enable_e6 && !rule_seed && !rule_search;

  // Form the new context, all zero when no symbol is present so that the initialization writes clear it
  always_comb begin
    freq_next = 24'd0;
    if (apply_loop)
      freq_next = freq_loop;
    else if (rule_seed)
      freq_next = {seed_freq, 8'd0};
    else if (out_valid)
      freq_next = carry_e6.freq;
  end

  always_comb begin
    phase_next = 22'd0;
    if (apply_loop)
      phase_next = phase_loop;
    else if (out_valid)
      phase_next = carry_e6.phase_base;
  end

  assign level_next = out_valid ? level_filtered : 16'd0;

  always_comb begin
    state_next = TRACK;
    if (apply_hold)
      state_next = HOLD;
    else if (rule_seed)
      state_next = seed_state;
    else if (apply_search)
      state_next = SEARCH;
  end

  assign locked_next = apply_loop && carry_e6.locked_track;
  assign count_next = apply_loop ? carry_e6.count_track : 8'd0;

  always_comb begin
    settle_next = 8'd0;
    if (apply_loop)
      settle_next = carry_e6.settle_track;
    else if (rule_seed && seed_state == TRACK)
      settle_next = settle_count;
  end

  // Write the context, or clear it during initialization
  assign ctx_wr_en = out_valid || ctx_clear;
  assign ctx_wr_addr = ctx_clear ? clear_addr : out_slot;
  assign nco_wr_data = {freq_next, phase_next};
  assign track_wr_data = {11'd0, settle_next, state_next, locked_next, count_next, level_next};

  // Report the write-back to the searcher, registered at e7 beside the write data
  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else
      wb_valid <= out_valid;
  end

  always_ff @(posedge clk) begin
    wb_slot <= out_slot;
    wb_claimable <= slot_enable[out_slot] && !locked_next && state_next == TRACK && settle_next == 8'd0 && !aid_busy[out_slot];
    wb_step_landed <= rule_seed && seed_state == SEARCH;
    wb_step_discarded <= seed_valid && seed_state == SEARCH && !rule_seed;
    wb_left_search <= out_valid && carry_e6.state == SEARCH && state_next != SEARCH;
  end

  // Report lock changes to the aid table
  assign lock_change = locked_next != carry_e6.locked;

  always_ff @(posedge clk) begin
    if (rst) begin
      aid_lock_valid <= 1'b0;
      aid_lock_locked <= 1'b0;
    end else begin
      aid_lock_valid <= lock_change;
      if (lock_change)
        aid_lock_locked <= locked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lock_change) begin
      aid_lock_slot <= out_slot;
      aid_lock_freq <= freq_next[23:8];
    end
  end

  // Drain check for the BIST sequencer
  assign loop_busy = valid_e0 || valid_e1 || valid_e2 || valid_e3 || valid_e4 || valid_e5 || out_valid || wb_valid;

endmodule
