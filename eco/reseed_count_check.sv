// Reseed count checker

module crb_reseed_count_check (
  input logic        clk,
  input logic        rst,
  input logic        reseed_post,
  input logic [15:0] reseed_count
);

  logic        past_valid = 1'b0;
  logic        past_rst;
  logic        past_post;
  logic [15:0] past_count;

  // Keep the inputs of the last cycle
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst <= rst;
    past_post <= reseed_post;
    past_count <= reseed_count;
  end

  // Check each step of the count
  always_comb begin
    if (past_valid) begin
      if (past_rst)
        cleared : assert (reseed_count == 16'd0);
      else if (past_count == 16'hFFFF)
        held_at_top : assert (reseed_count == 16'hFFFF);
      else if (past_post)
        counted : assert (reseed_count == past_count + 16'd1);
      else
        held : assert (reseed_count == past_count);
    end
  end

endmodule

// Bind into the searcher
bind crb_searcher crb_reseed_count_check u_reseed_count_check (
  .clk          (clk),
  .rst          (rst),
  .reseed_post  (reseed_post),
  .reseed_count (reseed_count)
);
