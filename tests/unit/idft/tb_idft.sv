// ============================================================================
// tb_idft.sv : ldm_idft testbench with symbol-buffer responder and drain sink
// ============================================================================

module tb_idft;

  import ldm_pkg::*;

  logic        clk;
  logic        rst;
  logic        job_valid;
  logic        job_ready;
  job_t        job;
  logic        stage1_active;
  logic        stage1_done;
  logic        sb_rd_en;
  logic [1:0]  sb_rd_layer;
  logic        sb_rd_half;
  logic [9:0]  sb_rd_pair;
  logic        sb_rd_valid;
  logic [31:0] sb_rd_re0;
  logic [31:0] sb_rd_re1;
  logic        weight_start;
  job_t        weight_job;
  logic        drain_valid;
  logic        drain_ready;
  logic [31:0] drain_re0;
  logic [31:0] drain_re1;
  logic        drain_first;
  logic        drain_last;
  job_t        drain_job;
  logic [4:0]  drain_exp;
  logic        busy;

  ldm_idft dut (
    .clk           (clk),
    .rst           (rst),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .stage1_active (stage1_active),
    .stage1_done   (stage1_done),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_layer   (sb_rd_layer),
    .sb_rd_half    (sb_rd_half),
    .sb_rd_pair    (sb_rd_pair),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_re0     (sb_rd_re0),
    .sb_rd_re1     (sb_rd_re1),
    .weight_start  (weight_start),
    .weight_job    (weight_job),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_re0     (drain_re0),
    .drain_re1     (drain_re1),
    .drain_first   (drain_first),
    .drain_last    (drain_last),
    .drain_job     (drain_job),
    .drain_exp     (drain_exp),
    .busy          (busy)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------
  // input file: "jobs ready_percent", then for each job a line
  // "size_index points in_max gap" and one "I Q" line per point
  int          input_file;
  int          output_file;
  int          jobs;
  int          ready_percent;
  int          job_size [256];
  int          job_points [256];
  int          job_max [256];
  int          job_gap [256];
  int          job_offset [256];
  logic [31:0] symbols [1 << 20];
  int          symbol_count;
  string       input_name;
  string       output_name;
  longint      cycle;
  int          drained_jobs;
  int          drained_points;
  int          field_a;
  int          field_b;
  int          field_c;
  int          field_d;

  initial begin
    if (!$value$plusargs("input=%s", input_name)
        || !$value$plusargs("output=%s", output_name)) begin
      $fatal(1, "tb_idft needs +input= and +output=");
    end
    input_file  = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    void'($fscanf(input_file, "%d %d", jobs, ready_percent));
    symbol_count = 0;
    for (int n = 0; n < jobs; n++) begin
      void'($fscanf(input_file, "%d %d %d %d", field_a, field_b, field_c, field_d));
      job_size[n]   = field_a;
      job_points[n] = field_b;
      job_max[n]    = field_c;
      job_gap[n]    = field_d;
      job_offset[n] = symbol_count;
      for (int k = 0; k < field_b; k++) begin
        void'($fscanf(input_file, "%d %d", field_a, field_c));
        symbols[symbol_count] = {16'(field_c), 16'(field_a)};
        symbol_count++;
      end
    end
    $fclose(input_file);
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_idft.vcd");
      $dumpvars(0, tb_idft);
    end
  end

  // an optional second reset, in mid-traffic, drops the jobs in flight
  int reset_at;
  int accepted;

  initial begin
    rst      = 1'b1;
    reset_at = -1;
    void'($value$plusargs("reset_at=%d", reset_at));
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      @(negedge clk);
      rst = 1'b1;
      repeat (4) begin
        @(negedge clk);
      end
      rst = 1'b0;
    end
  end

  initial begin
    job_valid = 1'b0;
    job       = '0;
    accepted  = -1;
    wait (!rst);
    for (int n = 0; n < jobs; n++) begin
      repeat (job_gap[n]) begin
        @(negedge clk);
      end
      job           = '0;
      job.layer     = 2'(n);
      job.size_idx  = 6'(job_size[n]);
      job.n_points  = 11'(job_points[n]);
      job.c_init    = 31'(n);
      job.half      = 1'(n);
      job.in_max    = 17'(job_max[n]);
      job_valid     = 1'b1;
      @(posedge clk);
      while (!job_ready) begin
        @(posedge clk);
      end
      accepted = n;
      $fwrite(output_file, "accept %0d %0d\n", n, cycle);
      @(negedge clk);
      job_valid = 1'b0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && weight_start) begin
      $fwrite(output_file, "start %0d %0d\n", weight_job.c_init, cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol-buffer responder, three cycles
  // ---------------------------------------------------------------------------
  logic [2:0]  pending_valid;
  logic [31:0] pending_re0 [3];
  logic [31:0] pending_re1 [3];

  // The job in stage 1 is the last one accepted. stage1_done must come
  // with the last of its N/2 reads.
  int stage1_reads;

  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      stage1_reads  <= 0;
    end else begin
      pending_valid <= {pending_valid[1:0], sb_rd_en};
      if (sb_rd_en) begin
        if (sb_rd_layer != 2'(accepted) || sb_rd_half != 1'(accepted)) begin
          $error("symbol read for the wrong layer or half");
        end
        if (!stage1_active) begin
          $error("sb_rd_en without stage1_active");
        end
        pending_re0[0] <= symbols[job_offset[accepted] + 2 * sb_rd_pair];
        pending_re1[0] <= symbols[job_offset[accepted] + 2 * sb_rd_pair + 1];
      end
      pending_re0[1] <= pending_re0[0];
      pending_re0[2] <= pending_re0[1];
      pending_re1[1] <= pending_re1[0];
      pending_re1[2] <= pending_re1[1];
      if (pending_valid[2]) begin
        stage1_reads <= stage1_reads + 1;
      end
      if (stage1_done) begin
        stage1_reads <= 0;
        if (!pending_valid[2] || stage1_reads + 1 != job_points[accepted] / 2) begin
          $error("stage1_done not with the last symbol read");
        end
      end
    end
  end

  // control outputs are never unknown out of reset
  always @(posedge clk) begin
    // a reduction of the whole vector is unknown when any bit is
    if (!rst && ((^{job_ready, stage1_active, stage1_done, sb_rd_en, weight_start, drain_valid,
                   busy}) === 1'bx)) begin
      $error("unknown control output %b", {job_ready, stage1_active, stage1_done, sb_rd_en,
                                           weight_start, drain_valid, busy});
    end
    if (rst && (job_ready || drain_valid)) begin
      $error("port active in reset");
    end
  end

  assign sb_rd_valid = pending_valid[2];
  assign sb_rd_re0   = pending_re0[2];
  assign sb_rd_re1   = pending_re1[2];

  // ---------------------------------------------------------------------------
  // Drain sink with back-pressure
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    drain_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      drained_points <= 0;
    end else if (drain_valid && drain_ready) begin
      if (drain_first) begin
        $fwrite(output_file, "job %0d %0d %0d\n", drain_job.c_init, drain_exp, cycle);
        if (drained_points != 0) begin
          $error("drain_first inside a job");
        end
      end
      $fwrite(output_file, "%0d %0d\n%0d %0d\n",
              $signed(drain_re0[15:0]), $signed(drain_re0[31:16]),
              $signed(drain_re1[15:0]), $signed(drain_re1[31:16]));
      if (drain_last) begin
        $fwrite(output_file, "end %0d\n", cycle);
        drained_jobs   <= drain_job.c_init + 1;
        drained_points <= 0;
      end else begin
        drained_points <= drained_points + 2;
      end
    end
  end

  initial begin
    drained_jobs = 0;
    wait (drained_jobs == jobs && jobs > 0);
    repeat (4) begin
      @(posedge clk);
    end
    if (busy) begin
      $error("busy after the last drain");
    end
    $fclose(output_file);
    $finish;
  end

  initial begin
    #(20 * 200000);
    $fatal(1, "tb_idft timed out");
  end

endmodule
