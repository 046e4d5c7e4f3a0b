// Loop filter, NCO and metric filter, e7

module crb_loop_filter (
  input  logic signed [13:0] error,
  input  logic [4:0]         proportional_shift,
  input  logic [4:0]         integral_shift,
  input  logic [23:0]        freq,
  input  logic [21:0]        phase_base,
  input  logic signed [16:0] metric_delta,
  input  logic [15:0]        level,
  input  logic [3:0]         filter_shift,
  output logic [23:0]        freq_next,
  output logic [21:0]        phase_next,
  output logic [15:0]        level_next
);

  logic signed [23:0] scaled;
  logic signed [23:0] proportional_term;
  logic signed [23:0] integral_term;
  logic [15:0]        level_step;

  // Scale the error by 2^10 and shift by the loop gains
  assign scaled = {error, 10'd0};
  assign proportional_term = scaled >>> proportional_shift;
  assign integral_term = scaled >>> integral_shift;

  // Step the NCO, the phase base already holds the frequency
  assign freq_next = freq + integral_term;
  assign phase_next = phase_base + proportional_term[23:2];

  // Filter the lock metric
  assign level_step = 16'(metric_delta >>> filter_shift);
  assign level_next = level + level_step;

endmodule
