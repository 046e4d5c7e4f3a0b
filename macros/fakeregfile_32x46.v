// Register file model (32x46)

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg  [45:0] rdata_out;
  input  wire [4:0]  raddr_in;
  input  wire        ren_in;
  input  wire [45:0] wdata_in;
  input  wire [4:0]  waddr_in;
  input  wire        wen_in;
  input  wire [45:0] wmask_in;
  input  wire        rclk;
  input  wire        wclk;

  reg [45:0] mem [0:31];
  reg [45:0] stuck_mask;

  // Text is held right-aligned, one character a byte, zero bytes in front
  reg [8*128-1:0] stuck_text;
  reg [8*256-1:0] path_text;

  function integer text_length;
    input [8*256-1:0] text;
    integer k;
    begin
      text_length = 0;
      for (k = 0; k < 256; k = k + 1)
        if (text[8*k +: 8] != 8'd0)
          text_length = k + 1;
    end
  endfunction

  // Drop the escapes and spaces that a netlist puts into instance names
  function [8*256-1:0] plain_path;
    input [8*256-1:0] text;
    integer k;
    integer n;
    begin
      plain_path = {256{8'd0}};
      n = 0;
      for (k = 255; k >= 0; k = k - 1)
        if (text[8*k +: 8] != 8'd0 && text[8*k +: 8] != 8'h5c && text[8*k +: 8] != 8'h20) begin
          plain_path = {plain_path[8*255-1:0], text[8*k +: 8]};
          n = n + 1;
        end
    end
  endfunction

  function contains;
    input [8*256-1:0] text;
    input [8*256-1:0] part;
    integer text_len;
    integer part_len;
    integer offset;
    integer k;
    reg same;
    begin
      contains = 1'b0;
      text_len = text_length(text);
      part_len = text_length(part);
      if (part_len > 0)
        for (offset = 0; offset + part_len <= text_len; offset = offset + 1) begin
          same = 1'b1;
          for (k = 0; k < part_len; k = k + 1)
            if (text[8*(offset+k) +: 8] != part[8*k +: 8])
              same = 1'b0;
          if (same)
            contains = 1'b1;
        end
    end
  endfunction

  // Each part of the text between dots must stand in the path, so that the flat
  // netlist names of a gate-level run (u_slice_3.u_u_bin_mem.u_macro) match too
  function contains_parts;
    input [8*256-1:0] path;
    input [8*128-1:0] text;
    reg [8*256-1:0] part;
    integer k;
    begin
      contains_parts = 1'b1;
      part = {256{8'd0}};
      for (k = 127; k >= -1; k = k - 1)
        if (k < 0 || text[8*k +: 8] == 8'h2e) begin
          if (text_length(part) > 0 && !contains(path, part))
            contains_parts = 1'b0;
          part = {256{8'd0}};
        end else if (text[8*k +: 8] != 8'd0) begin
          part = {part[8*255-1:0], text[8*k +: 8]};
        end
    end
  endfunction

  // Hold bit 5 at 1 on read in the instance that +mbist_stuck names
  initial begin
    stuck_mask = {46{1'b0}};
    stuck_text = {128{8'd0}};
    path_text = {256{8'd0}};
    if ($value$plusargs("mbist_stuck=%s", stuck_text)) begin
      $sformat(path_text, "%m");
      if (contains_parts(plain_path(path_text), stuck_text))
        stuck_mask[5] = 1'b1;
    end
  end

  // Read port, output held while ren_in is low
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck_mask;

  // Write port, masked
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
