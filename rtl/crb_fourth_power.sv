// Searcher sample power

module crb_fourth_power #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_qpsk,
  input  logic signed [11:0]   in_i,
  input  logic signed [11:0]   in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [15:0]   out_i,
  output logic signed [15:0]   out_q,
  output logic                 busy
);

  logic                 valid_1;
  logic                 valid_2;
  logic                 valid_3;
  logic                 qpsk_1;
  logic                 qpsk_2;
  logic                 qpsk_3;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [TAG_WIDTH-1:0] tag_3;

  logic signed [23:0]   square_i;
  logic signed [23:0]   square_q;
  logic signed [23:0]   product_iq;
  logic signed [23:0]   difference;
  logic signed [17:0]   real_shifted;
  logic signed [17:0]   imag_shifted;

  logic signed [15:0]   a1;
  logic signed [15:0]   b1;
  logic signed [15:0]   a1_late;
  logic signed [15:0]   b1_late;
  logic signed [31:0]   square_a;
  logic signed [31:0]   square_b;
  logic signed [31:0]   product_ab;
  logic signed [31:0]   fourth_real;
  logic signed [17:0]   fourth_real_shifted;
  logic signed [17:0]   fourth_imag_shifted;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // Track valid samples
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      out_valid <= valid_3;
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | out_valid;

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    out_tag <= tag_3;
    qpsk_1 <= in_qpsk;
    qpsk_2 <= qpsk_1;
    qpsk_3 <= qpsk_2;
  end

  // Square the symbol
  always_ff @(posedge clk) begin
    square_i <= in_i * in_i;
    square_q <= in_q * in_q;
    product_iq <= in_i * in_q;
  end

  // Scale the square to 16 bits
  assign difference = square_i - square_q;
  assign real_shifted = 18'(difference >>> 7);
  assign imag_shifted = 18'(product_iq >>> 6);

  always_ff @(posedge clk) begin
    a1 <= saturate(real_shifted);
    b1 <= saturate(imag_shifted);
  end

  // Square again for QPSK
  always_ff @(posedge clk) begin
    square_a <= a1 * a1;
    square_b <= b1 * b1;
    product_ab <= a1 * b1;
    a1_late <= a1;
    b1_late <= b1;
  end

  // Scale the fourth power and pick by modulation
  assign fourth_real = square_a - square_b;
  assign fourth_real_shifted = 18'(fourth_real >>> 15);
  assign fourth_imag_shifted = 18'(product_ab >>> 14);

  always_ff @(posedge clk) begin
    if (qpsk_3) begin
      out_i <= saturate(fourth_real_shifted);
      out_q <= saturate(fourth_imag_shifted);
    end else begin
      out_i <= a1_late;
      out_q <= b1_late;
    end
  end

endmodule
