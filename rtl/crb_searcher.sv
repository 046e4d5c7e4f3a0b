// Sweep searcher

module crb_searcher
  import crb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        tap_valid,
  input  logic [4:0]  tap_slot,
  input  logic [11:0] tap_i,
  input  logic [11:0] tap_q,
  input  logic        tap_search,

  input  logic        wb_valid,
  input  logic [4:0]  wb_slot,
  input  logic        wb_claimable,
  input  logic        wb_step_landed,
  input  logic        wb_step_discarded,
  input  logic        wb_left_search,

  input  logic        aid_cancel_valid,
  input  logic [4:0]  aid_cancel_slot,

  output logic        post_valid,
  output logic [4:0]  post_slot,
  output logic [15:0] post_freq,
  output logic [1:0]  post_state,
  output logic [31:0] held,

  input  logic        search_stop,
  input  logic        search_clear,
  output logic        search_idle,

  input  logic        search_enable,
  input  logic [15:0] sweep_start,
  input  logic [15:0] sweep_step,
  input  logic [5:0]  sweep_steps,
  input  logic [5:0]  dwell,
  input  logic [31:0] search_thresh,
  input  logic [15:0] search_timeout,
  input  logic [15:0] search_window,
  input  logic [31:0] slot_qpsk,
  output logic [15:0] busy_positions,
  output logic [15:0] reseed_count,

  output logic        sym_rd_en,
  output logic [6:0]  sym_rd_addr,
  input  logic [63:0] sym_rd_data,
  output logic        sym_wr_en,
  output logic [6:0]  sym_wr_addr,
  output logic [63:0] sym_wr_data,
  output logic [63:0] sym_wr_mask,

  output logic        bin_rd_en,
  output logic [6:0]  bin_rd_addr,
  input  logic [63:0] bin_rd_data,
  output logic        bin_wr_en,
  output logic [6:0]  bin_wr_addr,
  output logic [63:0] bin_wr_data,
  output logic [63:0] bin_wr_mask,

  input  logic        test_enable
);

  localparam int POINTS = FFT_POINTS;
  localparam int POSITIONS = 256 / POINTS;
  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int TAG_WIDTH = POSITION_BITS + INDEX_BITS;
  localparam int SHOWN = (POSITIONS < 16) ? POSITIONS : 16;

  typedef enum logic [2:0] {
    FREE,
    POSTING,
    LANDING,
    COLLECTING,
    FILLING,
    QUEUED,
    RUNNING,
    CANCELLED
  } position_state_t;

  // Position records
  position_state_t          state [POSITIONS];
  logic [4:0]               slot [POSITIONS];
  logic [5:0]               step [POSITIONS];
  logic [15:0]              step_freq [POSITIONS];
  logic [5:0]               dwell_count [POSITIONS];
  logic [INDEX_BITS-1:0]    sample_count [POSITIONS];
  logic [15:0]              idle_time [POSITIONS];

  logic                     flush;
  logic [POSITIONS-1:0]     holding;
  logic [POSITIONS-1:0]     free;
  logic [POSITIONS-1:0]     posting;
  logic [POSITIONS-1:0]     queued;
  logic [POSITIONS-1:0]     waiting;
  logic [POSITIONS-1:0]     in_engine;
  logic [POSITIONS-1:0]     cancelled;
  logic [POSITIONS-1:0]     wb_same;
  logic [POSITIONS-1:0]     release_now;
  logic [POSITIONS-1:0]     landed;
  logic [POSITIONS-1:0]     tap_hit;

  logic                     claim;
  logic [POSITION_BITS-1:0] claim_position;

  logic                     take;
  logic [POSITION_BITS-1:0] take_position;
  logic                     sample_valid;
  logic [TAG_WIDTH-1:0]     sample_tag;
  logic [POSITION_BITS-1:0] sample_position;
  logic [INDEX_BITS-1:0]    sample_index;
  logic signed [15:0]       sample_i;
  logic signed [15:0]       sample_q;
  logic                     sample_busy;
  logic                     block_written;

  logic                     start;
  logic [POSITION_BITS-1:0] start_position;
  logic                     start_ready;
  logic                     reader_active;
  logic [POSITION_BITS-1:0] reader_position;
  logic [INDEX_BITS-1:0]    reader_index;
  logic                     read_valid_1;
  logic                     read_valid_2;
  logic                     read_valid_3;
  logic [INDEX_BITS-1:0]    read_index_1;
  logic [INDEX_BITS-1:0]    read_index_2;
  logic [INDEX_BITS-1:0]    read_index_3;
  logic [31:0]              read_high;
  logic [31:0]              read_sample;
  logic                     fft_in_valid;
  logic [INDEX_BITS-1:0]    fft_in_index;
  logic signed [15:0]       fft_in_re;
  logic signed [15:0]       fft_in_im;
  logic                     fft_out_valid;
  logic [INDEX_BITS-1:0]    fft_out_index;
  logic signed [15:0]       fft_out_re;
  logic signed [15:0]       fft_out_im;

  logic                     done_valid;
  logic [POSITION_BITS-1:0] done_position;
  logic [31:0]              peak_value;
  logic [INDEX_BITS-1:0]    peak_bin;
  logic [6:0]               dwell_blocks;
  logic                     done_last;
  logic                     decide;

  logic                     decide_1_valid;
  logic [POSITION_BITS-1:0] decide_1_position;
  logic [31:0]              decide_1_peak;
  logic signed [INDEX_BITS-1:0] decide_1_bin;
  logic                     decide_1_qpsk;
  logic [15:0]              decide_1_freq;
  logic [5:0]               decide_1_step;
  logic [15:0]              bin_offset;
  logic [6:0]               step_blocks;

  logic                     decide_2_valid;
  logic [POSITION_BITS-1:0] decide_2_position;
  logic                     decide_2_above;
  logic                     decide_2_qpsk;
  logic [15:0]              decide_2_raw;
  logic                     decide_2_wrap;
  logic [5:0]               decide_2_step;
  logic [15:0]              decide_2_freq;

  logic                     decide_3_valid;
  logic [POSITION_BITS-1:0] decide_3_position;
  logic                     decide_3_above;
  logic                     decide_3_qpsk;
  logic [14:0]              decide_3_distance;
  logic [5:0]               decide_3_step;
  logic [15:0]              decide_3_freq;
  logic [15:0]              window_offset;

  logic                     decide_4_valid;
  logic [POSITION_BITS-1:0] decide_4_position;
  logic                     decide_4_above;
  logic [15:0]              decide_4_seed;
  logic [5:0]               decide_4_step;
  logic [15:0]              decide_4_freq;

  logic                     reseed_post;
  logic [POSITIONS-1:0]     post_candidates;
  logic                     step_post;
  logic [POSITION_BITS-1:0] post_position;
  logic [31:0]              held_next;
  logic [SHOWN-1:0]         busy;
  logic                     idle_next;

  function automatic logic [POSITION_BITS-1:0] lowest(input logic [POSITIONS-1:0] bits);
    lowest = '0;
    for (int p = POSITIONS - 1; p >= 0; p--)
      if (bits[p])
        lowest = POSITION_BITS'(p);
  endfunction

  assign flush = rst | search_clear;

  // Classify each position
  for (genvar p = 0; p < POSITIONS; p++) begin : g_flags
    assign free[p] = (state[p] == FREE);
    assign holding[p] = (state[p] != FREE) && (state[p] != CANCELLED);
    assign posting[p] = (state[p] == POSTING);
    assign queued[p] = (state[p] == QUEUED);
    assign cancelled[p] = (state[p] == CANCELLED);
    assign waiting[p] = (state[p] == POSTING) || (state[p] == LANDING) || (state[p] == COLLECTING);
    assign in_engine[p] = (state[p] == FILLING) || (state[p] == RUNNING) || (state[p] == CANCELLED);
    assign wb_same[p] = holding[p] && (slot[p] == wb_slot);
    assign landed[p] = wb_valid && wb_step_landed && wb_same[p] && (state[p] == LANDING);
    // Take no sample under stop, so that idle stays once reached
    assign tap_hit[p] = tap_valid && tap_search && !search_stop && (state[p] == COLLECTING) && (slot[p] == tap_slot);
    assign release_now[p] = (aid_cancel_valid && holding[p] && (slot[p] == aid_cancel_slot))
                          || (wb_valid && wb_same[p] && (wb_step_discarded || wb_left_search))
                          || (waiting[p] && (idle_time[p] >= search_timeout));
  end

  // Claim the lowest free position at a claimable write-back, but not for
  // a slot whose aid seed is accepted in the same cycle, as that seed wins
  assign claim = wb_valid && wb_claimable && search_enable && !search_stop && !(|wb_same) && (|free)
              && !(aid_cancel_valid && (aid_cancel_slot == wb_slot));
  assign claim_position = lowest(free);

  // Raise the samples of collecting positions to the fourth power
  assign take = |tap_hit;
  assign take_position = lowest(tap_hit);

  crb_fourth_power #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fourth_power (
    .clk       (clk),
    .rst       (flush),
    .in_valid  (take),
    .in_qpsk   (slot_qpsk[tap_slot]),
    .in_i      (signed'(tap_i)),
    .in_q      (signed'(tap_q)),
    .in_tag    ({take_position, sample_count[take_position]}),
    .out_valid (sample_valid),
    .out_tag   (sample_tag),
    .out_i     (sample_i),
    .out_q     (sample_q),
    .busy      (sample_busy)
  );

  // Write the sample into its half of the position's word
  assign sample_position = sample_tag[TAG_WIDTH-1:INDEX_BITS];
  assign sample_index = sample_tag[INDEX_BITS-1:0];
  assign sym_wr_en = sample_valid;
  assign sym_wr_addr = 7'({sample_position, sample_index[INDEX_BITS-1:1]});
  assign sym_wr_data = {sample_q, sample_i, sample_q, sample_i};
  assign sym_wr_mask = sample_index[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  assign block_written = sample_valid && (sample_index == INDEX_BITS'(POINTS - 1));

  // Start the lowest queued block when the reader is free
  assign start = (!reader_active || (reader_index == INDEX_BITS'(POINTS - 1)))
              && !search_stop && start_ready && (|queued);
  assign start_position = lowest(queued);

  always_ff @(posedge clk) begin
    if (flush) begin
      reader_active <= 1'b0;
    end else if (start) begin
      reader_active <= 1'b1;
    end else if (reader_index == INDEX_BITS'(POINTS - 1)) begin
      reader_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      reader_index <= '0;
    end else if (start) begin
      reader_index <= '0;
      reader_position <= start_position;
    end else if (reader_active) begin
      reader_index <= reader_index + 1'b1;
    end
  end

  // Read one word for every two samples
  assign sym_rd_en = reader_active && !reader_index[0];
  assign sym_rd_addr = 7'({reader_position, reader_index[INDEX_BITS-1:1]});

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= reader_active;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_index_1 <= reader_index;
    read_index_2 <= read_index_1;
    read_index_3 <= read_index_2;
  end

  // Keep the odd sample until its turn
  always_ff @(posedge clk) begin
    if (read_valid_3 && !read_index_3[0])
      read_high <= sym_rd_data[63:32];
  end

  assign read_sample = read_index_3[0] ? read_high : sym_rd_data[31:0];

  always_ff @(posedge clk) begin
    if (flush)
      fft_in_valid <= 1'b0;
    else
      fft_in_valid <= read_valid_3;
  end

  always_ff @(posedge clk) begin
    fft_in_index <= read_index_3;
    fft_in_re <= signed'(read_sample[15:0]);
    fft_in_im <= signed'(read_sample[31:16]);
  end

  crb_fft #(
    .POINTS (POINTS)
  ) u_fft (
    .clk       (clk),
    .rst       (flush),
    .in_valid  (fft_in_valid),
    .in_index  (fft_in_index),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_index (fft_out_index),
    .out_re    (fft_out_re),
    .out_im      (fft_out_im),
    .test_enable (test_enable)
  );

  crb_bin_accum #(
    .POINTS    (POINTS),
    .POSITIONS (POSITIONS)
  ) u_bin_accum (
    .clk            (clk),
    .rst            (flush),
    .start_valid    (start),
    .start_position (start_position),
    .start_first    (dwell_count[start_position] == 6'd0),
    .start_ready    (start_ready),
    .in_valid       (fft_out_valid),
    .in_index       (fft_out_index),
    .in_re          (fft_out_re),
    .in_im          (fft_out_im),
    .cancelled      (cancelled),
    .bin_rd_en      (bin_rd_en),
    .bin_rd_addr    (bin_rd_addr),
    .bin_rd_data    (bin_rd_data),
    .bin_wr_en      (bin_wr_en),
    .bin_wr_addr    (bin_wr_addr),
    .bin_wr_data    (bin_wr_data),
    .bin_wr_mask    (bin_wr_mask),
    .done_valid     (done_valid),
    .done_position  (done_position),
    .peak_value     (peak_value),
    .peak_bin       (peak_bin),
    .test_enable    (test_enable)
  );

  // Decide at the end of the dwell
  assign dwell_blocks = (dwell == 6'd0) ? 7'd1 : {1'b0, dwell};
  assign done_last = ({1'b0, dwell_count[done_position]} + 7'd1) >= dwell_blocks;
  assign decide = done_valid && done_last && (state[done_position] == RUNNING) && !release_now[done_position];

  always_ff @(posedge clk) begin
    if (flush)
      decide_1_valid <= 1'b0;
    else
      decide_1_valid <= decide;
  end

  always_ff @(posedge clk) begin
    decide_1_position <= done_position;
    decide_1_peak <= peak_value;
    decide_1_bin <= signed'(peak_bin);
    decide_1_qpsk <= slot_qpsk[slot[done_position]];
    decide_1_freq <= step_freq[done_position];
    decide_1_step <= step[done_position];
  end

  // Offset the step frequency by the peak bin
  assign bin_offset = decide_1_qpsk ? (16'(decide_1_bin) <<< (14 - INDEX_BITS))
                                    : (16'(decide_1_bin) <<< (15 - INDEX_BITS));
  assign step_blocks = (sweep_steps == 6'd0) ? 7'd1 : {1'b0, sweep_steps};

  always_ff @(posedge clk) begin
    if (flush)
      decide_2_valid <= 1'b0;
    else
      decide_2_valid <= decide_1_valid;
  end

  always_ff @(posedge clk) begin
    decide_2_position <= decide_1_position;
    decide_2_above <= decide_1_peak > search_thresh;
    decide_2_qpsk <= decide_1_qpsk;
    decide_2_raw <= decide_1_freq + bin_offset;
    decide_2_wrap <= ({1'b0, decide_1_step} + 7'd1) >= step_blocks;
    decide_2_step <= decide_1_step + 6'd1;
    decide_2_freq <= decide_1_freq + sweep_step;
  end

  // Measure the raw seed from the window centre
  always_ff @(posedge clk) begin
    if (flush)
      decide_3_valid <= 1'b0;
    else
      decide_3_valid <= decide_2_valid;
  end

  always_ff @(posedge clk) begin
    decide_3_position <= decide_2_position;
    decide_3_above <= decide_2_above;
    decide_3_qpsk <= decide_2_qpsk;
    decide_3_distance <= 15'(decide_2_raw - search_window);
    decide_3_step <= decide_2_wrap ? 6'd0 : decide_2_step;
    decide_3_freq <= decide_2_wrap ? sweep_start : decide_2_freq;
  end

  // Wrap the seed into the Doppler window
  assign window_offset = decide_3_qpsk ? 16'(signed'(decide_3_distance[13:0]))
                                       : 16'(signed'(decide_3_distance[14:0]));

  always_ff @(posedge clk) begin
    if (flush)
      decide_4_valid <= 1'b0;
    else
      decide_4_valid <= decide_3_valid;
  end

  always_ff @(posedge clk) begin
    decide_4_position <= decide_3_position;
    decide_4_above <= decide_3_above;
    decide_4_seed <= search_window + window_offset;
    decide_4_step <= decide_3_step;
    decide_4_freq <= decide_3_freq;
  end

  // Post a reseed first, else the lowest pending step seed
  assign reseed_post = decide_4_valid && decide_4_above && !search_stop
                    && (state[decide_4_position] == RUNNING) && !release_now[decide_4_position];
  assign post_candidates = posting & ~release_now;
  assign step_post = !reseed_post && !search_stop && (|post_candidates);
  assign post_position = lowest(post_candidates);

  always_ff @(posedge clk) begin
    if (flush)
      post_valid <= 1'b0;
    else
      post_valid <= reseed_post | step_post;
  end

  always_ff @(posedge clk) begin
    if (reseed_post) begin
      post_slot <= slot[decide_4_position];
      post_freq <= decide_4_seed;
      post_state <= TRACK;
    end else begin
      post_slot <= slot[post_position];
      post_freq <= step_freq[post_position];
      post_state <= SEARCH;
    end
  end

  // Count reseeds, saturating at 0xFFFF
  always_ff @(posedge clk) begin
    if (rst)
      reseed_count <= '0;
    else if (reseed_post && reseed_count != 16'hFFFF)
      reseed_count <= reseed_count + 1'b1;
  end

  // Step each position through claim, seed, samples, engine and decision
  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic done_here;
    logic decide_here;
    logic start_here;
    logic claim_here;
    logic post_here;
    logic filled_here;
    logic event_here;
    logic position_clk;
    position_state_t       state_q;
    logic [4:0]            slot_q;
    logic [5:0]            step_q;
    logic [15:0]           step_freq_q;
    logic [5:0]            dwell_count_q;
    logic [INDEX_BITS-1:0] sample_count_q;

    assign done_here = done_valid && (done_position == POSITION_BITS'(p));
    assign decide_here = decide_4_valid && (decide_4_position == POSITION_BITS'(p));
    assign start_here = start && (start_position == POSITION_BITS'(p));
    assign claim_here = claim && (claim_position == POSITION_BITS'(p));
    assign post_here = step_post && (post_position == POSITION_BITS'(p));
    assign filled_here = block_written && (sample_position == POSITION_BITS'(p));

    // Clock the position only for its own events. The idle timeout's expiry is one of them, and
    // its count runs on the free clock, so a position whose carrier has stopped is still freed.
    assign event_here = flush | done_here | decide_here | release_now[p] | claim_here | post_here
                      | landed[p] | tap_hit[p] | filled_here | start_here;

    crb_clock_gate u_gate_position (
      .clk         (clk),
      .enable      (event_here),
      .test_enable (test_enable),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (flush) begin
        state_q <= FREE;
      end else if (done_here) begin
        if ((state_q == CANCELLED) || release_now[p]) begin
          state_q <= FREE;
        end else if (!done_last) begin
          state_q <= COLLECTING;
          sample_count_q <= '0;
          dwell_count_q <= dwell_count_q + 6'd1;
        end
      // The last block of the dwell stays running until the decision
      end else if (decide_here) begin
        if ((state_q == CANCELLED) || release_now[p] || decide_4_above) begin
          state_q <= FREE;
        end else begin
          state_q <= POSTING;
          step_q <= decide_4_step;
          step_freq_q <= decide_4_freq;
          dwell_count_q <= 6'd0;
        end
      end else if (release_now[p]) begin
        if ((state_q == RUNNING) || start_here)
          state_q <= CANCELLED;
        else
          state_q <= FREE;
      end else begin
        case (state_q)
          FREE: begin
            if (claim_here) begin
              state_q <= POSTING;
              slot_q <= wb_slot;
              step_q <= 6'd0;
              step_freq_q <= sweep_start;
              dwell_count_q <= 6'd0;
            end
          end
          POSTING: begin
            if (post_here)
              state_q <= LANDING;
          end
          LANDING: begin
            if (landed[p]) begin
              state_q <= COLLECTING;
              sample_count_q <= '0;
            end
          end
          COLLECTING: begin
            if (tap_hit[p]) begin
              sample_count_q <= sample_count_q + 1'b1;
              if (sample_count_q == INDEX_BITS'(POINTS - 1))
                state_q <= FILLING;
            end
          end
          FILLING: begin
            if (filled_here)
              state_q <= QUEUED;
          end
          QUEUED: begin
            if (start_here)
              state_q <= RUNNING;
          end
          RUNNING, CANCELLED: begin
          end
        endcase
      end
    end

    // Count cycles without a sample while waiting or collecting
    always_ff @(posedge clk) begin
      if (!waiting[p] || landed[p] || tap_hit[p])
        idle_time[p] <= '0;
      else
        idle_time[p] <= idle_time[p] + 1'b1;
    end

    assign state[p] = state_q;
    assign slot[p] = slot_q;
    assign step[p] = step_q;
    assign step_freq[p] = step_freq_q;
    assign dwell_count[p] = dwell_count_q;
    assign sample_count[p] = sample_count_q;
  end

  // Report held slots, busy positions and idle
  always_comb begin
    held_next = '0;
    for (int p = 0; p < POSITIONS; p++)
      if (holding[p])
        held_next[slot[p]] = 1'b1;
    // Hold a reseeded slot one cycle longer, so that its seed is pending
    // before the loop can find the slot unheld and claimable
    if (post_valid && (post_state == TRACK))
      held_next[post_slot] = 1'b1;
  end

  // A queued block counts only while the engine may still start it
  assign idle_next = !sample_busy && !(|in_engine) && (search_stop || !(|queued));

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= '0;
      search_idle <= 1'b1;
    end else begin
      held <= held_next;
      search_idle <= idle_next;
    end
  end

  // Show the first eight positions that hold a carrier
  always_ff @(posedge clk) begin
    if (flush)
      busy <= '0;
    else
      busy <= holding[SHOWN-1:0];
  end

  assign busy_positions = 16'(busy);

endmodule
