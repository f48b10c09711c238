// ============================================================================
// ldm_clock_gate.sv : unit root clock gate
// ============================================================================

module ldm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
