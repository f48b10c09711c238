// ============================================================================
// tb_butterfly.sv : two ldm_butterfly lanes driven from a cycle file
// ============================================================================

module tb_butterfly;

  import ldm_pkg::*;

  logic               clk;
  logic               rst;
  logic [1:0]         radix;
  logic               last_stage;
  logic [2:0]         shift;
  logic [1:0]         in_valid;
  logic [2:0]         in_index;
  logic               in_final;
  logic [1:0]         in_position;
  logic               in_block_end;
  logic [63:0]        in_points;
  logic signed [15:0] twiddle_re [2];
  logic signed [15:0] twiddle_im [2];
  logic [1:0]         out_valid;
  logic [31:0]        out_point [2];
  logic [2:0]         out_word [2];
  logic [1:0]         out_position [2];
  logic [1:0]         out_block_end;
  logic [1:0]         out_final;
  int                 input_file;
  int                 output_file;
  int                 cycle;
  int                 setting;
  int                 fields [12];
  string              input_name;
  string              output_name;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ldm_butterfly #(
      .LANE (lane)
    ) dut (
      .clk           (clk),
      .rst           (rst),
      .radix         (radix),
      .last_stage    (last_stage),
      .shift         (shift),
      .in_valid      (in_valid[lane]),
      .in_index      (in_index),
      .in_final      (in_final),
      .in_position   (in_position),
      .in_block_end  (in_block_end),
      .in_points     (in_points),
      .twiddle_re    (twiddle_re[lane]),
      .twiddle_im    (twiddle_im[lane]),
      .out_valid     (out_valid[lane]),
      .out_point     (out_point[lane]),
      .out_word      (out_word[lane]),
      .out_position  (out_position[lane]),
      .out_block_end (out_block_end[lane]),
      .out_final     (out_final[lane])
    );
  end

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // one line per cycle:
  // valid0 valid1 index final position block_end point0 point1 tw0re tw0im tw1re tw1im
  initial begin
    if (!$value$plusargs("input=%s", input_name)
        || !$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "tb_butterfly needs +input= and +output=");
    end
    input_file  = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    rst         = 1'b1;
    in_valid    = '0;
    cycle       = 0;

    void'($value$plusargs("radix=%d", setting));
    radix = 2'(setting);
    void'($value$plusargs("last=%d", setting));
    last_stage = 1'(setting);
    void'($value$plusargs("shift=%d", setting));
    shift = 3'(setting);

    repeat (2) begin
      @(negedge clk);
    end
    rst = 1'b0;

    while ($fscanf(input_file, "%d %d %d %d %d %d %d %d %d %d %d %d",
                   fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                   fields[6], fields[7], fields[8], fields[9], fields[10], fields[11]) == 12) begin
      @(negedge clk);
      in_valid      = {1'(fields[1]), 1'(fields[0])};
      in_index      = 3'(fields[2]);
      in_final      = 1'(fields[3]);
      in_position   = 2'(fields[4]);
      in_block_end  = 1'(fields[5]);
      in_points     = {32'(fields[7]), 32'(fields[6])};
      twiddle_re[0] = 16'(fields[8]);
      twiddle_im[0] = 16'(fields[9]);
      twiddle_re[1] = 16'(fields[10]);
      twiddle_im[1] = 16'(fields[11]);
      cycle++;
    end
    $fclose(output_file);
    $finish;
  end

  // outputs seen before each rising edge, with the cycle number of the line
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst && out_valid[lane]) begin
        $fwrite(output_file, "%0d %0d %0d %0d %0d %0d %0d %0d\n", cycle - 1, lane,
                out_word[lane], out_position[lane], out_block_end[lane], out_final[lane],
                $signed(out_point[lane][15:0]), $signed(out_point[lane][31:16]));
      end
    end
  end

endmodule
