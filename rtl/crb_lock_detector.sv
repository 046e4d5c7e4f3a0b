// Lock hysteresis decision

module crb_lock_detector (
  input  logic [15:0] level,
  input  logic [7:0]  count,
  input  logic        locked,
  input  logic [7:0]  settle,
  input  logic [15:0] lock_thresh,
  input  logic [15:0] loss_thresh,
  input  logic [7:0]  lock_count,
  output logic        locked_next,
  output logic [7:0]  count_next,
  output logic [7:0]  settle_next
);

  logic       above;
  logic       below;
  logic [7:0] count_up;
  logic [7:0] count_target;
  logic       reached;

  // Compare the metric as read, before its own update
  assign above = $signed(level) > $signed(lock_thresh);
  assign below = $signed(level) < $signed(loss_thresh);

  // Count updates above the lock threshold
  assign count_up = (count == 8'd255) ? count : count + 8'd1;
  assign count_target = (lock_count == 8'd0) ? 8'd1 : lock_count;
  assign reached = count_up >= count_target;

  // Only the loop rule uses these, and it has already set the state to track
  always_comb begin
    locked_next = 1'b0;
    count_next = 8'd0;
    if (locked)
      locked_next = !below;
    else if (above && reached)
      locked_next = 1'b1;
    else if (above)
      count_next = count_up;
  end

  // Run the settle count down while unlocked
  assign settle_next = (!locked && settle != 8'd0) ? settle - 8'd1 : settle;

endmodule
