// ============================================================================
// tb_weight.sv : weight unit against the reference model
// ============================================================================

module tb_weight;
  import ldm_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start;
  job_t        job;
  logic        gain_valid;
  logic        gain_pop;
  logic [15:0] gain_mant;
  logic [6:0]  gain_shift;
  logic [13:0] gain_step;
  logic        busy;

  ldm_weight dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .job        (job),
    .gain_valid (gain_valid),
    .gain_pop   (gain_pop),
    .gain_mant  (gain_mant),
    .gain_shift (gain_shift),
    .gain_step  (gain_step),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [18:0] err_sum [$];
  logic [5:0]  size_idx[$];
  logic [1:0]  qm_code [$];
  logic [15:0] mant    [$];
  logic [6:0]  shift   [$];
  logic [13:0] step    [$];

  initial begin
    string path;
    int    file;
    int    fields;
    int    values[6];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", values[0], values[1], values[2], values[3], values[4], values[5]);
      if (fields == 6) begin
        err_sum.push_back(values[0]);
        size_idx.push_back(values[1]);
        qm_code.push_back(values[2]);
        mant.push_back(values[3]);
        shift.push_back(values[4]);
        step.push_back(values[5]);
      end
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------
  int started  = 0;
  int popped   = 0;
  int errors   = 0;
  int cycle    = 0;
  int longest  = 0;
  int start_cycle[$];

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst) begin
      start    <= 1'b0;
      gain_pop <= 1'b0;
    end else begin
      if (start) begin
        started = started + 1;
      end

      if (gain_pop) begin
        popped = popped + 1;
      end

      // compare the head while it is offered
      if (gain_valid && !gain_pop && popped < mant.size()) begin
        if (gain_mant !== mant[popped] || gain_shift !== shift[popped] || gain_step !== step[popped]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("ERROR job %0d sum %0d: got gm %0d shift %0d step %0d, expected %0d %0d %0d", popped,
                     err_sum[popped], gain_mant, gain_shift, gain_step, mant[popped], shift[popped], step[popped]);
          end
        end
      end

      gain_pop <= gain_valid && !gain_pop && ($urandom_range(0, 99) < 60);
      if (gain_valid && !gain_pop && popped < start_cycle.size()) begin
        longest = (cycle - start_cycle[popped] > longest) ? cycle - start_cycle[popped] : longest;
      end

      // at most two jobs between start and pop, as from the engine
      if (!start && started < mant.size() && started - popped - int'(gain_pop) < 2
          && $urandom_range(0, 99) < 30) begin
        start       <= 1'b1;
        job         <= '0;
        job.err_sum <= err_sum[started];
        job.size_idx <= size_idx[started];
        job.qm_code <= qm_code[started];
        start_cycle.push_back(cycle);
      end else begin
        start <= 1'b0;
      end

      if (popped == mant.size() && mant.size() != 0) begin
        $display("weight: %0d jobs, %0d errors, longest start to result %0d cycles", popped, errors, longest);
        if (errors == 0) begin
          $display("PASS tb_weight");
        end else begin
          $display("FAIL tb_weight");
        end
        $finish;
      end

      if (cycle > 400000) begin
        $display("FAIL tb_weight: timeout after %0d jobs", popped);
        $finish;
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

endmodule
