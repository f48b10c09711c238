// ============================================================================
// tb_demapper.sv : demapper LLRs against the reference model
// ============================================================================

module tb_demapper;
  import ldm_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             drain_valid;
  logic             drain_ready;
  logic [31:0]      drain_re0;
  logic [31:0]      drain_re1;
  logic             drain_first;
  logic             drain_last;
  job_t             drain_job;
  logic [4:0]       drain_exp;
  logic             gain_valid;
  logic             gain_pop;
  logic [15:0]      gain_mant;
  logic [6:0]       gain_shift;
  logic [13:0]      gain_step;
  logic             out_valid;
  logic             out_ready;
  logic [15:0][7:0] out_llr;
  logic             out_first;
  logic             out_last;
  job_t             out_job;
  logic             busy;

  ldm_demapper dut (
    .clk         (clk),
    .rst         (rst),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_re0   (drain_re0),
    .drain_re1   (drain_re1),
    .drain_first (drain_first),
    .drain_last  (drain_last),
    .drain_job   (drain_job),
    .drain_exp   (drain_exp),
    .gain_valid  (gain_valid),
    .gain_pop    (gain_pop),
    .gain_mant   (gain_mant),
    .gain_shift  (gain_shift),
    .gain_step   (gain_step),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_llr     (out_llr),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_job     (out_job),
    .busy        (busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  job_t         jobs     [$];
  logic [15:0]  job_mant [$];
  logic [6:0]   job_shift[$];
  logic [13:0]  job_step [$];
  logic [4:0]   job_exp  [$];
  logic [31:0]  re0      [$];
  logic [31:0]  re1      [$];
  logic [127:0] expected [$];
  int           job_of   [$];
  logic         is_first [$];
  logic         is_last  [$];

  initial begin
    string        path;
    string        token;
    int           file;
    int           values[12];
    logic [31:0]  point0;
    logic [31:0]  point1;
    logic [127:0] llr;
    job_t         job;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      void'($fscanf(file, "%s", token));
      if (token == "E") begin
        break;
      end
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                    values[4], values[5], values[6], values[7], values[8], values[9], values[10], values[11]));
      job          = '0;
      job.layer    = values[0];
      job.sym      = values[1];
      job.n_sym    = values[2];
      job.qm_code  = values[3];
      job.n_points = values[4];
      job.size_idx = values[5];
      job.n_cb     = values[6];
      job.c_init   = values[7];
      jobs.push_back(job);
      job_mant.push_back(values[8]);
      job_shift.push_back(values[9]);
      job_step.push_back(values[10]);
      job_exp.push_back(values[11]);
      for (int t = 0; t < values[4] / 2; t++) begin
        void'($fscanf(file, "%h %h %h", point0, point1, llr));
        re0.push_back(point0);
        re1.push_back(point1);
        expected.push_back(llr);
        job_of.push_back(jobs.size() - 1);
        is_first.push_back(t == 0);
        is_last.push_back(t == values[4] / 2 - 1);
      end
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Rates
  // ---------------------------------------------------------------------------
  // drain and port rates change every 200 cycles, from full speed to stalls
  // With +full every rate stays at 100, which measures the throughput.
  int cycle      = 0;
  int drain_rate = 100;
  int ready_rate = 100;
  int gain_rate  = 100;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle % 200 == 0 && !$test$plusargs("full")) begin
      drain_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(20, 100);
      ready_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(5, 100);
      gain_rate  = $urandom_range(5, 100);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain and gain sources
  // ---------------------------------------------------------------------------
  int sent  = 0;
  int gains = 0;

  always @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      gain_valid  <= 1'b0;
    end else begin
      if (drain_valid && drain_ready) begin
        sent = sent + 1;
      end

      if (!drain_valid || drain_ready) begin
        if (sent < re0.size() && $urandom_range(1, 100) <= drain_rate) begin
          drain_valid <= 1'b1;
          drain_re0   <= re0[sent];
          drain_re1   <= re1[sent];
          drain_first <= is_first[sent];
          drain_last  <= is_last[sent];
          drain_job   <= jobs[job_of[sent]];
          drain_exp   <= job_exp[job_of[sent]];
        end else begin
          drain_valid <= 1'b0;
        end
      end

      if (gain_pop) begin
        gains = gains + 1;
      end

      if (!gain_valid || gain_pop) begin
        if (gains + int'(gain_pop) < jobs.size() && !gain_pop && $urandom_range(1, 100) <= gain_rate) begin
          gain_valid <= 1'b1;
          gain_mant  <= job_mant[gains];
          gain_shift <= job_shift[gains];
          gain_step  <= job_step[gains];
        end else begin
          gain_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  int received = 0;
  int errors   = 0;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        if (out_llr !== expected[received] || out_first !== is_first[received] || out_last !== is_last[received]
            || out_job !== jobs[job_of[received]]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("ERROR transfer %0d of job %0d: llr %h first %b last %b, expected %h %b %b", received,
                     job_of[received], out_llr, out_first, out_last, expected[received], is_first[received],
                     is_last[received]);
          end
        end
        received = received + 1;
      end

      out_ready <= ($urandom_range(1, 100) <= ready_rate);

      // at full rate one transfer a cycle, after the pipeline's latency
      if (received == expected.size() && expected.size() != 0) begin
        $display("demapper: %0d jobs, %0d transfers, %0d errors, %0d cycles", jobs.size(), received, errors, cycle);
        if ($test$plusargs("full") && cycle > expected.size() + 32) begin
          errors = errors + 1;
          $display("ERROR %0d cycles at full rate", cycle);
        end
        @(posedge clk);
        if (errors == 0 && !busy) begin
          $display("PASS tb_demapper");
        end else begin
          $display("FAIL tb_demapper");
        end
        $finish;
      end

      if (cycle > 2000000) begin
        $display("FAIL tb_demapper: timeout after %0d transfers", received);
        $finish;
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

endmodule
