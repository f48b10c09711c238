// ============================================================================
// ldm_demapper.sv : max-log LLRs with Gold-sequence descrambling
// ============================================================================

module ldm_demapper
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             drain_valid,
  output logic             drain_ready,
  input  logic [31:0]      drain_re0,
  input  logic [31:0]      drain_re1,
  input  logic             drain_first,
  input  logic             drain_last,
  input  job_t             drain_job,
  input  logic [4:0]       drain_exp,

  input  logic             gain_valid,
  output logic             gain_pop,
  input  logic [15:0]      gain_mant,
  input  logic [6:0]       gain_shift,
  input  logic [13:0]      gain_step,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [15:0][7:0] out_llr,
  output logic             out_first,
  output logic             out_last,
  output job_t             out_job,

  output logic             busy
);

  // Lane l = 2p + c carries component c (0 for I, 1 for Q) of point p of a
  // transfer. The job's gain and shift are held once per lane, so that no
  // register drives all four multipliers or shifters.
  localparam int LANES  = 4;
  localparam int STAGES = 9;
  localparam int DEPTH  = STAGES + 2;
  localparam int GROUPS = 4;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic signed [17:0] limit18(input logic signed [32:0] value);
    if (value > 33'sd131071) begin
      return 18'sd131071;
    end else if (value < -33'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [7:0] limit8(input logic signed [19:0] value);
    if (value > 20'sd127) begin
      return 8'sd127;
    end else if (value < -20'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // 3:2 counter on three rows, the carry row one place up
  function automatic logic [1:0][32:0] count3(input logic [32:0] a,
                                              input logic [32:0] b,
                                              input logic [32:0] c);
    count3[0] = a ^ b ^ c;
    count3[1] = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  // z gm[8h+7:8h] 2^(8h) as two rows, from eight rows in four levels
  function automatic logic [1:0][32:0] half_product(input logic signed [15:0] z,
                                                    input logic [7:0]         digits,
                                                    input int                 h);
    logic [32:0]      row [8];
    logic [1:0][32:0] a0;
    logic [1:0][32:0] a1;
    logic [1:0][32:0] b0;
    logic [1:0][32:0] b1;
    logic [1:0][32:0] c0;
    for (int k = 0; k < 8; k++) begin
      row[k] = digits[k] ? 33'(z) << (8 * h + k) : 33'd0;
    end
    a0 = count3(row[0], row[1], row[2]);
    a1 = count3(row[3], row[4], row[5]);
    b0 = count3(a0[0], a0[1], a1[0]);
    b1 = count3(a1[1], row[6], row[7]);
    c0 = count3(b0[0], b0[1], b1[0]);
    return count3(c0[0], c0[1], b1[1]);
  endfunction

  // threshold - |value| in one adder
  function automatic logic signed [19:0] fold(input logic [16:0]        threshold,
                                              input logic signed [19:0] value);
    logic positive;
    positive = ~value[19];
    return $signed({3'd0, threshold}) + (value ^ {20{positive}}) + 20'(positive);
  endfunction

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // An accepted transfer holds a credit until it leaves the output queue,
  // which has a place for every credit. The pipeline therefore never stalls,
  // and drain_ready comes from registers.
  logic       accept;
  logic       pop;
  logic [3:0] inflight;
  logic [3:0] inflight_next;
  logic       credit;
  logic [1:0] job_count;
  logic [7:0] job_head;
  logic       job_tail;
  job_t [1:0] jobs;

  assign drain_ready   = credit & (~drain_first | (gain_valid & (job_count != 2'd2)));
  assign accept        = drain_valid & drain_ready;
  assign gain_pop      = accept & drain_first;
  assign pop           = out_valid & out_ready;
  assign inflight_next = inflight + 4'(accept) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight  <= '0;
      credit    <= 1'b0;
      job_count <= '0;
      job_tail  <= 1'b0;
    end else begin
      inflight  <= inflight_next;
      credit    <= (inflight_next < 4'(DEPTH));
      job_count <= job_count + 2'(gain_pop) - 2'(pop & out_last);

      if (gain_pop) begin
        job_tail <= ~job_tail;
      end
    end
  end

  // one copy of the head for each eighth of the job fields
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      job_head <= '0;
    end else if (pop && out_last) begin
      job_head <= ~job_head;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_pop) begin
      jobs[job_tail] <= drain_job;
    end
  end

  always_comb begin
    for (int b = 0; b < $bits(job_t); b++) begin
      out_job[b] = job_head[8 * b / $bits(job_t)] ? jobs[1][b] : jobs[0][b];
    end
  end

  assign busy = (inflight != 4'd0);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                valid_in;
  logic                first_in;
  logic                last_in;
  logic signed [15:0]  point_in [LANES];
  logic [LANES-1:0][15:0] mant_in;
  logic [LANES-1:0][4:0]  shift_in;
  logic [13:0]         step_in;
  logic [1:0]          qm_in;
  logic signed [7:0]   shift_raw;

  assign shift_raw = $signed({1'b0, gain_shift}) - $signed({3'd0, drain_exp});

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= accept;
    end
  end

  // A shift of 32 or more leaves 0 for any product, so it is applied as a
  // zero gain with no shift.
  always_ff @(posedge clk) begin
    if (accept) begin
      first_in    <= drain_first;
      last_in     <= drain_last;
      point_in[0] <= drain_re0[15:0];
      point_in[1] <= drain_re0[31:16];
      point_in[2] <= drain_re1[15:0];
      point_in[3] <= drain_re1[31:16];
    end

    if (gain_pop) begin
      step_in <= gain_step;
      qm_in   <= drain_job.qm_code;
    end
  end

  // Synthesis would merge the lane copies, which have the same inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    if (gain_pop) begin
      for (int l = 0; l < LANES; l++) begin
        mant_in[l]  <= (shift_raw > 8'sd31) ? 16'd0 : gain_mant;
        shift_in[l] <= (shift_raw < 8'sd0 || shift_raw > 8'sd31) ? 5'd0 : shift_raw[4:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gold sequence
  // ---------------------------------------------------------------------------
  logic [15:0] flip;

  ldm_gold u_gold (
    .clk     (clk),
    .capture (gain_pop),
    .c_init  (drain_job.c_init),
    .restart (drain_job.sym == 4'd0),
    .layer   (drain_job.layer),
    .qm_code (drain_job.qm_code),
    .advance (valid_in),
    .last    (last_in),
    .flip    (flip)
  );

  // ---------------------------------------------------------------------------
  // Gain multiply
  // ---------------------------------------------------------------------------
  // z gm is formed from two 16 x 8 products, each left as two carry-save
  // rows, which are summed with the rounding term in a second carry-save
  // step and one carry-propagate adder. For a negative z the term is
  // 2^(gs-1) - 1, so that the arithmetic shift that follows rounds half away
  // from zero.
  logic                   valid_pp;
  logic                   first_pp;
  logic                   last_pp;
  logic [3:0][32:0]       rows_pp   [LANES];
  logic                   sign_pp   [LANES];
  logic [4:0]             shift_pp  [LANES];
  logic [13:0]            step_pp;
  logic [1:0]             qm_pp;
  logic [15:0]            flip_pp;

  logic                   valid_cs;
  logic                   first_cs;
  logic                   last_cs;
  logic [1:0][32:0]       rows_cs   [LANES];
  logic [4:0]             shift_cs  [LANES];
  logic [13:0]            step_cs;
  logic [1:0]             qm_cs;
  logic [15:0]            flip_cs;

  logic                   valid_sum;
  logic                   first_sum;
  logic                   last_sum;
  logic signed [32:0]     sum       [LANES];
  logic [LANES-1:0][3:0]  coarse_low;
  logic [LANES-1:0][3:0]  coarse_high;
  logic [LANES-1:0][7:0]  fine_low;
  logic [LANES-1:0][7:0]  fine_high;
  logic [13:0]            step_sum;
  logic [1:0]             qm_sum;
  logic [15:0]            flip_sum;

  logic [32:0]            round_cs  [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      round_cs[l] = '0;
      for (int k = 0; k < 31; k++) begin
        round_cs[l][k] = sign_pp[l] ? (6'(k + 1) < {1'b0, shift_pp[l]}) : (6'(k + 1) == {1'b0, shift_pp[l]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pp  <= 1'b0;
      valid_cs  <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_pp  <= valid_in;
      valid_cs  <= valid_pp;
      valid_sum <= valid_cs;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] mant;
      mant        = mant_in[l];
      rows_pp[l]  <= {half_product(point_in[l], mant[15:8], 1), half_product(point_in[l], mant[7:0], 0)};
      sign_pp[l]  <= point_in[l][15];
      shift_pp[l] <= shift_in[l];
    end
    first_pp <= first_in;
    last_pp  <= last_in;
    step_pp  <= step_in;
    qm_pp    <= qm_in;
    flip_pp  <= flip;

    for (int l = 0; l < LANES; l++) begin
      logic [1:0][32:0] first_level;
      logic [1:0][32:0] second_level;
      first_level  = count3(rows_pp[l][0], rows_pp[l][1], rows_pp[l][2]);
      second_level = count3(first_level[0], first_level[1], rows_pp[l][3]);
      rows_cs[l]   <= count3(second_level[0], second_level[1], round_cs[l]);
      shift_cs[l]  <= shift_pp[l];
    end
    first_cs <= first_pp;
    last_cs  <= last_pp;
    step_cs  <= step_pp;
    qm_cs    <= qm_pp;
    flip_cs  <= flip_pp;

    for (int l = 0; l < LANES; l++) begin
      sum[l] <= $signed(rows_cs[l][0] + rows_cs[l][1]);
    end
    first_sum <= first_cs;
    last_sum  <= last_cs;
    step_sum  <= step_cs;
    qm_sum    <= qm_cs;
    flip_sum  <= flip_cs;
  end

  // Each lane's shift is held one-hot as a multiple of 8 and a remainder,
  // with one copy for each half of the shifter.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      coarse_low[l] <= 4'(1) << shift_cs[l][4:3];
      fine_low[l]   <= 8'(1) << shift_cs[l][2:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      coarse_high[l] <= 4'(1) << shift_cs[l][4:3];
      fine_high[l]   <= 8'(1) << shift_cs[l][2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and nested values
  // ---------------------------------------------------------------------------
  // threshold is 2^(m-1) D, and level i subtracts it shifted right by i - 1
  logic                valid_y;
  logic                first_y;
  logic                last_y;
  logic signed [19:0]  level0 [LANES];
  logic [16:0]         threshold_y;
  logic [1:0]          qm_y;
  logic [15:0]         flip_y;

  logic                valid_l1;
  logic                first_l1;
  logic                last_l1;
  logic signed [19:0]  level1  [LANES];
  logic signed [7:0]   llr0_l1 [LANES];
  logic [16:0]         threshold_l1;
  logic [1:0]          qm_l1;
  logic [15:0]         flip_l1;

  logic                valid_l2;
  logic                first_l2;
  logic                last_l2;
  logic signed [19:0]  level2  [LANES];
  logic signed [7:0]   llr0_l2 [LANES];
  logic signed [7:0]   llr1_l2 [LANES];
  logic [16:0]         threshold_l2;
  logic [1:0]          qm_l2;
  logic [15:0]         flip_l2;

  logic                valid_l3;
  logic                first_l3;
  logic                last_l3;
  logic signed [19:0]  level3  [LANES];
  logic signed [7:0]   llr0_l3 [LANES];
  logic signed [7:0]   llr1_l3 [LANES];
  logic signed [7:0]   llr2_l3 [LANES];
  logic [1:0]          qm_l3;
  logic [15:0]         flip_l3;

  logic signed [32:0]  shifted [LANES];

  logic                valid_sh;
  logic                first_sh;
  logic                last_sh;
  logic signed [32:0]  shifted_sh [LANES];
  logic [13:0]         step_sh;
  logic [1:0]          qm_sh;
  logic [15:0]         flip_sh;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [39:0] extended;
      logic [39:0] middle;
      logic [3:0]  coarse;
      logic [7:0]  fine;
      extended = {{7{sum[l][32]}}, sum[l]};
      middle   = {{7{sum[l][32]}}, 33'd0};
      for (int j = 0; j < 33; j++) begin
        coarse    = (j < 17) ? coarse_low[l] : coarse_high[l];
        middle[j] = 1'b0;
        for (int q = 0; q < 4; q++) begin
          middle[j] |= coarse[q] & ((j + 8 * q < 40) ? extended[j + 8 * q] : sum[l][32]);
        end
      end
      for (int j = 0; j < 33; j++) begin
        fine          = (j < 17) ? fine_low[l] : fine_high[l];
        shifted[l][j] = 1'b0;
        for (int r = 0; r < 8; r++) begin
          shifted[l][j] |= fine[r] & middle[j + r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_sh <= 1'b0;
      valid_y  <= 1'b0;
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
      valid_l3 <= 1'b0;
    end else begin
      valid_sh <= valid_sum;
      valid_y  <= valid_sh;
      valid_l1 <= valid_y;
      valid_l2 <= valid_l1;
      valid_l3 <= valid_l2;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      shifted_sh[l] <= shifted[l];
    end
    step_sh  <= step_sum;
    first_sh <= first_sum;
    last_sh  <= last_sum;
    qm_sh    <= qm_sum;
    flip_sh  <= flip_sum;

    for (int l = 0; l < LANES; l++) begin
      level0[l] <= 20'(limit18(shifted_sh[l]));
    end
    threshold_y <= 17'({3'd0, step_sh} << qm_sh);
    first_y     <= first_sh;
    last_y      <= last_sh;
    qm_y        <= qm_sh;
    flip_y      <= flip_sh;

    for (int l = 0; l < LANES; l++) begin
      level1[l]  <= fold(threshold_y, level0[l]);
      llr0_l1[l] <= limit8(level0[l]);
    end
    threshold_l1 <= threshold_y;
    first_l1     <= first_y;
    last_l1      <= last_y;
    qm_l1        <= qm_y;
    flip_l1      <= flip_y;

    for (int l = 0; l < LANES; l++) begin
      level2[l]  <= fold(threshold_l1 >> 1, level1[l]);
      llr0_l2[l] <= llr0_l1[l];
      llr1_l2[l] <= limit8(level1[l]);
    end
    threshold_l2 <= threshold_l1;
    first_l2     <= first_l1;
    last_l2      <= last_l1;
    qm_l2        <= qm_l1;
    flip_l2      <= flip_l1;

    for (int l = 0; l < LANES; l++) begin
      level3[l]  <= fold(threshold_l2 >> 2, level2[l]);
      llr0_l3[l] <= llr0_l2[l];
      llr1_l3[l] <= llr1_l2[l];
      llr2_l3[l] <= limit8(level2[l]);
    end
    first_l3 <= first_l2;
    last_l3  <= last_l2;
    qm_l3    <= qm_l2;
    flip_l3  <= flip_l2;
  end

  // ---------------------------------------------------------------------------
  // Bit order and descrambling
  // ---------------------------------------------------------------------------
  // lane 8p + 2i + c carries level i of component c of point p
  logic signed [7:0] level_llr [2][8];
  logic [15:0][7:0]  packed_llr;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        level_llr[p][c]     = llr0_l3[2 * p + c];
        level_llr[p][2 + c] = llr1_l3[2 * p + c];
        level_llr[p][4 + c] = llr2_l3[2 * p + c];
        level_llr[p][6 + c] = limit8(level3[2 * p + c]);
      end
    end

    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        if (b / 2 > int'(qm_l3)) begin
          packed_llr[8 * p + b] = 8'd0;
        end else if (flip_l3[8 * p + b]) begin
          packed_llr[8 * p + b] = -level_llr[p][b];
        end else begin
          packed_llr[8 * p + b] = level_llr[p][b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  // The head is read through a one-hot select with a copy for each quarter
  // of the LLRs and one for first and last.
  logic [DEPTH-1:0][127:0]        queue_llr;
  logic [DEPTH-1:0]               queue_first;
  logic [DEPTH-1:0]               queue_last;
  logic [3:0]                     write_index;
  logic [3:0]                     queue_count;
  logic [3:0]                     queue_count_next;
  logic [GROUPS:0][DEPTH-1:0]     read_select;
  logic [GROUPS:0]                filled;
  logic [GROUPS:0]                advance;

  assign queue_count_next = queue_count + 4'(valid_l3) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;

      if (valid_l3) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
    end
  end

  // Each copy of the select moves on with its own copy of the queue's
  // valid, so that the pop reaches few flops.
  for (genvar g = 0; g <= GROUPS; g++) begin : g_read
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[g] <= DEPTH'(1);
        filled[g]      <= 1'b0;
      end else begin
        filled[g] <= (queue_count_next != 4'd0);
        if (advance[g]) begin
          read_select[g] <= {read_select[g][DEPTH-2:0], read_select[g][DEPTH-1]};
        end
      end
    end
  end

  assign advance = filled & {(GROUPS + 1){out_ready}};

  always_ff @(posedge clk) begin
    if (valid_l3) begin
      queue_llr[write_index]   <= packed_llr;
      queue_first[write_index] <= first_l3;
      queue_last[write_index]  <= last_l3;
    end
  end

  always_comb begin
    logic [127:0]     head_llr;
    logic [127:0]     entry;
    logic [DEPTH-1:0] select;
    head_llr  = '0;
    out_first = 1'b0;
    out_last  = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      select = read_select[g];
      for (int e = 0; e < DEPTH; e++) begin
        entry                   = queue_llr[e];
        head_llr[32 * g +: 32] |= select[e] ? entry[32 * g +: 32] : 32'd0;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      out_first |= read_select[GROUPS][e] & queue_first[e];
      out_last  |= read_select[GROUPS][e] & queue_last[e];
    end
    out_llr = head_llr;
  end

  assign out_valid = filled[GROUPS];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid_l3 && queue_count == 4'(DEPTH) && !pop));
      assert (!(gain_pop && !gain_valid));
    end
  end

endmodule
