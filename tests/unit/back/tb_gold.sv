// ============================================================================
// tb_gold.sv : Gold sequence windows against the reference model
// ============================================================================

module tb_gold;
  import ldm_pkg::*;

  logic        clk = 1'b0;
  logic        capture;
  logic [30:0] c_init;
  logic        restart;
  logic [1:0]  layer;
  logic [1:0]  qm_code;
  logic        advance;
  logic        last;
  logic [15:0] flip;

  ldm_gold dut (
    .clk     (clk),
    .capture (capture),
    .c_init  (c_init),
    .restart (restart),
    .layer   (layer),
    .qm_code (qm_code),
    .advance (advance),
    .last    (last),
    .flip    (flip)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  // one entry per transfer, with its job's fields
  logic [15:0] expected [$];
  logic [15:0] used     [$];
  logic [1:0]  job_layer[$];
  logic        job_start[$];
  logic [1:0]  job_qm   [$];
  logic [30:0] job_c_init[$];
  logic        is_first [$];
  logic        is_last  [$];

  initial begin
    string path;
    string token;
    int    file;
    int    values[5];
    int    flip_value;
    int    used_value;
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
      void'($fscanf(file, "%h %h %h %h %h", values[0], values[1], values[2], values[3], values[4]));
      for (int t = 0; t < values[3]; t++) begin
        void'($fscanf(file, "%h %h", flip_value, used_value));
        expected.push_back(flip_value);
        used.push_back(used_value);
        job_layer.push_back(values[0]);
        job_start.push_back(values[1]);
        job_qm.push_back(values[2]);
        job_c_init.push_back(values[4]);
        is_first.push_back(t == 0);
        is_last.push_back(t == values[3] - 1);
      end
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------
  // A job's start state, layer and order are captured one cycle ahead of its
  // first transfer, as the demapper does with its job registers. They take
  // random values in every other cycle, which the generator must ignore.
  int index  = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (advance) begin
      if ((flip & used[index]) !== (expected[index] & used[index])) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR transfer %0d: flip %h, expected %h (lanes %h)", index, flip, expected[index], used[index]);
        end
      end
      index = index + 1;
    end

    capture <= 1'b0;
    advance <= 1'b0;
    if (index < expected.size()) begin
      c_init  <= 31'($urandom);
      restart <= 1'($urandom);
      layer   <= 2'($urandom);
      qm_code <= 2'($urandom);
      if (is_first[index] && !capture) begin
        capture <= 1'b1;
        c_init  <= job_c_init[index];
        restart <= job_start[index];
        layer   <= job_layer[index];
        qm_code <= job_qm[index];
      end else if (is_first[index] || $urandom_range(0, 99) < 80) begin
        advance <= 1'b1;
        last    <= is_last[index];
      end
    end else if (expected.size() != 0) begin
      $display("gold: %0d transfers, %0d errors", index, errors);
      if (errors == 0) begin
        $display("PASS tb_gold");
      end else begin
        $display("FAIL tb_gold");
      end
      $finish;
    end
  end

  initial begin
    capture = 1'b0;
    advance = 1'b0;
  end

endmodule
