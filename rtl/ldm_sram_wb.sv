// ============================================================================
// ldm_sram_wb.sv : 256x256 work-buffer SRAM wrapper
// ============================================================================

module ldm_sram_wb (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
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

  fakeram7_256x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
