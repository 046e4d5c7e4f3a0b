// FFT delay-feedback stage

module crb_fft_stage #(
  parameter int POINTS = 32,
  parameter int STAGE = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic [$clog2(POINTS)-1:0]    in_index,
  input  logic signed [15:0]           in_re,
  input  logic signed [15:0]           in_im,
  output logic                         out_valid,
  output logic [$clog2(POINTS)-1:0]    out_index,
  output logic signed [15:0]           out_re,
  output logic signed [15:0]           out_im,
  input  logic                         test_enable
);

  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int HALF = POINTS >> (STAGE + 1);
  localparam int PAIR_BIT = INDEX_BITS - 1 - STAGE;
  localparam int ANGLE_SHIFT = STAGE + 6 - INDEX_BITS;

  logic signed [15:0]      delay_re [HALF];
  logic signed [15:0]      delay_im [HALF];
  logic signed [15:0]      early_re;
  logic signed [15:0]      early_im;
  logic                    butterfly;
  logic signed [15:0]      sum_re;
  logic signed [15:0]      sum_im;
  logic signed [15:0]      diff_re;
  logic signed [15:0]      diff_im;

  logic                    first_out;
  logic                    out_now;
  logic [INDEX_BITS-1:0]   out_now_index;
  logic                    out_active;
  logic [INDEX_BITS-1:0]   out_count;

  logic                    valid_0;
  logic [INDEX_BITS-1:0]   index_0;
  logic                    rotate_0;
  logic signed [15:0]      re_0;
  logic signed [15:0]      im_0;

  logic                    valid_1;
  logic [INDEX_BITS-1:0]   index_1;
  logic                    rotate_1;
  logic signed [15:0]      re_1;
  logic signed [15:0]      im_1;
  logic                    stage_clk;
  logic                    settle_1;
  logic                    settle_2;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // Pair each sample with the one HALF places earlier
  assign early_re = delay_re[HALF-1];
  assign early_im = delay_im[HALF-1];
  assign butterfly = in_valid & in_index[PAIR_BIT];
  assign sum_re = 16'((17'(early_re) + 17'(in_re)) >>> 1);
  assign sum_im = 16'((17'(early_im) + 17'(in_im)) >>> 1);
  assign diff_re = 16'((17'(early_re) - 17'(in_re)) >>> 1);
  assign diff_im = 16'((17'(early_im) - 17'(in_im)) >>> 1);

  // Clock the stage while a sample enters, an output is due or one is still in the output
  // registers, and for two cycles more, which load the registers' last values after a block. An
  // output is due until the delay line has drained, so every block leaves.
  crb_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (rst | in_valid | out_now | valid_0 | valid_1 | out_valid | settle_1 | settle_2),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // Feed the delay line with the sample or the halved difference
  always_ff @(posedge stage_clk) begin
    if (butterfly) begin
      delay_re[0] <= diff_re;
      delay_im[0] <= diff_im;
    end else begin
      delay_re[0] <= in_re;
      delay_im[0] <= in_im;
    end
    for (int i = 1; i < HALF; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // Count outputs, which trail the inputs by HALF cycles
  assign first_out = in_valid && (in_index == INDEX_BITS'(HALF));
  assign out_now = first_out | out_active;
  assign out_now_index = first_out ? '0 : out_count;

  always_ff @(posedge clk) begin
    if (rst)
      out_active <= 1'b0;
    else
      out_active <= out_now && (out_now_index != INDEX_BITS'(POINTS - 1));
  end

  always_ff @(posedge stage_clk) begin
    if (out_now)
      out_count <= out_now_index + 1'b1;
  end

  // Register the stage output
  always_ff @(posedge clk) begin
    if (rst)
      valid_0 <= 1'b0;
    else
      valid_0 <= out_now;
  end

  always_ff @(posedge stage_clk) begin
    index_0 <= out_now_index;
    rotate_0 <= out_now_index[PAIR_BIT];
    if (butterfly) begin
      re_0 <= sum_re;
      im_0 <= sum_im;
    end else begin
      re_0 <= early_re;
      im_0 <= early_im;
    end
  end

  // Rotate the differences by the twiddle
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      out_valid <= 1'b0;
      settle_1 <= 1'b0;
      settle_2 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      out_valid <= valid_1;
      settle_1 <= out_valid;
      settle_2 <= settle_1;
    end
  end

  always_ff @(posedge stage_clk) begin
    index_1 <= index_0;
    rotate_1 <= rotate_0;
    re_1 <= re_0;
    im_1 <= im_0;
    out_index <= index_1;
  end

  if (HALF > 2) begin : g_multiply
    logic [INDEX_BITS-1:0] pair_index;
    logic [4:0]         angle;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [15:0] cosine_0;
    logic signed [15:0] sine_0;
    logic signed [31:0] product_rc;
    logic signed [31:0] product_is;
    logic signed [31:0] product_ic;
    logic signed [31:0] product_rs;
    logic signed [32:0] rotated_re;
    logic signed [32:0] rotated_im;

    // Pick the twiddle of the difference that leaves now
    assign pair_index = out_now_index & INDEX_BITS'(HALF - 1);
    assign angle = 5'(32'(pair_index) << ANGLE_SHIFT);

    crb_fft_twiddle u_twiddle (
      .angle  (angle),
      .cosine (cosine),
      .sine   (sine)
    );

    always_ff @(posedge stage_clk) begin
      cosine_0 <= cosine;
      sine_0 <= sine;
    end

    always_ff @(posedge stage_clk) begin
      product_rc <= re_0 * cosine_0;
      product_is <= im_0 * sine_0;
      product_ic <= im_0 * cosine_0;
      product_rs <= re_0 * sine_0;
    end

    // Round and saturate, and pass the sums as they are
    assign rotated_re = 33'(product_rc) + 33'(product_is) + 33'sd16384;
    assign rotated_im = 33'(product_ic) - 33'(product_rs) + 33'sd16384;

    always_ff @(posedge stage_clk) begin
      if (rotate_1) begin
        out_re <= saturate(18'(rotated_re >>> 15));
        out_im <= saturate(18'(rotated_im >>> 15));
      end else begin
        out_re <= re_1;
        out_im <= im_1;
      end
    end
  end else begin : g_quarter
    logic               quarter_0;
    logic signed [16:0] scaled_re;
    logic signed [16:0] scaled_im;
    logic signed [32:0] rotated_re;
    logic signed [32:0] rotated_im;

    // The last two stages turn only by W(0) = 32767 or W(N/4) = -j 32767,
    // so swap and scale by a constant instead of multiplying
    assign quarter_0 = (HALF == 2) && index_0[0];

    always_ff @(posedge stage_clk) begin
      if (quarter_0) begin
        scaled_re <= 17'(im_0);
        scaled_im <= -17'(re_0);
      end else begin
        scaled_re <= 17'(re_0);
        scaled_im <= 17'(im_0);
      end
    end

    assign rotated_re = 33'(scaled_re) * 33'sd32767 + 33'sd16384;
    assign rotated_im = 33'(scaled_im) * 33'sd32767 + 33'sd16384;

    always_ff @(posedge stage_clk) begin
      if (rotate_1) begin
        out_re <= saturate(18'(rotated_re >>> 15));
        out_im <= saturate(18'(rotated_im >>> 15));
      end else begin
        out_re <= re_1;
        out_im <= im_1;
      end
    end
  end

endmodule
