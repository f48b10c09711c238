// ============================================================================
// tb_twiddle.sv : ldm_twiddle testbench, one index per cycle
// ============================================================================

module tb_twiddle;

  localparam int LATENCY = 6;

  logic               clk;
  logic [10:0]        index;
  logic [31:0]        step;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic [LATENCY:0]   valid;
  int                 input_file;
  int                 output_file;
  int                 count;
  int                 next_index;
  int                 next_step;
  string              input_name;
  string              output_name;

  ldm_twiddle #(
    .LATENCY (LATENCY)
  ) dut (
    .clk        (clk),
    .index      (index),
    .step       (step),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // stimulus on the falling edge
  initial begin
    if (!$value$plusargs("input=%s", input_name)
        || !$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "tb_twiddle needs +input= and +output=");
    end
    input_file  = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    valid       = '0;
    index       = '0;
    step        = '0;

    while ($fscanf(input_file, "%d %d", next_step, next_index) == 2) begin
      @(negedge clk);
      step     = 32'(next_step);
      index    = 11'(next_index);
      valid[0] = 1'b1;
      count++;
    end
    @(negedge clk);
    valid[0] = 1'b0;

    repeat (LATENCY + 2) begin
      @(negedge clk);
    end
    $fclose(output_file);
    $display("tb_twiddle: %0d indices", count);
    $finish;
  end

  always @(posedge clk) begin
    valid[LATENCY:1] <= valid[LATENCY-1:0];
    if (valid[LATENCY]) begin
      $fwrite(output_file, "%0d %0d\n", twiddle_re, twiddle_im);
    end
  end

endmodule
