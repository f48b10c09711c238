// ============================================================================
// tb_back.sv : weight unit, demapper and deinterleave writer together
// ============================================================================

module tb_back;
  import ldm_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             weight_start;
  job_t             weight_job;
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
  logic             weight_busy;
  logic             demap_busy;
  logic             deint_busy;
  logic             llr_in_valid;
  logic             llr_in_ready;
  logic [15:0][7:0] llr_in;
  logic             llr_in_first;
  logic             llr_in_last;
  job_t             llr_in_job;
  logic             llr_valid;
  logic             llr_ready;
  logic [127:0]     llr_data;
  logic [17:0]      llr_addr;
  logic [1:0]       llr_layer;
  logic [15:0]      llr_mask;
  logic             llr_last;

  // wired as in the top level
  ldm_weight u_weight (
    .clk        (clk),
    .rst        (rst),
    .start      (weight_start),
    .job        (weight_job),
    .gain_valid (gain_valid),
    .gain_pop   (gain_pop),
    .gain_mant  (gain_mant),
    .gain_shift (gain_shift),
    .gain_step  (gain_step),
    .busy       (weight_busy)
  );

  ldm_demapper u_demapper (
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
    .out_valid   (llr_in_valid),
    .out_ready   (llr_in_ready),
    .out_llr     (llr_in),
    .out_first   (llr_in_first),
    .out_last    (llr_in_last),
    .out_job     (llr_in_job),
    .busy        (demap_busy)
  );

  ldm_deinterleave u_deinterleave (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (llr_in_valid),
    .in_ready  (llr_in_ready),
    .in_llr    (llr_in),
    .in_first  (llr_in_first),
    .in_last   (llr_in_last),
    .in_job    (llr_in_job),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_addr  (llr_addr),
    .llr_layer (llr_layer),
    .llr_mask  (llr_mask),
    .llr_last  (llr_last),
    .busy      (deint_busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  job_t         jobs      [$];
  logic [4:0]   job_exp   [$];
  int           job_slot  [$];
  int           job_beat  [$];
  int           job_start [$];
  logic [31:0]  re0       [$];
  logic [31:0]  re1       [$];
  int           job_of    [$];
  logic         is_first  [$];
  logic         is_last   [$];
  logic [17:0]  beat_addr [$];
  logic [1:0]   beat_layer[$];
  logic [15:0]  beat_mask [$];
  logic         beat_last [$];
  logic [127:0] beat_data [$];

  initial begin
    string        path;
    string        token;
    int           file;
    int           values[12];
    int           count;
    logic [31:0]  point0;
    logic [31:0]  point1;
    logic [127:0] word;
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
      job.err_sum  = values[8];
      jobs.push_back(job);
      job_exp.push_back(values[9]);
      job_slot.push_back(values[10]);
      job_beat.push_back(values[11]);
      job_start.push_back(re0.size());
      for (int t = 0; t < values[4] / 2; t++) begin
        void'($fscanf(file, "%h %h", point0, point1));
        re0.push_back(point0);
        re1.push_back(point1);
        job_of.push_back(jobs.size() - 1);
        is_first.push_back(t == 0);
        is_last.push_back(t == values[4] / 2 - 1);
      end
    end
    $fclose(file);

    path = {path.substr(0, path.len() - 5), ".beats"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%h", count));
    for (int b = 0; b < count; b++) begin
      void'($fscanf(file, "%h %h %h %h %h", values[0], values[1], values[2], values[3], word));
      beat_addr.push_back(values[0]);
      beat_layer.push_back(values[1]);
      beat_mask.push_back(values[2]);
      beat_last.push_back(values[3]);
      beat_data.push_back(word);
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Rates
  // ---------------------------------------------------------------------------
  // With +full every rate stays at 100, which measures the throughput.
  int cycle      = 0;
  int drain_rate = 100;
  int ready_rate = 100;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle % 180 == 0 && !$test$plusargs("full")) begin
      drain_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(20, 100);
      ready_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(5, 100);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // With +resets the units are reset for four cycles at a random point in
  // mid-traffic. Everything in flight is dropped, and the sources start
  // again at the next slot, with a weight start and a drain transfer in the
  // first cycle after the reset. Each slot after a reset must then be
  // written in full before the next reset, and the last slot is never
  // reset.
  int  started     = 0;
  int  sent        = 0;
  int  popped      = 0;
  int  latest      = 0;
  int  received    = 0;
  int  resets      = 0;
  int  reset_cycle = 0;
  int  reset_wait  = 1500;
  int  resume      = 0;
  int  armed_beat  = 0;
  bit  restarted   = 1'b0;

  always @(posedge clk) begin
    if ($test$plusargs("resets") && !rst && received >= armed_beat && started > 0
        && job_slot[started - 1] < job_slot[jobs.size() - 1]) begin
      if (reset_wait == 0) begin
        rst         <= 1'b1;
        reset_cycle = cycle;
        resets      = resets + 1;
        reset_wait  = $urandom_range(50, 1200);
      end else begin
        reset_wait = reset_wait - 1;
      end
    end else if (rst && reset_cycle != 0 && cycle == reset_cycle + 4) begin
      rst <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine side
  // ---------------------------------------------------------------------------
  // A job's weight start comes at its stage 1, so at most two jobs are
  // started and not yet draining.

  always @(posedge clk) begin
    if (rst) begin
      weight_start <= 1'b0;
      drain_valid  <= 1'b0;
      // the latest job touched, and the first job of the slot after it
      if (reset_cycle != 0 && cycle == reset_cycle + 1) begin
        latest = started - 1;
        if (sent < re0.size() && job_of[sent] > latest) begin
          latest = job_of[sent];
        end
        resume = 0;
        if (latest >= 0) begin
          while (resume < jobs.size() && job_slot[resume] <= job_slot[latest]) begin
            resume = resume + 1;
          end
        end
        started   = resume;
        popped    = resume;
        sent      = (resume < jobs.size()) ? job_start[resume] : re0.size();
        received  = (resume < jobs.size()) ? job_beat[resume] : beat_addr.size();
        restarted = 1'b1;

        armed_beat = beat_addr.size();
        for (int j = jobs.size() - 1; j > resume; j--) begin
          if (job_slot[j] > job_slot[resume]) begin
            armed_beat = job_beat[j];
          end
        end
      end
    end else begin
      if (weight_start) begin
        started = started + 1;
      end

      if (gain_pop) begin
        popped = popped + 1;
      end

      if (!weight_start && started < jobs.size() && started - popped < 2
          && (restarted || $urandom_range(0, 99) < 20)) begin
        weight_start <= 1'b1;
        weight_job   <= jobs[started];
      end else begin
        weight_start <= 1'b0;
      end

      if (drain_valid && drain_ready) begin
        sent = sent + 1;
      end

      // in the first cycle after a reset the job is started and drained at once
      if (!drain_valid || drain_ready) begin
        if (sent < re0.size() && (job_of[sent] < started || restarted)
            && (restarted || $urandom_range(1, 100) <= drain_rate)) begin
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
      restarted = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  int errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      llr_ready <= 1'b0;

      // no port takes a transfer once the reset has reached the registers
      if (cycle > reset_cycle + 1 && (llr_valid || drain_ready || gain_valid || llr_in_ready)) begin
        errors = errors + 1;
        $display("ERROR ready or valid during reset: llr_valid %b drain_ready %b gain_valid %b in_ready %b", llr_valid,
                 drain_ready, gain_valid, llr_in_ready);
      end
    end else begin
      if (llr_valid && llr_ready) begin
        if (received >= beat_addr.size()) begin
          errors = errors + 1;
          $display("ERROR beat %0d beyond the expected %0d", received, beat_addr.size());
        end else if (llr_addr !== beat_addr[received] || llr_layer !== beat_layer[received]
                     || llr_mask !== beat_mask[received] || llr_last !== beat_last[received]
                     || llr_data !== beat_data[received]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("ERROR beat %0d: addr %0d layer %0d mask %h last %b data %h", received, llr_addr, llr_layer,
                     llr_mask, llr_last, llr_data);
            $display("      expected addr %0d layer %0d mask %h last %b data %h", beat_addr[received],
                     beat_layer[received], beat_mask[received], beat_last[received], beat_data[received]);
          end
        end
        received = received + 1;
      end

      llr_ready <= ($urandom_range(1, 100) <= ready_rate);

      if (received == beat_addr.size() && beat_addr.size() != 0) begin
        repeat (20) @(posedge clk);
        $display("back: %0d jobs, %0d transfers, %0d beats, %0d resets, %0d errors, %0d cycles", jobs.size(), sent,
                 received, resets, errors, cycle);
        if (errors == 0 && !weight_busy && !demap_busy && !deint_busy && !llr_valid) begin
          $display("PASS tb_back");
        end else begin
          $display("FAIL tb_back");
        end
        $finish;
      end

      if (cycle > 2000000) begin
        $display("FAIL tb_back: timeout after %0d beats", received);
        $finish;
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

  // the reset values of the control outputs
  initial begin
    repeat (2) @(posedge clk);
    #1;
    if (llr_valid !== 1'b0 || drain_ready !== 1'b0 || gain_valid !== 1'b0 || weight_busy !== 1'b0
        || demap_busy !== 1'b0 || deint_busy !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR control outputs after reset: llr_valid %b drain_ready %b gain_valid %b busy %b%b%b", llr_valid,
               drain_ready, gain_valid, weight_busy, demap_busy, deint_busy);
    end
  end

endmodule
