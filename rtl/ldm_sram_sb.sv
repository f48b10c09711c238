// ============================================================================
// ldm_sram_sb.sv : symbol-buffer SRAM, 2048 x 39
// ============================================================================

module ldm_sram_sb (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // The macro's clock is gated by its own access enable, so that the SRAM
  // sits behind the unit's root gate and one register-level gate, as the
  // registers that face it do. A macro does nothing on an edge without
  // ce, so the gate changes no stored word and no read.
  logic ram_clk;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (ram_clk),
    .ENA  (ce),
    .SE   (1'b0),
    .CLK  (clk)
  );

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

endmodule
