// Metal-programmable revision

module crb_revision #(
  parameter logic [7:0] REVISION = 8'd2
) (
  output logic [7:0] revision
);

`ifdef CRB_KIT_CELLS
  // Name each pair after its bit in revision 1, whose layout holds the cells, so that a revision
  // change moves only the output's metal and every cell keeps its instance name
  localparam logic [7:0] LAYOUT_REVISION = 8'd1;

  // Keep both cells of each pair: the open one is the other value of its bit for a metal change
  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (LAYOUT_REVISION[b]) begin : g_one
      logic high;
      logic low;
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high));
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (low));
      assign revision[b] = REVISION[b] ? high : low;
    end else begin : g_zero
      logic high;
      logic low;
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high));
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (low));
      assign revision[b] = REVISION[b] ? high : low;
    end
  end
`else
  assign revision = REVISION;
`endif

endmodule
