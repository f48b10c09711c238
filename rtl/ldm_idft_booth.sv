// ============================================================================
// ldm_idft_booth.sv : radix-4 Booth digit encoder
// ============================================================================

module ldm_idft_booth #(
  parameter int DIGITS = 8
) (
  input  logic [2*DIGITS-1:0] value,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   single,
  output logic [DIGITS-1:0]   double
);

  logic [2*DIGITS:0] bits;

  assign bits = {value, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] group;

    assign group       = bits[2*k+2:2*k];
    assign negative[k] = group[2];
    assign single[k]   = group[1] ^ group[0];
    assign double[k]   = (group == 3'b011) | (group == 3'b100);
  end

endmodule
