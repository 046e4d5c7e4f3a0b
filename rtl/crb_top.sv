// Chetwynd-CRB top level

module crb_top (
  input  logic         clk,
  input  logic         rst_n,

  // Lanes from the channelizer
  input  logic [7:0]   lane_in_valid,
  input  logic [95:0]  lane_in_i,
  input  logic [95:0]  lane_in_q,
  input  logic [39:0]  lane_in_slot,

  // Lanes to the demapper
  output logic [7:0]   lane_out_valid,
  output logic [95:0]  lane_out_i,
  output logic [95:0]  lane_out_q,
  output logic [39:0]  lane_out_slot,
  output logic [7:0]   lane_out_lock,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int IN_WIDTH = 29;
  localparam int OUT_WIDTH = 30;

  // Clocks and resets
  logic         reg_clk_muxed;
  logic         core_rst_n_sync;
  logic         reg_rst_n_sync;
  logic [3:0]   column_rst_n;
  logic         spine_rst_n;

  // Lanes at the slices
  logic [7:0]   slice_in_valid;
  logic [11:0]  slice_in_i [8];
  logic [11:0]  slice_in_q [8];
  logic [4:0]   slice_in_slot [8];
  logic [7:0]   slice_out_valid;
  logic [11:0]  slice_out_i [8];
  logic [11:0]  slice_out_q [8];
  logic [4:0]   slice_out_slot [8];
  logic [7:0]   slice_out_lock;

  // Register crossing
  logic         cross_req;
  logic         cross_write;
  logic [11:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;

  // Register decode
  logic         aid_enable;
  logic         mbist_start;
  logic         mbist_active;
  logic         mbist_busy;
  logic         mbist_done;
  logic [31:0]  mbist_fail;
  logic [15:0]  mbist_cycles;
  logic [31:0]  lock_count0;
  logic [31:0]  lock_count1;
  logic [7:0]   revision;
  logic         map_write;
  logic [4:0]   map_index;
  logic [31:0]  map_wdata;
  logic [7:0]   aid_read_addr;
  logic [31:0]  aid_read_data;

  // Configuration bus
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_ack;
  logic [255:0] cfg_rdata;

  // Doppler aid
  logic [7:0]   aid_lock_valid;
  logic [7:0]   aid_lock_locked;
  logic [39:0]  aid_lock_slot;
  logic [127:0] aid_lock_freq;
  logic [7:0]   aid_seed_valid;
  logic [39:0]  aid_seed_slot;
  logic [127:0] aid_seed_freq;

  // MBIST broadcast
  logic         bist_mode;
  logic         bist_clear;
  logic         bist_read;
  logic         bist_write;
  logic [6:0]   bist_addr;
  logic         bist_data;
  logic [7:0]   bist_ready;
  logic [31:0]  bist_fail;

  // Tie off the chains until scan is stitched
  assign scan_out = 24'd0;

  // Clock the register port from clk in test mode
  crb_clock_mux u_reg_clk_mux (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .test_mode (test_mode),
    .clk_out   (reg_clk_muxed)
  );

  // Synchronize both resets
  crb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  crb_reset_sync u_reg_reset_sync (
    .clk        (reg_clk_muxed),
    .rst_n      (reg_rst_n),
    .rst_n_sync (reg_rst_n_sync)
  );

  crb_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_n_sync   (core_rst_n_sync),
    .column_rst_n (column_rst_n),
    .spine_rst_n  (spine_rst_n)
  );

  // Lane stations, two on each side of the slice
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic                 in_port_valid;
    logic [IN_WIDTH-1:0]  in_port_data;
    logic [IN_WIDTH-1:0]  in_slice_data;
    logic                 out_station_valid;
    logic [OUT_WIDTH-1:0] out_station_data;
    logic [OUT_WIDTH-1:0] out_port_data;

    crb_lane_station #(.WIDTH(IN_WIDTH)) u_input_register (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .in_valid  (lane_in_valid[k]),
      .in_data   ({lane_in_slot[5*k +: 5], lane_in_q[12*k +: 12], lane_in_i[12*k +: 12]}),
      .out_valid (in_port_valid),
      .out_data  (in_port_data)
    );

    crb_lane_station #(.WIDTH(IN_WIDTH)) u_input_station (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .in_valid  (in_port_valid),
      .in_data   (in_port_data),
      .out_valid (slice_in_valid[k]),
      .out_data  (in_slice_data)
    );

    assign slice_in_i[k] = in_slice_data[11:0];
    assign slice_in_q[k] = in_slice_data[23:12];
    assign slice_in_slot[k] = in_slice_data[28:24];

    crb_lane_station #(.WIDTH(OUT_WIDTH)) u_output_station (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .in_valid  (slice_out_valid[k]),
      .in_data   ({slice_out_lock[k], slice_out_slot[k], slice_out_q[k], slice_out_i[k]}),
      .out_valid (out_station_valid),
      .out_data  (out_station_data)
    );

    crb_lane_station #(.WIDTH(OUT_WIDTH)) u_output_register (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .in_valid  (out_station_valid),
      .in_data   (out_station_data),
      .out_valid (lane_out_valid[k]),
      .out_data  (out_port_data)
    );

    assign lane_out_i[12*k +: 12] = out_port_data[11:0];
    assign lane_out_q[12*k +: 12] = out_port_data[23:12];
    assign lane_out_slot[5*k +: 5] = out_port_data[28:24];
    assign lane_out_lock[k] = out_port_data[29];
  end

  // Register port
  crb_reg_port u_reg_port (
    .clk         (reg_clk_muxed),
    .rst_n       (reg_rst_n_sync),
    .core_rst_n  (core_rst_n_sync),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  // Revision cells beside the read multiplexer
  crb_revision u_revision (
    .revision (revision)
  );

  crb_reg_core u_reg_core (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .aid_enable    (aid_enable),
    .mbist_start   (mbist_start),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_cycles  (mbist_cycles),
    .lock_count0   (lock_count0),
    .lock_count1   (lock_count1),
    .revision      (revision),
    .map_write     (map_write),
    .map_index     (map_index),
    .map_wdata     (map_wdata),
    .aid_read_addr (aid_read_addr),
    .aid_read_data (aid_read_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Doppler-aid table
  crb_aid_table u_aid_table (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .enable      (aid_enable),
    .hold        (mbist_active),
    .map_write   (map_write),
    .map_index   (map_index),
    .map_wdata   (map_wdata),
    .read_addr   (aid_read_addr),
    .read_data   (aid_read_data),
    .lock_valid  (aid_lock_valid),
    .lock_locked (aid_lock_locked),
    .lock_slot   (aid_lock_slot),
    .lock_freq   (aid_lock_freq),
    .seed_valid  (aid_seed_valid),
    .seed_slot   (aid_seed_slot),
    .seed_freq   (aid_seed_freq)
  );

  // Lock counts
  crb_lock_count u_lock_count (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .clear       (mbist_active),
    .lock_valid  (aid_lock_valid),
    .lock_locked (aid_lock_locked),
    .lock_count0 (lock_count0),
    .lock_count1 (lock_count1)
  );

  // MBIST controller
  crb_mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .start      (mbist_start),
    .bist_mode  (bist_mode),
    .bist_clear (bist_clear),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_ready (bist_ready),
    .bist_fail  (bist_fail),
    .active     (mbist_active),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .cycles     (mbist_cycles)
  );

  // Slices, with slice k in column k mod 4

  crb_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (column_rst_n[0]),
    .in_valid        (slice_in_valid[0]),
    .in_i            (slice_in_i[0]),
    .in_q            (slice_in_q[0]),
    .in_slot         (slice_in_slot[0]),
    .out_valid       (slice_out_valid[0]),
    .out_i           (slice_out_i[0]),
    .out_q           (slice_out_q[0]),
    .out_slot        (slice_out_slot[0]),
    .out_lock        (slice_out_lock[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[31:0]),
    .aid_lock_valid  (aid_lock_valid[0]),
    .aid_lock_locked (aid_lock_locked[0]),
    .aid_lock_slot   (aid_lock_slot[4:0]),
    .aid_lock_freq   (aid_lock_freq[15:0]),
    .aid_seed_valid  (aid_seed_valid[0]),
    .aid_seed_slot   (aid_seed_slot[4:0]),
    .aid_seed_freq   (aid_seed_freq[15:0]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[0]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[3:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (column_rst_n[1]),
    .in_valid        (slice_in_valid[1]),
    .in_i            (slice_in_i[1]),
    .in_q            (slice_in_q[1]),
    .in_slot         (slice_in_slot[1]),
    .out_valid       (slice_out_valid[1]),
    .out_i           (slice_out_i[1]),
    .out_q           (slice_out_q[1]),
    .out_slot        (slice_out_slot[1]),
    .out_lock        (slice_out_lock[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[63:32]),
    .aid_lock_valid  (aid_lock_valid[1]),
    .aid_lock_locked (aid_lock_locked[1]),
    .aid_lock_slot   (aid_lock_slot[9:5]),
    .aid_lock_freq   (aid_lock_freq[31:16]),
    .aid_seed_valid  (aid_seed_valid[1]),
    .aid_seed_slot   (aid_seed_slot[9:5]),
    .aid_seed_freq   (aid_seed_freq[31:16]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[1]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[7:4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (column_rst_n[2]),
    .in_valid        (slice_in_valid[2]),
    .in_i            (slice_in_i[2]),
    .in_q            (slice_in_q[2]),
    .in_slot         (slice_in_slot[2]),
    .out_valid       (slice_out_valid[2]),
    .out_i           (slice_out_i[2]),
    .out_q           (slice_out_q[2]),
    .out_slot        (slice_out_slot[2]),
    .out_lock        (slice_out_lock[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[95:64]),
    .aid_lock_valid  (aid_lock_valid[2]),
    .aid_lock_locked (aid_lock_locked[2]),
    .aid_lock_slot   (aid_lock_slot[14:10]),
    .aid_lock_freq   (aid_lock_freq[47:32]),
    .aid_seed_valid  (aid_seed_valid[2]),
    .aid_seed_slot   (aid_seed_slot[14:10]),
    .aid_seed_freq   (aid_seed_freq[47:32]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[2]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[11:8]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (column_rst_n[3]),
    .in_valid        (slice_in_valid[3]),
    .in_i            (slice_in_i[3]),
    .in_q            (slice_in_q[3]),
    .in_slot         (slice_in_slot[3]),
    .out_valid       (slice_out_valid[3]),
    .out_i           (slice_out_i[3]),
    .out_q           (slice_out_q[3]),
    .out_slot        (slice_out_slot[3]),
    .out_lock        (slice_out_lock[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[127:96]),
    .aid_lock_valid  (aid_lock_valid[3]),
    .aid_lock_locked (aid_lock_locked[3]),
    .aid_lock_slot   (aid_lock_slot[19:15]),
    .aid_lock_freq   (aid_lock_freq[63:48]),
    .aid_seed_valid  (aid_seed_valid[3]),
    .aid_seed_slot   (aid_seed_slot[19:15]),
    .aid_seed_freq   (aid_seed_freq[63:48]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[3]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[15:12]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (column_rst_n[0]),
    .in_valid        (slice_in_valid[4]),
    .in_i            (slice_in_i[4]),
    .in_q            (slice_in_q[4]),
    .in_slot         (slice_in_slot[4]),
    .out_valid       (slice_out_valid[4]),
    .out_i           (slice_out_i[4]),
    .out_q           (slice_out_q[4]),
    .out_slot        (slice_out_slot[4]),
    .out_lock        (slice_out_lock[4]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[4]),
    .cfg_rdata       (cfg_rdata[159:128]),
    .aid_lock_valid  (aid_lock_valid[4]),
    .aid_lock_locked (aid_lock_locked[4]),
    .aid_lock_slot   (aid_lock_slot[24:20]),
    .aid_lock_freq   (aid_lock_freq[79:64]),
    .aid_seed_valid  (aid_seed_valid[4]),
    .aid_seed_slot   (aid_seed_slot[24:20]),
    .aid_seed_freq   (aid_seed_freq[79:64]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[4]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[19:16]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (column_rst_n[1]),
    .in_valid        (slice_in_valid[5]),
    .in_i            (slice_in_i[5]),
    .in_q            (slice_in_q[5]),
    .in_slot         (slice_in_slot[5]),
    .out_valid       (slice_out_valid[5]),
    .out_i           (slice_out_i[5]),
    .out_q           (slice_out_q[5]),
    .out_slot        (slice_out_slot[5]),
    .out_lock        (slice_out_lock[5]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[5]),
    .cfg_rdata       (cfg_rdata[191:160]),
    .aid_lock_valid  (aid_lock_valid[5]),
    .aid_lock_locked (aid_lock_locked[5]),
    .aid_lock_slot   (aid_lock_slot[29:25]),
    .aid_lock_freq   (aid_lock_freq[95:80]),
    .aid_seed_valid  (aid_seed_valid[5]),
    .aid_seed_slot   (aid_seed_slot[29:25]),
    .aid_seed_freq   (aid_seed_freq[95:80]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[5]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[23:20]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (column_rst_n[2]),
    .in_valid        (slice_in_valid[6]),
    .in_i            (slice_in_i[6]),
    .in_q            (slice_in_q[6]),
    .in_slot         (slice_in_slot[6]),
    .out_valid       (slice_out_valid[6]),
    .out_i           (slice_out_i[6]),
    .out_q           (slice_out_q[6]),
    .out_slot        (slice_out_slot[6]),
    .out_lock        (slice_out_lock[6]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[6]),
    .cfg_rdata       (cfg_rdata[223:192]),
    .aid_lock_valid  (aid_lock_valid[6]),
    .aid_lock_locked (aid_lock_locked[6]),
    .aid_lock_slot   (aid_lock_slot[34:30]),
    .aid_lock_freq   (aid_lock_freq[111:96]),
    .aid_seed_valid  (aid_seed_valid[6]),
    .aid_seed_slot   (aid_seed_slot[34:30]),
    .aid_seed_freq   (aid_seed_freq[111:96]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[6]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[27:24]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

  crb_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (column_rst_n[3]),
    .in_valid        (slice_in_valid[7]),
    .in_i            (slice_in_i[7]),
    .in_q            (slice_in_q[7]),
    .in_slot         (slice_in_slot[7]),
    .out_valid       (slice_out_valid[7]),
    .out_i           (slice_out_i[7]),
    .out_q           (slice_out_q[7]),
    .out_slot        (slice_out_slot[7]),
    .out_lock        (slice_out_lock[7]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[7]),
    .cfg_rdata       (cfg_rdata[255:224]),
    .aid_lock_valid  (aid_lock_valid[7]),
    .aid_lock_locked (aid_lock_locked[7]),
    .aid_lock_slot   (aid_lock_slot[39:35]),
    .aid_lock_freq   (aid_lock_freq[127:112]),
    .aid_seed_valid  (aid_seed_valid[7]),
    .aid_seed_slot   (aid_seed_slot[39:35]),
    .aid_seed_freq   (aid_seed_freq[127:112]),
    .bist_mode       (bist_mode),
    .bist_ready      (bist_ready[7]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (bist_fail[31:28]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (3'd0),
    .scan_out        ()
  );

endmodule
