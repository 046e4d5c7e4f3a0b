// Derotator, e3 to e5

module crb_derotator (
  input  logic               clk,
  input  logic [9:0]         phase,
  input  logic signed [11:0] sym_i,
  input  logic signed [11:0] sym_q,
  output logic signed [12:0] rotated_i,
  output logic signed [12:0] rotated_q,
  output logic signed [12:0] rotated_i_neg,
  output logic signed [12:0] rotated_q_neg
);

  logic [1:0]         quadrant;
  logic [7:0]         sin_index;
  logic [7:0]         cos_index;
  logic [9:0]         sin_value;
  logic [9:0]         cos_value;
  logic               sin_neg;
  logic               cos_neg;
  logic signed [12:0] pos_i;
  logic signed [12:0] pos_q;
  logic signed [12:0] neg_i;
  logic signed [12:0] neg_q;

  logic [9:0]         sin_mag_e3;
  logic [9:0]         cos_mag_e3;
  logic signed [12:0] i_cos_e3;
  logic signed [12:0] q_sin_e3;
  logic signed [12:0] q_cos_e3;
  logic signed [12:0] i_sin_e3;
  logic signed [10:0] sin_term;
  logic signed [10:0] cos_term;

  logic signed [21:0] i_cos_e4;
  logic signed [21:0] q_sin_e4;
  logic signed [21:0] q_cos_e4;
  logic signed [21:0] i_sin_e4;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [22:0] sum_i_neg;
  logic signed [22:0] sum_q_neg;

  // Fold the phase into the first quadrant
  assign quadrant = phase[9:8];
  assign sin_index = quadrant[0] ? ~phase[7:0] : phase[7:0];
  assign cos_index = ~sin_index;
  assign sin_neg = quadrant[1];
  assign cos_neg = quadrant[1] ^ quadrant[0];

  crb_sincos_rom u_sin_rom (
    .index (sin_index),
    .value (sin_value)
  );

  crb_sincos_rom u_cos_rom (
    .index (cos_index),
    .value (cos_value)
  );

  // Apply the quadrant signs to the symbol so the table stays unsigned
  assign pos_i = 13'(sym_i);
  assign pos_q = 13'(sym_q);
  assign neg_i = -pos_i;
  assign neg_q = -pos_q;

  always_ff @(posedge clk) begin
    sin_mag_e3 <= sin_value;
    cos_mag_e3 <= cos_value;
    i_cos_e3 <= cos_neg ? neg_i : pos_i;
    q_sin_e3 <= sin_neg ? neg_q : pos_q;
    q_cos_e3 <= cos_neg ? neg_q : pos_q;
    i_sin_e3 <= sin_neg ? pos_i : neg_i;
  end

  // Form the four products
  assign sin_term = $signed({1'b0, sin_mag_e3});
  assign cos_term = $signed({1'b0, cos_mag_e3});

  always_ff @(posedge clk) begin
    i_cos_e4 <= 22'(i_cos_e3 * cos_term);
    q_sin_e4 <= 22'(q_sin_e3 * sin_term);
    q_cos_e4 <= 22'(q_cos_e3 * cos_term);
    i_sin_e4 <= 22'(i_sin_e3 * sin_term);
  end

  // Add with rounding and keep the top 13 bits
  assign sum_i = 23'(i_cos_e4) + 23'(q_sin_e4) + 23'sd512;
  assign sum_q = 23'(q_cos_e4) + 23'(i_sin_e4) + 23'sd512;

  // Form 1023 - sum as well, whose top bits are the negated output before the clamp
  assign sum_i_neg = 23'sd511 - 23'(i_cos_e4) - 23'(q_sin_e4);
  assign sum_q_neg = 23'sd511 - 23'(q_cos_e4) - 23'(i_sin_e4);

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[22:10];
    rotated_q <= sum_q[22:10];
    rotated_i_neg <= sum_i_neg[22:10];
    rotated_q_neg <= sum_q_neg[22:10];
  end

endmodule
