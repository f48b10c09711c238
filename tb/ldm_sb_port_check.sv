// ============================================================================
// ldm_sb_port_check.sv : symbol-buffer read and write collision check
// ============================================================================

module ldm_sb_port_check (
  input logic       clk,
  input logic       rst,
  input logic [7:0] read_hit,
  input logic [7:0] write_hit
);

  // The writer gives a stage-1 read the port and drops the store without a
  // trace, so a collision must stop the run where it happens.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int sb = 0; sb < 8; sb++) begin
        if (read_hit[sb] && write_hit[sb]) begin
          $error("symbol buffer %0d (layer %0d, bank %0d) read and written in one cycle at %0.3f ns, store dropped",
                 sb, sb / 2, sb % 2, $realtime);
        end
      end
    end
  end

endmodule

bind ldm_input_writer ldm_sb_port_check u_sb_port_check (
  .clk       (clk),
  .rst       (rst),
  .read_hit  (read_hit),
  .write_hit (write_hit)
);
