// ============================================================================
// ldm_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module ldm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_meta;
  logic [1:0] release_hold;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_meta <= 2'b00;
    end else begin
      release_meta <= {release_meta[0], 1'b1};
    end
  end

  // the two plain stages make assertion and release synchronous and timed
  always_ff @(posedge clk) begin
    release_hold <= {release_hold[0], release_meta[1]};
  end

  assign rst = test_mode ? ~rst_n_async : ~release_hold[1];

endmodule
