// ============================================================================
// ldm_idft_compressor.sv : carry-save reduction of addend rows
// ============================================================================

module ldm_idft_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // rows left after a number of levels of 3:2 counters
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > OUTPUTS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] addend [COUNT];

    if (level == 0) begin : g_input
      for (genvar i = 0; i < COUNT; i++) begin : g_row
        assign addend[i] = rows[i];
      end
    end else begin : g_reduce
      localparam int IN_ROWS = rows_after(level - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a              = g_level[level-1].addend[3*g];
        assign b              = g_level[level-1].addend[3*g+1];
        assign c              = g_level[level-1].addend[3*g+2];
        assign addend[2*g]    = a ^ b ^ c;
        assign addend[2*g+1]  = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar i = 3 * GROUPS; i < IN_ROWS; i++) begin : g_pass
        assign addend[i-GROUPS] = g_level[level-1].addend[i];
      end
    end
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    if (i < rows_after(LEVELS)) begin : g_row
      assign result[i] = g_level[LEVELS].addend[i];
    end else begin : g_zero
      assign result[i] = '0;
    end
  end

endmodule
