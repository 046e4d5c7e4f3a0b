// Slice package

package crb_pkg;

  // Searcher block length
  localparam int FFT_POINTS = 16;

  // Loop states
  localparam logic [1:0] TRACK = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;

endpackage
