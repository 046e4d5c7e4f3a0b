// Saturating reseed count, next value

module count_reference (
  input  logic [15:0] count,
  input  logic        enable,
  input  logic        run,
  output logic [15:0] next
);

  assign next = !run ? 16'h0000
              : (enable && count != 16'hffff) ? count + 16'h0001
              : count;

endmodule
