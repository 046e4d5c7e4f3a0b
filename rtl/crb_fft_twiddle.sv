// FFT twiddle table

module crb_fft_twiddle (
  input  logic [4:0]         angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // Look up W over half a turn in 64ths of a cycle
  always_comb begin
    case (angle)
      5'd0: {cosine, sine} = {16'sd32767, 16'sd0};
      5'd1: {cosine, sine} = {16'sd32609, 16'sd3212};
      5'd2: {cosine, sine} = {16'sd32137, 16'sd6393};
      5'd3: {cosine, sine} = {16'sd31356, 16'sd9512};
      5'd4: {cosine, sine} = {16'sd30273, 16'sd12539};
      5'd5: {cosine, sine} = {16'sd28898, 16'sd15446};
      5'd6: {cosine, sine} = {16'sd27245, 16'sd18204};
      5'd7: {cosine, sine} = {16'sd25329, 16'sd20787};
      5'd8: {cosine, sine} = {16'sd23170, 16'sd23170};
      5'd9: {cosine, sine} = {16'sd20787, 16'sd25329};
      5'd10: {cosine, sine} = {16'sd18204, 16'sd27245};
      5'd11: {cosine, sine} = {16'sd15446, 16'sd28898};
      5'd12: {cosine, sine} = {16'sd12539, 16'sd30273};
      5'd13: {cosine, sine} = {16'sd9512, 16'sd31356};
      5'd14: {cosine, sine} = {16'sd6393, 16'sd32137};
      5'd15: {cosine, sine} = {16'sd3212, 16'sd32609};
      5'd16: {cosine, sine} = {16'sd0, 16'sd32767};
      5'd17: {cosine, sine} = {-16'sd3212, 16'sd32609};
      5'd18: {cosine, sine} = {-16'sd6393, 16'sd32137};
      5'd19: {cosine, sine} = {-16'sd9512, 16'sd31356};
      5'd20: {cosine, sine} = {-16'sd12539, 16'sd30273};
      5'd21: {cosine, sine} = {-16'sd15446, 16'sd28898};
      5'd22: {cosine, sine} = {-16'sd18204, 16'sd27245};
      5'd23: {cosine, sine} = {-16'sd20787, 16'sd25329};
      5'd24: {cosine, sine} = {-16'sd23170, 16'sd23170};
      5'd25: {cosine, sine} = {-16'sd25329, 16'sd20787};
      5'd26: {cosine, sine} = {-16'sd27245, 16'sd18204};
      5'd27: {cosine, sine} = {-16'sd28898, 16'sd15446};
      5'd28: {cosine, sine} = {-16'sd30273, 16'sd12539};
      5'd29: {cosine, sine} = {-16'sd31356, 16'sd9512};
      5'd30: {cosine, sine} = {-16'sd32137, 16'sd6393};
      5'd31: {cosine, sine} = {-16'sd32609, 16'sd3212};
    endcase
  end

endmodule
