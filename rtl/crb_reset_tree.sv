// Core reset tree

module crb_reset_tree (
  input  logic       clk,
  input  logic       rst_n_sync,
  output logic [3:0] column_rst_n,
  output logic       spine_rst_n
);

  logic centre_rst_n;

  // Register at the spine centre
  always_ff @(posedge clk) begin
    centre_rst_n <= rst_n_sync;
  end

  // Register once per column and once for the spine logic
  always_ff @(posedge clk) begin
    column_rst_n <= {4{centre_rst_n}};
    spine_rst_n <= centre_rst_n;
  end

endmodule
