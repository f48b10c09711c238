// ============================================================================
// stand_in_demapper.sv : idle demapper stand-in
// ============================================================================

module ldm_demapper
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             drain_valid,
  output logic             drain_ready,
  input  logic [31:0]      drain_re0,
  input  logic [31:0]      drain_re1,
  input  logic             drain_first,
  input  logic             drain_last,
  input  job_t             drain_job,
  input  logic [4:0]       drain_exp,
  input  logic             gain_valid,
  output logic             gain_pop,
  input  logic [15:0]      gain_mant,
  input  logic [6:0]       gain_shift,
  input  logic [13:0]      gain_step,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [15:0][7:0] out_llr,
  output logic             out_first,
  output logic             out_last,
  output job_t             out_job,
  output logic             busy
);

  assign drain_ready = 1'b1;
  assign gain_pop    = 1'b0;
  assign out_valid   = 1'b0;
  assign out_llr     = '0;
  assign out_first   = 1'b0;
  assign out_last    = 1'b0;
  assign out_job     = '0;
  assign busy        = 1'b0;

endmodule
