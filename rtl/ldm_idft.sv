// ============================================================================
// ldm_idft.sv : inverse DFT engine with work buffers and drain
// ============================================================================

module ldm_idft
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // jobs from the sequencer
  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,
  output logic        stage1_active,
  output logic        stage1_done,

  // symbol-buffer reads through the input writer
  output logic        sb_rd_en,
  output logic [1:0]  sb_rd_layer,
  output logic        sb_rd_half,
  output logic [9:0]  sb_rd_pair,
  input  logic        sb_rd_valid,
  input  logic [31:0] sb_rd_re0,
  input  logic [31:0] sb_rd_re1,

  // weight unit
  output logic        weight_start,
  output job_t        weight_job,

  // drain to the demapper
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [31:0] drain_re0,
  output logic [31:0] drain_re1,
  output logic        drain_first,
  output logic        drain_last,
  output job_t        drain_job,
  output logic [4:0]  drain_exp,

  output logic        busy
);

  localparam int TWIDDLE_LATENCY = 6;

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LOAD,
    RUN,
    WAIT
  } state_t;

  state_t      state;
  logic        plan_ready;
  job_t        current_job;
  size_t       size;
  logic        load;
  logic        running;
  logic        stage_done;
  logic        result_buffer;
  logic        source_buffer;
  logic        target_buffer;
  logic [2:0]  shift;
  logic        shift_update;
  logic [4:0]  exponent;
  logic        drain_busy;
  logic        drain_start;
  logic        first_load;

  // stage settings
  logic [1:0]  radix;
  logic [2:0]  radix_count;
  logic        first_stage;
  logic        last_stage;
  logic [1:0]  headroom;
  logic [10:0] points;
  logic [9:0]  half_points;
  logic [10:0] stride;
  logic [10:0] stride2;
  logic [10:0] stride3;
  logic [10:0] stride4;
  logic [10:0] groups;
  logic [10:0] in_stride;
  logic [10:0] in_segment;
  logic [10:0] in_span;
  logic [7:0]  segment_words;
  logic [10:0] segment_points;
  logic [10:0] span;
  logic        twiddle_odd;
  logic [10:0] digit_step;
  logic [9:0]  digit_period;
  logic [10:0] slot_step;
  logic [10:0] slot_step3;
  logic [10:0] slot_step_minus2;

  assign job_ready   = (state == IDLE) & ~rst;
  assign drain_start = stage_done & last_stage;

  // The setup and load strobes are registered from the next state and
  // copied for the plan, the reader, the writer and the engine itself,
  // because each reaches several hundred register inputs.
  localparam int FOR_ENGINE = 0;
  localparam int FOR_PLAN   = 1;
  localparam int FOR_READER = 2;
  localparam int FOR_WRITER = 3;

  logic       setup_next;
  logic       load_next;
  logic [1:0] setup_copy;
  logic [3:0] load_copy;

  assign setup_next = ~rst & (state == IDLE) & job_valid;
  assign load_next  = ~rst & (state == WAIT)
                    & plan_ready & (first_load | ~first_stage | ~drain_busy);

  for (genvar copy = 0; copy < 4; copy++) begin : g_load
    (* keep *) always_ff @(posedge clk) begin
      load_copy[copy] <= load_next;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_setup
    (* keep *) always_ff @(posedge clk) begin
      setup_copy[copy] <= setup_next;
    end
  end

  assign load = load_copy[FOR_ENGINE];

  // Stage 2 waits for the drain of the job before, and every stage for its
  // settings.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= WAIT;
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (stage_done & last_stage) begin
            state <= IDLE;
          end else if (stage_done) begin
            state <= WAIT;
          end
        end
        default: begin
          if (plan_ready & (first_load | ~first_stage | ~drain_busy)) begin
            state <= LOAD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & job_valid) begin
      current_job <= job;
      size        <= size_info(job.size_idx);
    end
  end

  // Stage 1 writes the buffer that does not hold the last result, and each
  // later stage writes the one it does not read.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_buffer <= 1'b0;
    end else if (drain_start) begin
      result_buffer <= target_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (first_load) begin
        target_buffer <= ~result_buffer;
      end else begin
        source_buffer <= target_buffer;
        target_buffer <= ~target_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_load <= 1'b0;
    end else if (setup_copy[FOR_ENGINE]) begin
      first_load <= 1'b1;
    end else if (load) begin
      first_load <= 1'b0;
    end
  end

  ldm_idft_plan u_plan (
    .clk              (clk),
    .rst              (rst),
    .setup            (setup_copy[FOR_PLAN]),
    .size             (size),
    .load             (load_copy[FOR_PLAN]),
    .ready            (plan_ready),
    .radix            (radix),
    .radix_count      (radix_count),
    .first_stage      (first_stage),
    .last_stage       (last_stage),
    .headroom         (headroom),
    .points           (points),
    .half_points      (half_points),
    .stride           (stride),
    .stride2          (stride2),
    .stride3          (stride3),
    .stride4          (stride4),
    .groups           (groups),
    .in_stride        (in_stride),
    .in_segment       (in_segment),
    .in_span          (in_span),
    .segment_words    (segment_words),
    .segment_points   (segment_points),
    .span             (span),
    .twiddle_odd      (twiddle_odd),
    .digit_step       (digit_step),
    .digit_period     (digit_period),
    .slot_step        (slot_step),
    .slot_step3       (slot_step3),
    .slot_step_minus2 (slot_step_minus2)
  );

  // ---------------------------------------------------------------------------
  // Block floating point
  // ---------------------------------------------------------------------------
  // sh = max(0, bits(B) + h - 15), with B the stage's input maximum
  logic [14:0] magnitude;
  logic [16:0] input_max;
  logic [4:0]  input_bits;
  logic [5:0]  shift_sum;

  assign input_max = first_load ? current_job.in_max : 17'(magnitude);

  always_ff @(posedge clk) begin
    if (load) begin
      input_bits <= '0;
      for (int i = 0; i < 17; i++) begin
        if (input_max[i]) begin
          input_bits <= 5'(i + 1);
        end
      end
    end
  end

  assign shift_sum = 6'(input_bits) + 6'(headroom);

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_update <= 1'b0;
    end else begin
      shift_update <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_update) begin
      shift <= (shift_sum > 6'd15) ? 3'(shift_sum - 6'd15) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_copy[FOR_ENGINE] | shift_update) begin
      if (setup_copy[FOR_ENGINE]) begin
        exponent <= '0;
      end else begin
        exponent <= exponent + ((shift_sum > 6'd15) ? 5'(shift_sum - 6'd15) : 5'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] lanes;
    logic [2:0] index;
    logic       final_input;
    logic [1:0] position;
    logic       block_end;
    logic       last_read;
    logic [1:0] pair;
  } request_t;

  logic           read_valid;
  logic [10:0]    read_point;
  logic [2:0]     read_index;
  logic           read_final;
  logic           read_upper;
  logic [1:0]     read_position;
  logic           read_block_end;
  logic           read_last;
  request_t [4:1] request;
  logic [4:1]     request_valid;
  logic           symbol_stage;

  ldm_idft_reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .start          (load_copy[FOR_READER]),
    .radix          (radix),
    .radix_count    (radix_count),
    .first_stage    (first_stage),
    .last_stage     (last_stage),
    .stride         (stride),
    .stride2        (stride2),
    .stride3        (stride3),
    .stride4        (stride4),
    .groups         (groups),
    .in_stride      (in_stride),
    .in_segment     (in_segment),
    .in_span        (in_span),
    .read_valid     (read_valid),
    .read_point     (read_point),
    .read_index     (read_index),
    .read_final     (read_final),
    .read_upper     (read_upper),
    .read_position  (read_position),
    .read_block_end (read_block_end),
    .read_last      (read_last)
  );

  assign symbol_stage = first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[3:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    request[1].lanes       <= last_stage ? (read_upper ? 2'b10 : 2'b01) : 2'b11;
    request[1].index       <= read_index;
    request[1].final_input <= read_final;
    request[1].position    <= read_position;
    request[1].block_end   <= read_block_end;
    request[1].last_read   <= read_last;
    request[1].pair        <= read_point[2:1];
    request[4:2]           <= request[3:1];
  end

  // symbol-buffer reads, answered on sb_rd_valid three cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      sb_rd_en <= 1'b0;
    end else begin
      sb_rd_en <= read_valid & symbol_stage;
    end
  end

  always_ff @(posedge clk) begin
    sb_rd_layer <= current_job.layer;
    sb_rd_half  <= current_job.half;
    sb_rd_pair  <= read_point[10:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_active <= 1'b0;
      stage1_done   <= 1'b0;
      weight_start  <= 1'b0;
    end else begin
      stage1_done  <= request_valid[3] & request[3].last_read & symbol_stage;
      weight_start <= load & first_load;
      if (weight_start) begin
        stage1_active <= 1'b1;
      end else if (stage1_done) begin
        stage1_active <= 1'b0;
      end
    end
  end

  assign weight_job = current_job;

  always_ff @(posedge clk) begin
    if (!rst && symbol_stage) begin
      assert (sb_rd_valid == request_valid[4])
        else $error("sb_rd_valid is not three cycles after sb_rd_en");
    end
  end

  // ---------------------------------------------------------------------------
  // Work buffers
  // ---------------------------------------------------------------------------
  logic         write_valid;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_done;
  logic         drain_read;
  logic [7:0]   drain_address;
  logic         head_load;
  logic [1:0]   buffer_enable;
  logic [1:0]   buffer_write;
  logic [7:0]   buffer_address [2];
  logic [255:0] buffer_data [2];
  logic         drain_buffer;
  logic [255:0] read_data;
  logic         read_source;

  // The buffers' enable and write strobes load only in reset or while a
  // strobe is or will be set, all four together, so that synthesis gives
  // them one register-level gate and they sit at the gate depth of the
  // SRAM clocks, which the access enable gates. A write is always an
  // access, so every strobe is low whenever the load is skipped.
  logic strobe_load;
  assign strobe_load = rst | write_valid | (read_valid & ~symbol_stage) | drain_read | (|buffer_enable);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic writes;
    logic reads;
    logic drains;

    assign writes = write_valid & (target_buffer == 1'(b));
    assign reads  = read_valid & ~symbol_stage & (source_buffer == 1'(b));
    assign drains = drain_read & (drain_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (strobe_load) begin
        buffer_enable[b] <= ~rst & (writes | reads | drains);
        buffer_write[b]  <= ~rst & writes;
      end
    end

    always_ff @(posedge clk) begin
      if (writes) begin
        buffer_address[b] <= write_address;
      end else if (reads) begin
        buffer_address[b] <= read_point[10:3];
      end else if (drains) begin
        buffer_address[b] <= drain_address;
      end
    end

    ldm_sram_wb u_sram (
      .clk   (clk),
      .ce    (buffer_enable[b]),
      .we    (buffer_write[b]),
      .addr  (buffer_address[b]),
      .wdata (write_data),
      .rdata (buffer_data[b])
    );
  end

  // One read-data register serves the stages and the drain. Its buffer
  // select is registered and copied for each point, so that no copy drives
  // more than 32 multiplexer inputs. The source changes at least two cycles
  // before the first read that depends on it.
  assign read_source = drain_busy ? drain_buffer : source_buffer;

  for (genvar point = 0; point < 8; point++) begin : g_read
    logic select;

    (* keep *) always_ff @(posedge clk) begin
      select <= read_source;
    end

    always_ff @(posedge clk) begin
      if ((request_valid[2] & ~symbol_stage) | head_load) begin
        read_data[32*point+:32] <= select ? buffer_data[1][32*point+:32]
                                          : buffer_data[0][32*point+:32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly inputs
  // ---------------------------------------------------------------------------
  logic [1:0]  input_valid;
  logic [2:0]  input_index;
  logic        input_final;
  logic [1:0]  input_position;
  logic        input_block_end;
  logic [63:0] input_points;
  request_t    arriving;
  logic        arrive;

  assign arriving = symbol_stage ? request[4] : request[3];
  assign arrive   = symbol_stage ? request_valid[4] : request_valid[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= arrive ? arriving.lanes : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      input_index     <= arriving.index;
      input_final     <= arriving.final_input;
      input_position  <= arriving.position;
      input_block_end <= arriving.block_end;
    end
  end

  // The source of each input point is decoded one cycle ahead into a
  // one-hot select, with the symbol buffers in bit 4 and the pairs of the
  // read-data word below, and copied for each point.
  for (genvar point = 0; point < 2; point++) begin : g_input
    logic [4:0] select;

    (* keep *) always_ff @(posedge clk) begin
      select[4] <= symbol_stage;
      for (int pair = 0; pair < 4; pair++) begin
        select[pair] <= ~symbol_stage & (request[2].pair == 2'(pair));
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        input_points[32*point+:32] <= ({32{select[4]}} & (point == 0 ? sb_rd_re0 : sb_rd_re1))
                                    | ({32{select[0]}} & read_data[32*point+:32])
                                    | ({32{select[1]}} & read_data[64+32*point+:32])
                                    | ({32{select[2]}} & read_data[128+32*point+:32])
                                    | ({32{select[3]}} & read_data[192+32*point+:32]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddles
  // ---------------------------------------------------------------------------
  // Output slot i of a butterfly whose last input reaches the cores in cycle
  // C needs its index on the twiddle generator in cycle C - 2 + i. Reads reach
  // the cores four cycles after their address (five in stage 1), and the
  // first read comes two cycles after the load.
  logic [2:0]         index_delay;
  logic               index_pending;
  logic               index_start;
  logic [10:0]        index_lower;
  logic [10:0]        index_upper;
  logic signed [15:0] twiddle_re [2];
  logic signed [15:0] twiddle_im [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      index_pending <= 1'b0;
    end else if (shift_update) begin
      index_pending <= ~last_stage;
    end else if (index_start) begin
      index_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_update) begin
      index_delay <= radix_count + (first_stage ? 3'd5 : 3'd4) - 3'd6;
    end else if (index_pending) begin
      index_delay <= index_delay - 3'd1;
    end
  end

  assign index_start = index_pending & (index_delay == 3'd0);

  ldm_idft_index u_index (
    .clk              (clk),
    .rst              (rst),
    .start            (index_start),
    .radix            (radix),
    .radix_count      (radix_count),
    .points           (points),
    .half_points      (half_points),
    .stride           (stride),
    .span             (span),
    .twiddle_odd      (twiddle_odd),
    .digit_step       (digit_step),
    .digit_period     (digit_period),
    .slot_step        (slot_step),
    .slot_step3       (slot_step3),
    .slot_step_minus2 (slot_step_minus2),
    .index_lower      (index_lower),
    .index_upper      (index_upper)
  );

  ldm_twiddle #(
    .LATENCY (TWIDDLE_LATENCY)
  ) u_twiddle_lower (
    .clk        (clk),
    .index      (index_lower),
    .step       (size.step),
    .twiddle_re (twiddle_re[0]),
    .twiddle_im (twiddle_im[0])
  );

  ldm_twiddle #(
    .LATENCY (TWIDDLE_LATENCY)
  ) u_twiddle_upper (
    .clk        (clk),
    .index      (index_upper),
    .step       (size.step),
    .twiddle_re (twiddle_re[1]),
    .twiddle_im (twiddle_im[1])
  );

  // ---------------------------------------------------------------------------
  // Butterfly cores
  // ---------------------------------------------------------------------------
  logic [1:0]       result_valid;
  logic [1:0][31:0] result_point;
  logic [1:0][2:0]  result_word;
  logic [1:0][1:0]  result_position;
  logic [1:0]       result_block_end;
  logic [1:0]       result_final;

  for (genvar lane = 0; lane < 2; lane++) begin : g_core
    ldm_butterfly #(
      .LANE (lane)
    ) u_butterfly (
      .clk           (clk),
      .rst           (rst),
      .radix         (radix),
      .last_stage    (last_stage),
      .shift         (shift),
      .in_valid      (input_valid[lane]),
      .in_index      (input_index),
      .in_final      (input_final),
      .in_position   (input_position),
      .in_block_end  (input_block_end),
      .in_points     (input_points),
      .twiddle_re    (twiddle_re[lane]),
      .twiddle_im    (twiddle_im[lane]),
      .out_valid     (result_valid[lane]),
      .out_point     (result_point[lane]),
      .out_word      (result_word[lane]),
      .out_position  (result_position[lane]),
      .out_block_end (result_block_end[lane]),
      .out_final     (result_final[lane])
    );
  end

  ldm_idft_writer u_writer (
    .clk              (clk),
    .rst              (rst),
    .start            (load_copy[FOR_WRITER]),
    .segment_words    (segment_words),
    .result_valid     (result_valid),
    .result_point     (result_point),
    .result_word      (result_word),
    .result_position  (result_position),
    .result_block_end (result_block_end),
    .result_final     (result_final),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_done       (write_done),
    .magnitude        (magnitude)
  );

  assign running    = (state == RUN);
  assign stage_done = running & write_done;

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_buffer <= target_buffer;
    end
  end

  ldm_idft_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .start          (drain_start),
    .start_job      (current_job),
    .start_exponent (exponent),
    .segment_points (segment_points),
    .segment_words  (segment_words),
    .segments       (radix_count),
    .transfers      (half_points),
    .read_valid     (drain_read),
    .read_address   (drain_address),
    .head_load      (head_load),
    .head           (read_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_re0      (drain_re0),
    .drain_re1      (drain_re1),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .drain_job      (drain_job),
    .drain_exp      (drain_exp),
    .busy           (drain_busy)
  );

  assign busy = (state != IDLE) | drain_busy;

endmodule
