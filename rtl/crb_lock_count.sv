// Locked-carrier counts

module crb_lock_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [7:0]  lock_valid,
  input  logic [7:0]  lock_locked,
  output logic [31:0] lock_count0,
  output logic [31:0] lock_count1
);

  logic [7:0] gain;
  logic [7:0] loss;
  logic [5:0] count [8];

  // Register the reports of every slice
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gain <= 8'd0;
      loss <= 8'd0;
    end else begin
      gain <= lock_valid & lock_locked;
      loss <= lock_valid & ~lock_locked;
    end
  end

  // Count up on a gain and down on a loss
  // A slice holds 32 carriers, so six bits never overflow. The count stops at
  // zero to cover a loss reported after the counts were cleared.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || clear) begin
        count[k] <= 6'd0;
      end else if (gain[k]) begin
        count[k] <= count[k] + 6'd1;
      end else if (loss[k] && count[k] != 6'd0) begin
        count[k] <= count[k] - 6'd1;
      end
    end
  end

  assign lock_count0 = {2'd0, count[3], 2'd0, count[2], 2'd0, count[1], 2'd0, count[0]};
  assign lock_count1 = {2'd0, count[7], 2'd0, count[6], 2'd0, count[5], 2'd0, count[4]};

endmodule
