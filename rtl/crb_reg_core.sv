// Register port, core side and register decode

module crb_reg_core
  import crb_pkg::FFT_POINTS;
(
  input  logic         clk,
  input  logic         rst_n,

  // Crossing from the reg_clk side
  input  logic         cross_req,
  input  logic         cross_write,
  input  logic [11:0]  cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,

  // Global page
  output logic         aid_enable,
  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [31:0]  mbist_fail,
  input  logic [15:0]  mbist_cycles,
  input  logic [31:0]  lock_count0,
  input  logic [31:0]  lock_count1,
  input  logic [7:0]   revision,

  // Doppler-aid page
  output logic         map_write,
  output logic [4:0]   map_index,
  output logic [31:0]  map_wdata,
  output logic [7:0]   aid_read_addr,
  input  logic [31:0]  aid_read_data,

  // Configuration bus to the slices
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_ack,
  input  logic [255:0] cfg_rdata
);

  localparam logic [5:0] INIT_CYCLES = 6'd48;

  logic        req_sync;
  logic [5:0]  init_count;
  logic        initialized;
  logic        idle;
  logic        take;
  logic        decode;
  logic        waiting;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  page;
  logic [7:0]  offset;
  logic        global_page;
  logic        aid_page;
  logic        slice_page;
  logic        global_write;
  logic [31:0] scratch;
  logic [31:0] global_word;
  logic [31:0] read_word;
  logic        return_ack;
  logic [31:0] return_rdata;
  logic [31:0] answer_rdata;

  // Synchronize the crossing request
  crb_sync u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // Count the initialization after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 6'd0;
      initialized <= 1'b0;
    end else if (!initialized) begin
      init_count <= init_count + 6'd1;
      initialized <= (init_count == INIT_CYCLES - 6'd1);
    end
  end

  // Sequence the access
  // A request is taken only while the acknowledge is low, so each rise of the
  // synchronized request is carried out once.
  assign idle = !decode && !waiting && !cross_ack;
  assign take = idle && req_sync && initialized;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode <= 1'b0;
      waiting <= 1'b0;
      cross_ack <= 1'b0;
    end else if (decode) begin
      decode <= 1'b0;
      waiting <= slice_page;
      cross_ack <= !slice_page;
    end else if (waiting) begin
      waiting <= !return_ack;
      cross_ack <= return_ack;
    end else if (cross_ack) begin
      cross_ack <= req_sync;
    end else begin
      decode <= take;
    end
  end

  // Capture the held access from the reg_clk side
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= cross_write;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // Decode the page
  assign page = access_addr[11:8];
  assign offset = access_addr[7:0];
  assign global_page = (page == 4'h0);
  assign aid_page = (page == 4'h1);
  assign slice_page = page[3];
  assign global_write = decode && access_write && global_page;

  // Write the global page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aid_enable <= 1'b0;
    end else if (global_write && offset == 8'h01) begin
      aid_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (global_write && offset == 8'h08) begin
      scratch <= access_wdata;
    end
  end

  assign mbist_start = global_write && offset == 8'h03 && access_wdata[0];

  // Write the Doppler-aid map
  assign map_write = decode && access_write && aid_page && offset[7:5] == 3'd0;
  assign map_index = offset[4:0];
  assign map_wdata = access_wdata;
  assign aid_read_addr = offset;

  // Read the global page
  always_comb begin
    case (offset)
      8'h00:   global_word = {16'h4352, revision, 8'(FFT_POINTS)};
      8'h01:   global_word = {31'd0, aid_enable};
      8'h02:   global_word = {28'd0, mbist_done && mbist_fail == 32'd0, mbist_done, mbist_busy, initialized};
      8'h04:   global_word = mbist_fail;
      8'h05:   global_word = {16'd0, mbist_cycles};
      8'h06:   global_word = lock_count0;
      8'h07:   global_word = lock_count1;
      8'h08:   global_word = scratch;
      default: global_word = 32'd0;
    endcase
  end

  always_comb begin
    if (access_write) begin
      read_word = 32'd0;
    end else if (global_page) begin
      read_word = global_word;
    end else if (aid_page) begin
      read_word = aid_read_data;
    end else begin
      read_word = 32'd0;
    end
  end

  // Issue a slice-page access through the spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        cfg_valid[k] <= decode && slice_page && page[2:0] == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= access_write;
    cfg_addr <= offset;
    cfg_wdata <= access_wdata;
  end

  // Register the slice answer in the spine
  always_comb begin
    answer_rdata = 32'd0;
    for (int k = 0; k < 8; k++) begin
      answer_rdata = answer_rdata | (cfg_rdata[32*k +: 32] & {32{cfg_ack[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
    end else begin
      return_ack <= |cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    return_rdata <= answer_rdata;
  end

  // Hold the read data while the acknowledge is high
  always_ff @(posedge clk) begin
    if (decode && !slice_page) begin
      cross_rdata <= read_word;
    end else if (waiting && return_ack) begin
      cross_rdata <= access_write ? 32'd0 : return_rdata;
    end
  end

endmodule
