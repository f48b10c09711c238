// ============================================================================
// tb_deinterleave.sv : deinterleave writer beats against the reference model
// ============================================================================

module tb_deinterleave;
  import ldm_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid;
  logic             in_ready;
  logic [15:0][7:0] in_llr;
  logic             in_first;
  logic             in_last;
  job_t             in_job;
  logic             llr_valid;
  logic             llr_ready;
  logic [127:0]     llr_data;
  logic [17:0]      llr_addr;
  logic [1:0]       llr_layer;
  logic [15:0]      llr_mask;
  logic             llr_last;
  logic             busy;

  ldm_deinterleave dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_llr    (in_llr),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_job    (in_job),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_addr  (llr_addr),
    .llr_layer (llr_layer),
    .llr_mask  (llr_mask),
    .llr_last  (llr_last),
    .busy      (busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  job_t         jobs       [$];
  logic [127:0] transfers  [$];
  int           job_of     [$];
  logic         is_first   [$];
  logic         is_last    [$];
  logic [17:0]  beat_addr  [$];
  logic [1:0]   beat_layer [$];
  logic [15:0]  beat_mask  [$];
  logic         beat_last  [$];
  logic [127:0] beat_data  [$];

  initial begin
    string        path;
    string        token;
    int           file;
    int           values[6];
    int           count;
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
      void'($fscanf(file, "%h %h %h %h %h %h", values[0], values[1], values[2], values[3], values[4], values[5]));
      job          = '0;
      job.layer    = values[0];
      job.sym      = values[1];
      job.n_sym    = values[2];
      job.qm_code  = values[3];
      job.n_points = values[4];
      job.n_cb     = values[5];
      jobs.push_back(job);
      for (int t = 0; t < values[4] / 2; t++) begin
        void'($fscanf(file, "%h", word));
        transfers.push_back(word);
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
  int in_rate    = 100;
  int ready_rate = 100;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle % 150 == 0 && !$test$plusargs("full")) begin
      in_rate    = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(20, 100);
      ready_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(5, 100);
    end
  end

  // ---------------------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------------------
  int sent = 0;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        sent = sent + 1;
      end

      if (!in_valid || in_ready) begin
        if (sent < transfers.size() && $urandom_range(1, 100) <= in_rate) begin
          in_valid <= 1'b1;
          in_llr   <= transfers[sent];
          in_first <= is_first[sent];
          in_last  <= is_last[sent];
          in_job   <= jobs[job_of[sent]];
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  int received = 0;
  int errors   = 0;
  int stalled  = 0;
  int bound    = 0;

  always @(posedge clk) begin
    if (rst) begin
      llr_ready <= 1'b0;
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

      // the port must hold a beat that is not taken
      if (llr_valid && !llr_ready) begin
        stalled = stalled + 1;
      end

      llr_ready <= ($urandom_range(1, 100) <= ready_rate);

      // at full rate a job may take at most 32 cycles more than its beats or transfers
      if (received == beat_addr.size() && beat_addr.size() != 0) begin
        bound = ((transfers.size() > beat_addr.size()) ? transfers.size() : beat_addr.size()) + 32 * jobs.size();
        $display("deinterleave: %0d jobs, %0d transfers, %0d beats, %0d errors, %0d cycles, %0d stalled", jobs.size(),
                 sent, received, errors, cycle, stalled);
        if ($test$plusargs("full") && cycle > bound) begin
          errors = errors + 1;
          $display("ERROR %0d cycles at full rate, above %0d", cycle, bound);
        end
        repeat (20) @(posedge clk);
        if (errors == 0 && !busy && !llr_valid) begin
          $display("PASS tb_deinterleave");
        end else begin
          $display("FAIL tb_deinterleave");
        end
        $finish;
      end

      if (cycle > 2000000) begin
        $display("FAIL tb_deinterleave: timeout after %0d beats", received);
        $finish;
      end
    end
  end

  // a stalled beat keeps its value
  logic [165:0] held;
  logic         holding = 1'b0;

  always @(posedge clk) begin
    if (!rst && holding && {llr_data, llr_addr, llr_layer, llr_mask, llr_last, llr_valid} !== held) begin
      errors = errors + 1;
      $display("ERROR stalled beat changed");
    end
    holding <= llr_valid && !llr_ready;
    held    <= {llr_data, llr_addr, llr_layer, llr_mask, llr_last, llr_valid};
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
  end

endmodule
