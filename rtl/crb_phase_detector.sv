// Output saturation, phase error and lock metric, e6

module crb_phase_detector (
  input  logic               clk,
  input  logic signed [12:0] rotated_i,
  input  logic signed [12:0] rotated_q,
  input  logic signed [12:0] rotated_i_neg,
  input  logic signed [12:0] rotated_q_neg,
  input  logic               qpsk,
  input  logic signed [15:0] level,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic signed [13:0] error,
  output logic signed [16:0] metric_delta
);

  logic               high_i;
  logic               high_q;
  logic               low_i;
  logic               low_q;
  logic               pos_i;
  logic               pos_q;
  logic signed [11:0] sat_i;
  logic signed [11:0] sat_q;
  logic signed [12:0] sat_i_neg;
  logic signed [12:0] sat_q_neg;
  logic [11:0]        mag_i;
  logic [11:0]        mag_q;
  logic signed [12:0] term_q;
  logic signed [12:0] term_i;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] wide_level;
  logic               i_smaller;
  logic signed [16:0] delta_bpsk;
  logic signed [16:0] delta_i_min;
  logic signed [16:0] delta_q_min;

  // Saturate to 12 bits
  assign high_i = !rotated_i[12] && rotated_i[11];
  assign high_q = !rotated_q[12] && rotated_q[11];
  assign low_i = rotated_i[12] && !rotated_i[11];
  assign low_q = rotated_q[12] && !rotated_q[11];

  always_comb begin
    sat_i = rotated_i[11:0];
    if (high_i)
      sat_i = 12'sd2047;
    else if (low_i)
      sat_i = -12'sd2048;
  end

  always_comb begin
    sat_q = rotated_q[11:0];
    if (high_q)
      sat_q = 12'sd2047;
    else if (low_q)
      sat_q = -12'sd2048;
  end

  // Negate the saturated outputs from the negated sums, which saves an adder after the clamp
  always_comb begin
    sat_i_neg = rotated_i_neg;
    if (high_i)
      sat_i_neg = -13'sd2047;
    else if (low_i)
      sat_i_neg = 13'sd2048;
  end

  always_comb begin
    sat_q_neg = rotated_q_neg;
    if (high_q)
      sat_q_neg = -13'sd2047;
    else if (low_q)
      sat_q_neg = 13'sd2048;
  end

  assign pos_i = !rotated_i[12];
  assign pos_q = !rotated_q[12];
  assign mag_i = pos_i ? sat_i : sat_i_neg[11:0];
  assign mag_q = pos_q ? sat_q : sat_q_neg[11:0];

  // Phase error
  assign term_q = pos_i ? 13'(sat_q) : sat_q_neg;
  assign term_i = pos_q ? sat_i_neg : 13'(sat_i);

  // Lock metric less the filtered metric
  assign wide_i = $signed({5'd0, mag_i});
  assign wide_q = $signed({5'd0, mag_q});
  assign wide_level = 17'(level);
  assign i_smaller = mag_i < mag_q;
  assign delta_bpsk = wide_i - wide_q - wide_level;
  assign delta_i_min = (wide_i <<< 1) - wide_q - wide_level;
  assign delta_q_min = (wide_q <<< 1) - wide_i - wide_level;

  always_ff @(posedge clk) begin
    out_i <= sat_i;
    out_q <= sat_q;
    error <= 14'(term_q) + (qpsk ? 14'(term_i) : 14'sd0);
    if (!qpsk)
      metric_delta <= delta_bpsk;
    else if (i_smaller)
      metric_delta <= delta_i_min;
    else
      metric_delta <= delta_q_min;
  end

endmodule
