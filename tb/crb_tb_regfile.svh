// Register-file activity checks

package crb_tb_regfile_pkg;

  // Set by the bench: checks on, and the searcher's macros idle after a reset
  bit    regfile_watch = 1'b0;
  bit    search_idle = 1'b0;

  // Errors for the bench to report
  string regfile_errors[$];

endpackage

// Bound to every register-file macro, judged at the macro's own clock pins
module crb_tb_regfile_check #(
  parameter int ADDR_BITS = 5,
  parameter bit SEARCHER = 1'b0
) (
  input logic                 rclk,
  input logic                 wclk,
  input logic                 ren,
  input logic                 wen,
  input logic [ADDR_BITS-1:0] raddr,
  input logic [ADDR_BITS-1:0] waddr
);
  import crb_tb_regfile_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;

  bit      read_open[WORDS] = '{default: 1'b0};
  realtime edge_time = -1.0;
  int      reported = 0;
  string   name = "";

  initial begin
    string path;
    path = $sformatf("%m");

    // Keep the macro's path, without the escapes and spaces of netlist names
    for (int index = 0; index < path.len(); index++) begin
      if (path.substr(index, index + 15) == ".u_regfile_check")
        break;
      if (path[index] != "\\" && path[index] != " ")
        name = {name, path.substr(index, index)};
    end
  end

  // Follow every access, but report only while the bench's checks are on, so that the clear after a
  // core reset closes the reads cut short by it
  function automatic void report(string message);
    if (!regfile_watch)
      return;
    if (reported < 4)
      regfile_errors.push_back($sformatf("register file %s: %s", name, message));
    reported++;
  endfunction

  // Take the read before the write of the same edge. Both pins carry one clock, so each time step
  // is judged once.
  always @(posedge rclk or posedge wclk) begin
    if ($realtime != edge_time) begin
      edge_time = $realtime;

      if ($isunknown({ren, wen}))
        report("read or write enable unknown at a clock edge");
      if (SEARCHER && search_idle && (ren === 1'b1 || wen === 1'b1))
        report($sformatf("%s after a reset before the searcher was enabled or a march started",
                         (ren === 1'b1) ? string'("read") : string'("written")));

      if (ren === 1'b1) begin
        if ($isunknown(raddr))
          report("read at an unknown address");
        else if (read_open[raddr])
          report($sformatf("word %0d read again with no write since its last read", raddr));
        else
          read_open[raddr] = 1'b1;
      end

      if (wen === 1'b1) begin
        if ($isunknown(waddr))
          report("written at an unknown address");
        else
          read_open[waddr] = 1'b0;
      end
    end
  end

endmodule

bind fakeregfile_32x46 crb_tb_regfile_check #(.ADDR_BITS(5), .SEARCHER(1'b0)) u_regfile_check (
  .rclk (rclk), .wclk (wclk), .ren (ren_in), .wen (wen_in), .raddr (raddr_in), .waddr (waddr_in));

bind fakeregfile_128x64 crb_tb_regfile_check #(.ADDR_BITS(7), .SEARCHER(1'b1)) u_regfile_check (
  .rclk (rclk), .wclk (wclk), .ren (ren_in), .wen (wen_in), .raddr (raddr_in), .waddr (waddr_in));
