// Carrier-recovery slice

module crb_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [4:0]  in_slot,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [4:0]  out_slot,
  output logic        out_lock,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        aid_lock_valid,
  output logic        aid_lock_locked,
  output logic [4:0]  aid_lock_slot,
  output logic [15:0] aid_lock_freq,
  input  logic        aid_seed_valid,
  input  logic [4:0]  aid_seed_slot,
  input  logic [15:0] aid_seed_freq,

  input  logic        bist_mode,
  output logic        bist_ready,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic        rst;

  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        aid_valid_q;
  logic [4:0]  aid_slot_q;
  logic [15:0] aid_freq_q;
  logic        bist_mode_q;
  logic        bist_clear_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [6:0]  bist_addr_q;
  logic        bist_data_q;

  logic        lane_open;
  logic        ctx_clear;
  logic [4:0]  clear_addr;
  logic        loop_busy;
  logic        collar_sel;

  logic        ctx_rd_en;
  logic [4:0]  ctx_rd_addr;
  logic [4:0]  ctx_slot;
  logic [45:0] nco_rd_data;
  logic [45:0] track_rd_data;
  logic        ctx_wr_en;
  logic [4:0]  ctx_wr_addr;
  logic [45:0] nco_wr_data;
  logic [45:0] track_wr_data;

  logic [31:0] slot_enable;
  logic [31:0] slot_qpsk;
  logic [4:0]  proportional_shift;
  logic [4:0]  integral_shift;
  logic [3:0]  filter_shift;
  logic [15:0] lock_thresh;
  logic [15:0] loss_thresh;
  logic [7:0]  lock_count;
  logic [7:0]  settle_count;
  logic [31:0] lock_status;

  logic        take_valid;
  logic [4:0]  take_slot;
  logic        seed_valid;
  logic [15:0] seed_freq;
  logic [1:0]  seed_state;
  logic [31:0] aid_busy;

  logic        tap_search;
  logic        wb_valid;
  logic [4:0]  wb_slot;
  logic        wb_claimable;
  logic        wb_step_landed;
  logic        wb_step_discarded;
  logic        wb_left_search;
  logic        aid_cancel_valid;
  logic [4:0]  aid_cancel_slot;
  logic        post_valid;
  logic [4:0]  post_slot;
  logic [15:0] post_freq;
  logic [1:0]  post_state;
  logic [31:0] held;
  logic        search_stop;
  logic        search_clear;
  logic        search_idle;
  logic        search_enable;
  logic [15:0] sweep_start;
  logic [15:0] sweep_step;
  logic [5:0]  sweep_steps;
  logic [5:0]  dwell;
  logic [31:0] search_thresh;
  logic [15:0] search_timeout;
  logic [15:0] search_window;
  logic [15:0] busy_positions;
  logic [15:0] reseed_count;

  logic        sym_rd_en;
  logic [6:0]  sym_rd_addr;
  logic [63:0] sym_rd_data;
  logic        sym_wr_en;
  logic [6:0]  sym_wr_addr;
  logic [63:0] sym_wr_data;
  logic [63:0] sym_wr_mask;
  logic        bin_rd_en;
  logic [6:0]  bin_rd_addr;
  logic [63:0] bin_rd_data;
  logic        bin_wr_en;
  logic [6:0]  bin_wr_addr;
  logic [63:0] bin_wr_data;
  logic [63:0] bin_wr_mask;

  // Register the reset once more inside the slice
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
      aid_valid_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      aid_valid_q <= aid_seed_valid;
      bist_mode_q <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    aid_slot_q <= aid_seed_slot;
    aid_freq_q <= aid_seed_freq;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // Scan is stitched after synthesis
  assign scan_out = 3'd0;

  // Sequencing
  crb_slice_bist u_bist (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode_q),
    .loop_busy    (loop_busy),
    .search_idle  (search_idle),
    .lane_open    (lane_open),
    .ctx_clear    (ctx_clear),
    .clear_addr   (clear_addr),
    .search_stop  (search_stop),
    .search_clear (search_clear),
    .collar_sel   (collar_sel),
    .bist_ready   (bist_ready)
  );

  // Configuration
  crb_slice_cfg u_cfg (
    .clk                (clk),
    .rst                (rst),
    .req_valid          (cfg_valid_q),
    .req_write          (cfg_write_q),
    .req_addr           (cfg_addr_q),
    .req_wdata          (cfg_wdata_q),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .status_clear       (ctx_clear),
    .lock_valid         (aid_lock_valid),
    .lock_locked        (aid_lock_locked),
    .lock_slot          (aid_lock_slot),
    .busy_positions     (busy_positions),
    .reseed_count       (reseed_count),
    .slot_enable        (slot_enable),
    .slot_qpsk          (slot_qpsk),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .filter_shift       (filter_shift),
    .lock_thresh        (lock_thresh),
    .loss_thresh        (loss_thresh),
    .lock_count         (lock_count),
    .settle_count       (settle_count),
    .sweep_start        (sweep_start),
    .sweep_step         (sweep_step),
    .sweep_steps        (sweep_steps),
    .dwell              (dwell),
    .search_enable      (search_enable),
    .search_thresh      (search_thresh),
    .search_timeout     (search_timeout),
    .search_window      (search_window),
    .lock_status        (lock_status),
    .test_enable        (scan_en)
  );

  // Loop
  crb_costas_loop u_loop (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (in_valid),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_slot            (in_slot),
    .out_valid          (out_valid),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_slot           (out_slot),
    .out_lock           (out_lock),
    .out_search         (tap_search),
    .lane_open          (lane_open),
    .ctx_clear          (ctx_clear),
    .clear_addr         (clear_addr),
    .loop_busy          (loop_busy),
    .ctx_rd_en          (ctx_rd_en),
    .ctx_rd_addr        (ctx_rd_addr),
    .ctx_slot           (ctx_slot),
    .nco_rd_data        (nco_rd_data),
    .track_rd_data      (track_rd_data),
    .ctx_wr_en          (ctx_wr_en),
    .ctx_wr_addr        (ctx_wr_addr),
    .nco_wr_data        (nco_wr_data),
    .track_wr_data      (track_wr_data),
    .slot_enable        (slot_enable),
    .slot_qpsk          (slot_qpsk),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .filter_shift       (filter_shift),
    .lock_thresh        (lock_thresh),
    .loss_thresh        (loss_thresh),
    .lock_count         (lock_count),
    .settle_count       (settle_count),
    .take_valid         (take_valid),
    .take_slot          (take_slot),
    .seed_valid         (seed_valid),
    .seed_freq          (seed_freq),
    .seed_state         (seed_state),
    .aid_busy           (aid_busy),
    .held               (held),
    .wb_valid           (wb_valid),
    .wb_slot            (wb_slot),
    .wb_claimable       (wb_claimable),
    .wb_step_landed     (wb_step_landed),
    .wb_step_discarded  (wb_step_discarded),
    .wb_left_search     (wb_left_search),
    .aid_lock_valid     (aid_lock_valid),
    .aid_lock_locked    (aid_lock_locked),
    .aid_lock_slot      (aid_lock_slot),
    .aid_lock_freq      (aid_lock_freq)
  );

  // Seeds
  crb_seed_table u_seeds (
    .clk              (clk),
    .rst              (rst),
    .clear            (ctx_clear),
    .aid_valid        (aid_valid_q),
    .aid_slot         (aid_slot_q),
    .aid_freq         (aid_freq_q),
    .aid_block        (search_stop),
    .slot_enable      (slot_enable),
    .lock_status      (lock_status),
    .aid_cancel_valid (aid_cancel_valid),
    .aid_cancel_slot  (aid_cancel_slot),
    .aid_busy         (aid_busy),
    .post_valid       (post_valid),
    .post_slot        (post_slot),
    .post_freq        (post_freq),
    .post_state       (post_state),
    .take_valid       (take_valid),
    .take_slot        (take_slot),
    .seed_valid       (seed_valid),
    .seed_freq        (seed_freq),
    .seed_state       (seed_state),
    .test_enable      (scan_en)
  );

  // Context memories
  crb_ctx_mem u_ctx_nco (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (ctx_rd_en),
    .rd_addr    (ctx_rd_addr),
    .rd_data    (nco_rd_data),
    .rd_addr_q  (ctx_slot),
    .wr_en      (ctx_wr_en),
    .wr_addr    (ctx_wr_addr),
    .wr_data    (nco_wr_data),
    .wr_mask    ({46{1'b1}}),
    .collar_sel (collar_sel),
    .bist_clear (bist_clear_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .fail        (bist_fail[0]),
    .test_enable (scan_en)
  );

  crb_ctx_mem u_ctx_track (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (ctx_rd_en),
    .rd_addr    (ctx_rd_addr),
    .rd_data    (track_rd_data),
    .rd_addr_q  (),
    .wr_en      (ctx_wr_en),
    .wr_addr    (ctx_wr_addr),
    .wr_data    (track_wr_data),
    .wr_mask    ({46{1'b1}}),
    .collar_sel (collar_sel),
    .bist_clear (bist_clear_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .fail        (bist_fail[1]),
    .test_enable (scan_en)
  );

  // Searcher and its memories
  crb_searcher u_searcher (
    .clk               (clk),
    .rst               (rst),
    .tap_valid         (out_valid),
    .tap_slot          (out_slot),
    .tap_i             (out_i),
    .tap_q             (out_q),
    .tap_search        (tap_search),
    .wb_valid          (wb_valid),
    .wb_slot           (wb_slot),
    .wb_claimable      (wb_claimable),
    .wb_step_landed    (wb_step_landed),
    .wb_step_discarded (wb_step_discarded),
    .wb_left_search    (wb_left_search),
    .aid_cancel_valid  (aid_cancel_valid),
    .aid_cancel_slot   (aid_cancel_slot),
    .post_valid        (post_valid),
    .post_slot         (post_slot),
    .post_freq         (post_freq),
    .post_state        (post_state),
    .held              (held),
    .search_stop       (search_stop),
    .search_clear      (search_clear),
    .search_idle       (search_idle),
    .search_enable     (search_enable),
    .sweep_start       (sweep_start),
    .sweep_step        (sweep_step),
    .sweep_steps       (sweep_steps),
    .dwell             (dwell),
    .search_thresh     (search_thresh),
    .search_timeout    (search_timeout),
    .search_window     (search_window),
    .slot_qpsk         (slot_qpsk),
    .busy_positions    (busy_positions),
    .reseed_count      (reseed_count),
    .sym_rd_en         (sym_rd_en),
    .sym_rd_addr       (sym_rd_addr),
    .sym_rd_data       (sym_rd_data),
    .sym_wr_en         (sym_wr_en),
    .sym_wr_addr       (sym_wr_addr),
    .sym_wr_data       (sym_wr_data),
    .sym_wr_mask       (sym_wr_mask),
    .bin_rd_en         (bin_rd_en),
    .bin_rd_addr       (bin_rd_addr),
    .bin_rd_data       (bin_rd_data),
    .bin_wr_en         (bin_wr_en),
    .bin_wr_addr       (bin_wr_addr),
    .bin_wr_data       (bin_wr_data),
    .bin_wr_mask       (bin_wr_mask),
    .test_enable       (scan_en)
  );

  crb_blk_mem u_sym_mem (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (sym_rd_en),
    .rd_addr    (sym_rd_addr),
    .rd_data    (sym_rd_data),
    .rd_addr_q  (),
    .wr_en      (sym_wr_en),
    .wr_addr    (sym_wr_addr),
    .wr_data    (sym_wr_data),
    .wr_mask    (sym_wr_mask),
    .collar_sel (collar_sel),
    .bist_clear (bist_clear_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .fail        (bist_fail[2]),
    .test_enable (scan_en)
  );

  crb_blk_mem u_bin_mem (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (bin_rd_en),
    .rd_addr    (bin_rd_addr),
    .rd_data    (bin_rd_data),
    .rd_addr_q  (),
    .wr_en      (bin_wr_en),
    .wr_addr    (bin_wr_addr),
    .wr_data    (bin_wr_data),
    .wr_mask    (bin_wr_mask),
    .collar_sel (collar_sel),
    .bist_clear (bist_clear_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .fail        (bist_fail[3]),
    .test_enable (scan_en)
  );

endmodule
