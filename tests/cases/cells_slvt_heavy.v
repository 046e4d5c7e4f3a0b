// Netlist with three SLVT cells of four, over the 32% share that each level allows
module crb_slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
