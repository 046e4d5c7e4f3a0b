// Stitched netlist with a split synchronizer, a missing lockup latch and unequal chains

module scan_split_sync (clk, reg_clk, rst_n, d, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input reg_clk;
  input rst_n;
  input d;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire scan_en_n;
  wire tie_high;
  wire f0_q;
  wire f0_latch_q;
  wire s1_d;
  wire s1_q;
  wire s1_latch_q;
  wire s1_q_n;
  wire s2_d;
  wire s2_q;
  wire f1_q;
  wire f2_q;

  INVx1_ASAP7_75t_L scan_en_inverter (.A(scan_en), .Y(scan_en_n));
  TIEHIx1_ASAP7_75t_L tie (.H(tie_high));

  // Chain 0: a flop on clk, then the two stages of a reg_clk synchronizer, then a flop on clk
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
  DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk), .D(f0_q), .Q(f0_latch_q));
  AO22x1_ASAP7_75t_L s1_scan_mux (.A1(d), .A2(scan_en_n), .B1(f0_latch_q), .B2(scan_en), .Y(s1_d));
  DFFASRHQNx1_ASAP7_75t_L s1 (.CLK(reg_clk), .D(s1_d), .RESETN(rst_n), .SETN(tie_high), .QN(s1_q));
  DLLx1_ASAP7_75t_L scan_lockup_0_1 (.CLK(reg_clk), .D(s1_q), .Q(s1_latch_q));
  INVx1_ASAP7_75t_L s1_inverter (.A(s1_q), .Y(s1_q_n));
  AO22x1_ASAP7_75t_L s2_scan_mux (.A1(s1_q_n), .A2(scan_en_n), .B1(s1_latch_q), .B2(scan_en), .Y(s2_d));
  DFFASRHQNx1_ASAP7_75t_L s2 (.CLK(reg_clk), .D(s2_d), .RESETN(rst_n), .SETN(tie_high), .QN(s2_q));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(s2_q), .QN(f1_q));
  assign scan_out[0] = f1_q;

  // Chain 1: one flop
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(f2_q));
  assign scan_out[1] = f2_q;
endmodule
