// Port trace of crb_top

`timescale 1ps/1ps

module crb_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  lane_in_valid,
  input logic [95:0] lane_in_i,
  input logic [95:0] lane_in_q,
  input logic [39:0] lane_in_slot,
  input logic [7:0]  lane_out_valid,
  input logic [95:0] lane_out_i,
  input logic [95:0] lane_out_q,
  input logic [39:0] lane_out_slot,
  input logic [7:0]  lane_out_lock,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        test_mode,
  input logic        scan_en,
  input logic [23:0] scan_in,
  input logic [23:0] scan_out
);

  int    file = 0;
  string path;
  longint core_edges = 0;
  longint reg_edges = 0;

  // Open the trace named on the command line
  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port trace: no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "# clock edge time_ps in:clk in:rst_n in:lane_in_valid in:lane_in_i in:lane_in_q",
              " in:lane_in_slot in:reg_clk in:reg_rst_n in:reg_req in:reg_write in:reg_addr",
              " in:reg_wdata in:test_mode in:scan_en in:scan_in out:lane_out_valid out:lane_out_i",
              " out:lane_out_q out:lane_out_slot out:lane_out_lock out:reg_ack out:reg_rdata",
              " out:scan_out");
  end

  // Write every port at a rising edge of either clock, ahead of the edge's own updates
  function automatic void write_line(string clock, longint edge_count);
    $fdisplay(file, "%s %0d %0d %b %b %h %h %h %h %b %b %b %b %h %h %b %b %h %h %h %h %h %h %b %h %h",
              clock, edge_count, $time, clk, rst_n, lane_in_valid, lane_in_i, lane_in_q,
              lane_in_slot, reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, test_mode,
              scan_en, scan_in, lane_out_valid, lane_out_i, lane_out_q, lane_out_slot,
              lane_out_lock, reg_ack, reg_rdata, scan_out);
  endfunction

  always @(posedge clk) begin
    core_edges++;
    write_line("clk", core_edges);
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    write_line("reg_clk", reg_edges);
  end

  // Close with a line that marks the trace complete
  final begin
    if (file != 0) begin
      $fdisplay(file, "# end %0d %0d %0d", core_edges, reg_edges, $time);
      $fclose(file);
    end
  end

endmodule

bind crb_top crb_port_trace u_port_trace (.*);
