// ============================================================================
// ldm_sequencer.sv : slot, symbol and layer-job schedule
// ============================================================================

module ldm_sequencer
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  cfg_t             cfg,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [63:0]      desc_data,
  input  logic [3:0]       desc_slot,

  output logic             set_valid,
  output logic             set_reject,
  output set_t             set_info,
  input  logic             set_take,
  input  logic             set_drop,
  output logic             half_next,
  output logic [1:0]       half_free,
  input  logic             sym_start,
  input  logic             sym_done,
  input  logic [3:0][18:0] sym_err_sum,
  input  logic [3:0][16:0] sym_in_max,
  input  logic             slot_done,

  output logic             job_valid,
  output logic             job_issue,
  input  logic             job_ready,
  output job_t             job,
  input  logic             stage1_done,

  output logic             slot_active,
  output logic             ev_reject,
  output logic             ev_slot_done
);

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  logic        set_complete;
  logic [7:0]  set_checked;
  logic [2:0]  set_head;
  logic        release_head;
  logic [2:0]  writer_set;
  logic [7:0]  writer_select;
  logic        pass;
  logic        job_pick;
  logic [7:0]  job_set;
  logic [1:0]  job_layer;
  logic [5:0]  job_size_idx;
  logic [10:0] job_n_points;
  logic [1:0]  job_qm_code;
  logic [5:0]  job_n_cb;
  logic [3:0]  job_n_sym;
  logic [30:0] job_c_init;

  ldm_desc_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .enable       (cfg.enable),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_slot    (desc_slot),
    .set_complete (set_complete),
    .set_checked  (set_checked),
    .set_head     (set_head),
    .release_head (release_head),
    .info_select  (writer_select),
    .info_move    (pass),
    .info_reject  (set_reject),
    .info         (set_info),
    .job_pick     (job_pick),
    .job_set      (job_set),
    .job_layer    (job_layer),
    .job_size_idx (job_size_idx),
    .job_n_points (job_n_points),
    .job_qm_code  (job_qm_code),
    .job_n_cb     (job_n_cb),
    .job_n_sym    (job_n_sym),
    .job_c_init   (job_c_init),
    .ev_reject    (ev_reject)
  );

  // ---------------------------------------------------------------------------
  // Writer pointer
  // ---------------------------------------------------------------------------
  logic [3:0] sets_waiting;
  logic [3:0] waiting_kept;
  logic [3:0] waiting_next;
  logic       sets_any;
  logic [7:0] finished;
  logic [7:0] in_use;
  logic       job_slot_end;
  logic [2:0] job_slot_set;

  // sets_any is registered, so set_valid comes straight from a flop
  assign set_valid    = sets_any;
  assign pass         = set_take | set_drop;
  assign waiting_kept = sets_waiting + {3'd0, set_complete};
  assign waiting_next = waiting_kept - {3'd0, pass};

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_set    <= 3'd0;
      writer_select <= 8'd1;
      sets_waiting  <= 4'd0;
      sets_any      <= 1'b0;
    end else begin
      writer_set    <= writer_set + {2'b00, pass};
      writer_select <= pass ? {writer_select[6:0], writer_select[7]} : writer_select;
      sets_waiting  <= waiting_next;

      // set_take and set_drop arrive late from the writer and only select
      if (pass) begin
        sets_any <= waiting_kept > 4'd1;
      end else begin
        sets_any <= waiting_kept != 4'd0;
      end
    end
  end

  // set life: taken for a slot, then finished, then released in order
  assign release_head = finished[set_head] & set_checked[set_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 8'd0;
      in_use   <= 8'd0;
    end else begin
      if (set_drop) begin
        finished[writer_set] <= 1'b1;
      end
      if (set_take) begin
        in_use[writer_set] <= 1'b1;
      end
      if (job_valid && job_ready && job_slot_end) begin
        finished[job_slot_set] <= 1'b1;
        in_use[job_slot_set]   <= 1'b0;
      end
      if (release_head) begin
        finished[set_head] <= 1'b0;
      end
    end
  end

  assign slot_active = |in_use;

  // ---------------------------------------------------------------------------
  // Halves and symbol records
  // ---------------------------------------------------------------------------
  logic [1:0]            half_busy;
  logic                  fill_half;
  logic                  dispatch_half;
  logic                  done_half;

  logic [2:0]            slot_set;
  logic [3:0]            slot_layers;
  logic [3:0][3:0]       slot_n_sym;
  logic [3:0]            slot_sym;
  logic [3:0]            sym_layers;

  logic [1:0]            record_filled;
  logic [1:0]            record_last;
  logic [2:0]            record_set     [2];
  logic [3:0]            record_sym     [2];
  logic [3:0]            record_active  [2];
  logic [3:0]            record_waiting [2];
  logic [2:0]            record_pending [2];
  logic [3:0][18:0]      record_err_sum [2];
  logic [3:0][16:0]      record_in_max  [2];

  logic                  record_free;
  logic [3:0]            fill_active;

  assign half_free   = ~half_busy;
  assign fill_active = record_active[fill_half];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layers
    assign sym_layers[layer] = slot_layers[layer] & (slot_sym < slot_n_sym[layer]);
  end

  // the record of the last job's half is freed when that job's stage 1 ends
  assign record_free = stage1_done & (record_pending[done_half] == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      half_next     <= 1'b0;
      half_busy     <= 2'b00;
      fill_half     <= 1'b0;
      done_half     <= 1'b0;
      record_filled <= 2'b00;
    end else begin
      if (sym_start) begin
        half_next            <= ~half_next;
        half_busy[half_next] <= 1'b1;
      end

      if (sym_done) begin
        fill_half                <= ~fill_half;
        record_filled[fill_half] <= 1'b1;
      end

      if (record_free) begin
        done_half                <= ~done_half;
        half_busy[done_half]     <= 1'b0;
        record_filled[done_half] <= 1'b0;
      end
    end
  end

  // Symbol n + 1 can start one cycle before symbol n is done, so a record
  // takes its slot context at sym_start and its sums at sym_done.
  always_ff @(posedge clk) begin
    if (sym_start && set_take) begin
      record_set[half_next]    <= writer_set;
      record_sym[half_next]    <= 4'd0;
      record_active[half_next] <= set_info.active;
    end else if (sym_start) begin
      record_set[half_next]    <= slot_set;
      record_sym[half_next]    <= slot_sym;
      record_active[half_next] <= sym_layers;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start && set_take) begin
      slot_set    <= writer_set;
      slot_layers <= set_info.active;
      slot_n_sym  <= set_info.n_sym;
      slot_sym    <= 4'd1;
    end else if (sym_start) begin
      slot_sym <= slot_sym + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_done) begin
      record_last[fill_half]    <= slot_done;
      record_err_sum[fill_half] <= sym_err_sum;
      record_in_max[fill_half]  <= sym_in_max;
    end
  end

  // ---------------------------------------------------------------------------
  // Job dispatch
  // ---------------------------------------------------------------------------
  // A job is issued over three cycles. The pick registers the half, layer and
  // set, the queue then registers its entry select, and the job register loads
  // last, so that every wide select comes straight from a register.
  logic [3:0] dispatch_mask;
  logic [3:0] dispatch_rest;
  logic [1:0] dispatch_layer;
  logic       dispatch;
  logic       dispatch_last;

  logic       pick_valid;
  logic       issue_valid;
  logic       pick_half;
  logic [1:0] pick_layer;
  logic [2:0] pick_set;
  logic [7:0] pick_set_select;
  logic [3:0] pick_sym;
  logic       pick_end;
  logic [7:0] sum_select;
  logic [7:0] max_select;

  assign dispatch_mask = record_waiting[dispatch_half];
  assign dispatch      = ~job_valid & ~pick_valid & ~issue_valid
                       & record_filled[dispatch_half] & (dispatch_mask != 4'd0);

  // lowest layer first
  always_comb begin
    casez (dispatch_mask)
      4'b???1: dispatch_layer = 2'd0;
      4'b??10: dispatch_layer = 2'd1;
      4'b?100: dispatch_layer = 2'd2;
      default: dispatch_layer = 2'd3;
    endcase
  end

  assign dispatch_rest = dispatch_mask & ~(4'd1 << dispatch_layer);
  assign dispatch_last = dispatch_rest == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_half     <= 1'b0;
      pick_valid        <= 1'b0;
      issue_valid       <= 1'b0;
      job_valid         <= 1'b0;
      job_slot_end      <= 1'b0;
      record_waiting[0] <= 4'd0;
      record_waiting[1] <= 4'd0;
    end else begin
      pick_valid  <= dispatch;
      issue_valid <= pick_valid;

      if (sym_done) begin
        record_waiting[fill_half] <= fill_active;
      end

      if (dispatch) begin
        record_waiting[dispatch_half] <= dispatch_rest;
        if (dispatch_last) begin
          dispatch_half <= ~dispatch_half;
        end
      end

      if (issue_valid) begin
        job_valid    <= 1'b1;
        job_slot_end <= pick_end;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  // pick
  always_ff @(posedge clk) begin
    if (dispatch) begin
      pick_half       <= dispatch_half;
      pick_layer      <= dispatch_layer;
      pick_set        <= record_set[dispatch_half];
      pick_set_select <= 8'd1 << record_set[dispatch_half];
      pick_sym        <= record_sym[dispatch_half];
      pick_end        <= dispatch_last & record_last[dispatch_half];
    end
  end

  // The sum select is held in two one-hot copies, one for err_sum and one
  // for in_max, to keep each line under 20 loads. Keep stops synthesis from
  // merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (dispatch) begin
      sum_select <= 8'd1 << {dispatch_half, dispatch_layer};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (dispatch) begin
      max_select <= 8'd1 << {dispatch_half, dispatch_layer};
    end
  end

  assign job_set   = pick_set_select;
  assign job_layer = pick_layer;
  assign job_pick  = pick_valid;
  assign job_issue = issue_valid;

  // layer sums
  logic [18:0] issue_err_sum;
  logic [16:0] issue_in_max;

  always_comb begin
    issue_err_sum = 19'd0;
    issue_in_max  = 17'd0;
    for (int half = 0; half < 2; half++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        issue_err_sum |= record_err_sum[half][layer] & {19{sum_select[half * LAYERS + layer]}};
        issue_in_max  |= record_in_max[half][layer] & {17{max_select[half * LAYERS + layer]}};
      end
    end
  end

  // job register
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      job_slot_set <= pick_set;
      job.layer    <= pick_layer;
      job.size_idx <= job_size_idx;
      job.n_points <= job_n_points;
      job.qm_code  <= job_qm_code;
      job.n_cb     <= job_n_cb;
      job.n_sym    <= job_n_sym;
      job.sym      <= pick_sym;
      job.c_init   <= job_c_init;
      job.half     <= pick_half;
      job.err_sum  <= issue_err_sum;
      job.in_max   <= issue_in_max;
    end
  end

  // stage-1 completions come back in job order
  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending[0] <= 3'd0;
      record_pending[1] <= 3'd0;
    end else begin
      if (sym_done) begin
        record_pending[fill_half] <= 3'(fill_active[0])
                                   + 3'(fill_active[1])
                                   + 3'(fill_active[2])
                                   + 3'(fill_active[3]);
      end
      if (stage1_done) begin
        record_pending[done_half] <= record_pending[done_half] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_slot_done <= 1'b0;
    end else begin
      ev_slot_done <= sym_done & slot_done;
    end
  end

endmodule
