// Clock gate

module crb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef CRB_KIT_CELLS
  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
`elsif CRB_CLOCK_GATES_OPEN
  // Pass every edge, for the check that no register changes in a cycle whose enable is low
  assign gated_clk = clk;
`else
  logic open;

  // Latch the enable while the clock is low
  always_latch begin
    if (!clk)
      open = enable | test_enable;
  end

  assign gated_clk = clk & open;
`endif

endmodule
