// Metal-programmable revision

module crb_revision #(
  parameter logic [7:0] REVISION = 8'd1
) (
  output logic [7:0] revision
);

`ifdef CRB_KIT_CELLS
  // Keep both cells of each pair: the open one is the other value of its bit for a metal change
  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (REVISION[b]) begin : g_one
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (revision[b]));
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L ());
    end else begin : g_zero
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H ());
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L (revision[b]));
    end
  end
`else
  assign revision = REVISION;
`endif

endmodule
