// Test clock mux

module crb_clock_mux (
  input  logic clk,
  input  logic reg_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Select clk while test_mode is set, so that the reg_clk flops shift on the scan clock
  assign clk_out = test_mode ? clk : reg_clk;

endmodule
