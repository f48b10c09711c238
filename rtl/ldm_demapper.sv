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
  // transfer. The job's gain, shift and threshold are held once per lane, so
  // that no register drives all four multipliers, shifters or adders.
  localparam int LANES  = 4;
  localparam int STAGES = 7;
  localparam int DEPTH  = STAGES + 2;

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
  logic       job_head;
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
      job_head  <= 1'b0;
      job_tail  <= 1'b0;
    end else begin
      inflight  <= inflight_next;
      credit    <= (inflight_next < 4'(DEPTH));
      job_count <= job_count + 2'(gain_pop) - 2'(pop & out_last);

      if (gain_pop) begin
        job_tail <= ~job_tail;
      end

      if (pop && out_last) begin
        job_head <= ~job_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_pop) begin
      jobs[job_tail] <= drain_job;
    end
  end

  assign out_job = jobs[job_head];
  assign busy    = (inflight != 4'd0);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                valid_in;
  logic                first_in;
  logic                last_in;
  logic signed [15:0]  point_in [LANES];
  logic [15:0]         mant_in  [LANES];
  logic [4:0]          shift_in [LANES];
  logic [13:0]         step_in;
  logic [1:0]          qm_in;
  logic [1:0]          layer_in;
  logic                restart_in;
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
      for (int l = 0; l < LANES; l++) begin
        mant_in[l]  <= (shift_raw > 8'sd31) ? 16'd0 : gain_mant;
        shift_in[l] <= (shift_raw < 8'sd0 || shift_raw > 8'sd31) ? 5'd0 : shift_raw[4:0];
      end
      step_in    <= gain_step;
      qm_in      <= drain_job.qm_code;
      layer_in   <= drain_job.layer;
      restart_in <= (drain_job.sym == 4'd0);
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
    .advance (valid_in),
    .first   (first_in),
    .restart (restart_in),
    .last    (last_in),
    .layer   (layer_in),
    .qm_code (qm_in),
    .flip    (flip)
  );

  // ---------------------------------------------------------------------------
  // Gain multiply
  // ---------------------------------------------------------------------------
  // z gm is formed as two 16 x 8 products and summed with the rounding term.
  // For a negative z the term is 2^(gs-1) - 1, so that the arithmetic shift
  // that follows rounds half away from zero.
  logic                valid_pp;
  logic                first_pp;
  logic                last_pp;
  logic signed [24:0]  low_pp   [LANES];
  logic signed [24:0]  high_pp  [LANES];
  logic [30:0]         round_pp [LANES];
  logic [4:0]          shift_pp [LANES];
  logic [13:0]         step_pp;
  logic [1:0]          qm_pp;
  logic [15:0]         flip_pp;

  logic                valid_sum;
  logic                first_sum;
  logic                last_sum;
  logic signed [32:0]  sum       [LANES];
  logic [4:0]          shift_sum [LANES];
  logic [13:0]         step_sum;
  logic [1:0]          qm_sum;
  logic [15:0]         flip_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pp  <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_pp  <= valid_in;
      valid_sum <= valid_pp;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      low_pp[l]   <= point_in[l] * $signed({1'b0, mant_in[l][7:0]});
      high_pp[l]  <= point_in[l] * $signed({1'b0, mant_in[l][15:8]});
      shift_pp[l] <= shift_in[l];
      for (int k = 0; k < 31; k++) begin
        round_pp[l][k] <= point_in[l][15] ? (6'(k + 1) < {1'b0, shift_in[l]}) : (6'(k + 1) == {1'b0, shift_in[l]});
      end
    end
    first_pp <= first_in;
    last_pp  <= last_in;
    step_pp  <= step_in;
    qm_pp    <= qm_in;
    flip_pp  <= flip;

    for (int l = 0; l < LANES; l++) begin
      sum[l]       <= 33'(high_pp[l] <<< 8) + 33'(low_pp[l]) + $signed({2'd0, round_pp[l]});
      shift_sum[l] <= shift_pp[l];
    end
    first_sum <= first_pp;
    last_sum  <= last_pp;
    step_sum  <= step_pp;
    qm_sum    <= qm_pp;
    flip_sum  <= flip_pp;
  end

  // ---------------------------------------------------------------------------
  // Shift and nested values
  // ---------------------------------------------------------------------------
  // threshold is 2^(m-1) D, and level i subtracts it shifted right by i - 1
  logic                valid_y;
  logic                first_y;
  logic                last_y;
  logic signed [19:0]  level0      [LANES];
  logic [16:0]         threshold_y [LANES];
  logic [1:0]          qm_y;
  logic [15:0]         flip_y;

  logic                valid_l1;
  logic                first_l1;
  logic                last_l1;
  logic signed [19:0]  level1       [LANES];
  logic signed [7:0]   llr0_l1      [LANES];
  logic [16:0]         threshold_l1 [LANES];
  logic [1:0]          qm_l1;
  logic [15:0]         flip_l1;

  logic                valid_l2;
  logic                first_l2;
  logic                last_l2;
  logic signed [19:0]  level2       [LANES];
  logic signed [7:0]   llr0_l2      [LANES];
  logic signed [7:0]   llr1_l2      [LANES];
  logic [16:0]         threshold_l2 [LANES];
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

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_y  <= 1'b0;
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
      valid_l3 <= 1'b0;
    end else begin
      valid_y  <= valid_sum;
      valid_l1 <= valid_y;
      valid_l2 <= valid_l1;
      valid_l3 <= valid_l2;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      level0[l]      <= 20'(limit18(sum[l] >>> shift_sum[l]));
      threshold_y[l] <= 17'({3'd0, step_sum} << qm_sum);
    end
    first_y <= first_sum;
    last_y  <= last_sum;
    qm_y    <= qm_sum;
    flip_y  <= flip_sum;

    for (int l = 0; l < LANES; l++) begin
      level1[l]       <= fold(threshold_y[l], level0[l]);
      llr0_l1[l]      <= limit8(level0[l]);
      threshold_l1[l] <= threshold_y[l];
    end
    first_l1 <= first_y;
    last_l1  <= last_y;
    qm_l1    <= qm_y;
    flip_l1  <= flip_y;

    for (int l = 0; l < LANES; l++) begin
      level2[l]       <= fold(threshold_l1[l] >> 1, level1[l]);
      llr0_l2[l]      <= llr0_l1[l];
      llr1_l2[l]      <= limit8(level1[l]);
      threshold_l2[l] <= threshold_l1[l];
    end
    first_l2 <= first_l1;
    last_l2  <= last_l1;
    qm_l2    <= qm_l1;
    flip_l2  <= flip_l1;

    for (int l = 0; l < LANES; l++) begin
      level3[l]  <= fold(threshold_l2[l] >> 2, level2[l]);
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
  logic [DEPTH-1:0][127:0] queue_llr;
  logic [DEPTH-1:0]        queue_first;
  logic [DEPTH-1:0]        queue_last;
  logic [3:0]              write_index;
  logic [3:0]              read_index;
  logic [3:0]              queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(valid_l3) - 4'(pop);

      if (valid_l3) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end

      if (pop) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_l3) begin
      queue_llr[write_index]   <= packed_llr;
      queue_first[write_index] <= first_l3;
      queue_last[write_index]  <= last_l3;
    end
  end

  assign out_valid = (queue_count != 4'd0);
  assign out_llr   = queue_llr[read_index];
  assign out_first = queue_first[read_index];
  assign out_last  = queue_last[read_index];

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
