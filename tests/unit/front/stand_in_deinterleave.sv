// ============================================================================
// stand_in_deinterleave.sv : idle deinterleave-writer stand-in
// ============================================================================

module ldm_deinterleave
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [15:0][7:0] in_llr,
  input  logic             in_first,
  input  logic             in_last,
  input  job_t             in_job,
  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [127:0]     llr_data,
  output logic [17:0]      llr_addr,
  output logic [1:0]       llr_layer,
  output logic [15:0]      llr_mask,
  output logic             llr_last,
  output logic             busy
);

  assign in_ready  = 1'b1;
  assign llr_valid = 1'b0;
  assign llr_data  = '0;
  assign llr_addr  = '0;
  assign llr_layer = '0;
  assign llr_mask  = '0;
  assign llr_last  = 1'b0;
  assign busy      = 1'b0;

endmodule
