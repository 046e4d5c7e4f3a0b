// Streaming FFT engine

module crb_fft #(
  parameter int POINTS = crb_pkg::FFT_POINTS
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

  localparam int STAGES = $clog2(POINTS);

  logic                    valid [STAGES+1];
  logic [STAGES-1:0]       index [STAGES+1];
  logic signed [15:0]      re [STAGES+1];
  logic signed [15:0]      im [STAGES+1];

  assign valid[0] = in_valid;
  assign index[0] = in_index;
  assign re[0] = in_re;
  assign im[0] = in_im;

  // Chain the radix-2 stages, longest delay first
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    crb_fft_stage #(
      .POINTS (POINTS),
      .STAGE  (s)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (valid[s]),
      .in_index  (index[s]),
      .in_re     (re[s]),
      .in_im     (im[s]),
      .out_valid (valid[s+1]),
      .out_index (index[s+1]),
      .out_re    (re[s+1]),
      .out_im    (im[s+1]),
      .test_enable (test_enable)
    );
  end

  assign out_valid = valid[STAGES];
  assign out_index = index[STAGES];
  assign out_re = re[STAGES];
  assign out_im = im[STAGES];

endmodule
