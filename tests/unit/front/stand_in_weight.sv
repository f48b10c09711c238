// ============================================================================
// stand_in_weight.sv : idle weight-unit stand-in
// ============================================================================

module ldm_weight
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  job_t        job,
  output logic        gain_valid,
  input  logic        gain_pop,
  output logic [15:0] gain_mant,
  output logic [6:0]  gain_shift,
  output logic [13:0] gain_step,
  output logic        busy
);

  assign gain_valid = 1'b0;
  assign gain_mant  = '0;
  assign gain_shift = '0;
  assign gain_step  = '0;
  assign busy       = 1'b0;

endmodule
