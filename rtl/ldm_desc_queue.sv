// ============================================================================
// ldm_desc_queue.sv : descriptor checks and eight-entry queue
// ============================================================================

module ldm_desc_queue
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        set_complete,
  output logic [7:0]  set_checked,
  output logic [2:0]  set_head,
  input  logic        release_head,

  input  logic [2:0]  info_set,
  output logic        info_reject,
  output set_t        info,

  input  logic [2:0]  job_set,
  input  logic [1:0]  job_layer,
  output logic [5:0]  job_size_idx,
  output logic [10:0] job_n_points,
  output logic [1:0]  job_qm_code,
  output logic [5:0]  job_n_cb,
  output logic [3:0]  job_n_sym,
  output logic [30:0] job_c_init,

  output logic        ev_reject
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  desc_t      desc_word;
  desc_t      desc_in;
  logic       desc_in_valid;
  logic       desc_in_store;
  logic [2:0] set_beats;
  logic       accept;
  logic       reserve;

  assign desc_word = desc_data;
  assign accept    = desc_valid & desc_ready;

  // only the first four beats of a set take an entry
  assign reserve = accept & ~set_beats[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_in_valid <= 1'b0;
      desc_in_store <= 1'b0;
      set_beats     <= 3'd0;
    end else begin
      desc_in_valid <= accept;
      desc_in_store <= reserve;
      if (accept && desc_word.last) begin
        set_beats <= 3'd0;
      end else if (reserve) begin
        set_beats <= set_beats + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      desc_in <= desc_word;
    end
  end

  // The set counts as complete for an eq_first accepted in a later cycle
  // than its last beat, so it is announced from here, before the checks end.
  assign set_complete = desc_in_valid & desc_in.last;

  // ---------------------------------------------------------------------------
  // Descriptor checks
  // ---------------------------------------------------------------------------
  logic [6:0]  size_code;
  logic [9:0]  end_prb;
  logic [11:0] product;
  logic        basic_bad;

  logic        check_valid;
  logic        check_store;
  logic        check_last;
  logic [1:0]  check_layer;
  logic        check_bad;
  logic [6:0]  check_product;
  logic [5:0]  check_n_cb;
  logic [11:0] check_end;
  logic [5:0]  check_size_idx;
  logic [10:0] check_n_points;
  logic [8:0]  check_start_prb;
  logic [3:0]  check_n_sym;
  logic [1:0]  check_qm_code;
  logic [30:0] check_c_init;

  assign size_code = size_lookup(desc_in.n_prb);
  assign end_prb   = {1'b0, desc_in.start_prb} + {2'b00, desc_in.n_prb};
  assign product   = {4'd0, desc_in.n_prb} * {8'd0, desc_in.n_sym};
  assign basic_bad = size_code[6]
                   | (end_prb > 10'd273)
                   | (desc_in.n_sym == 4'd0)
                   | (desc_in.n_sym > 4'd14)
                   | (desc_in.n_cb == 6'd0)
                   | desc_in.reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= desc_in_valid;
    end
  end

  // a product above 127 never fails the code-block bound, so 7 bits suffice
  always_ff @(posedge clk) begin
    if (desc_in_valid) begin
      check_store     <= desc_in_store;
      check_last      <= desc_in.last;
      check_layer     <= desc_in.layer;
      check_bad       <= basic_bad;
      check_product   <= (product > 12'd127) ? 7'd127 : product[6:0];
      check_n_cb      <= desc_in.n_cb;
      check_end       <= 12'({2'b00, end_prb} * 12'd12);
      check_size_idx  <= size_code[5:0];
      check_n_points  <= 11'({3'd0, desc_in.n_prb} * 11'd12);
      check_start_prb <= desc_in.start_prb;
      check_n_sym     <= desc_in.n_sym;
      check_qm_code   <= desc_in.qm_code;
      check_c_init    <= desc_in.c_init;
    end
  end

  // ---------------------------------------------------------------------------
  // Set assembly
  // ---------------------------------------------------------------------------
  logic [8:0]       triple;
  logic             short_blocks;
  logic             desc_bad;
  logic             set_bad;
  logic             store;
  logic [2:0]       entry_tail;
  logic [2:0]       entry_write;
  logic [2:0]       set_fill;

  logic [3:0]       part_seen;
  logic             part_bad;
  logic [2:0]       part_count;
  logic [2:0]       part_first;
  logic [11:0]      part_len;
  logic [3:0]       part_n_sym;
  logic [3:0][2:0]  part_entry;

  logic [3:0]       seen_next;
  logic [2:0]       count_next;
  logic [2:0]       first_next;
  logic [11:0]      len_next;
  logic [3:0]       n_sym_next;
  logic [3:0][2:0]  entry_next;

  logic             done_valid;
  logic             done_reject;
  logic [2:0]       done_set;
  logic [2:0]       done_count;
  logic [2:0]       done_first;
  logic [11:0]      done_len;
  logic [3:0]       done_n_sym;
  logic [3:0]       done_active;
  logic [3:0][2:0]  done_entry;
  logic             collapse;

  // A single code block has no lower bound on its size, because no
  // code-block boundary can fall inside a group of 16 points.
  assign triple       = {1'b0, check_product, 1'b0} + {2'b00, check_product};
  assign short_blocks = (check_n_cb != 6'd1) & (triple < {1'b0, check_n_cb, 2'b00});

  assign desc_bad = check_bad | short_blocks | part_seen[check_layer] | ~check_store;
  assign set_bad  = part_bad | desc_bad;
  assign store    = check_valid & check_store;

  // a rejected set collapses to its first entry, one cycle after it completes
  assign collapse    = done_valid & done_reject;
  assign entry_write = collapse ? done_first + 3'd1 : entry_tail;

  assign count_next = part_count + {2'b00, store};
  assign first_next = (part_count == 3'd0) ? entry_write : part_first;
  assign len_next   = (store && check_end > part_len) ? check_end : part_len;
  assign n_sym_next = (store && check_n_sym > part_n_sym) ? check_n_sym : part_n_sym;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_part
    logic here;

    assign here              = store & (check_layer == 2'(layer));
    assign seen_next[layer]  = part_seen[layer] | here;
    assign entry_next[layer] = here ? entry_write : part_entry[layer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tail <= 3'd0;
      set_fill   <= 3'd0;
      part_seen  <= 4'd0;
      part_bad   <= 1'b0;
      part_count <= 3'd0;
      part_len   <= 12'd0;
      part_n_sym <= 4'd0;
      done_valid <= 1'b0;
    end else begin
      entry_tail <= entry_write + {2'b00, store};
      done_valid <= check_valid & check_last;

      if (check_valid && check_last) begin
        set_fill   <= set_fill + 3'd1;
        part_seen  <= 4'd0;
        part_bad   <= 1'b0;
        part_count <= 3'd0;
        part_len   <= 12'd0;
        part_n_sym <= 4'd0;
      end else if (check_valid) begin
        part_seen  <= seen_next;
        part_bad   <= set_bad;
        part_count <= count_next;
        part_len   <= len_next;
        part_n_sym <= n_sym_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      part_first <= first_next;
      part_entry <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_last) begin
      done_reject <= set_bad;
      done_set    <= set_fill;
      done_count  <= count_next;
      done_first  <= first_next;
      done_len    <= len_next;
      done_n_sym  <= n_sym_next;
      done_active <= seen_next;
      done_entry  <= entry_next;
    end
  end

  assign ev_reject = collapse;

  // ---------------------------------------------------------------------------
  // Entries and set records
  // ---------------------------------------------------------------------------
  logic [5:0]      entry_size_idx  [8];
  logic [10:0]     entry_n_points  [8];
  logic [8:0]      entry_start_prb [8];
  logic [3:0]      entry_n_sym     [8];
  logic [1:0]      entry_qm_code   [8];
  logic [5:0]      entry_n_cb      [8];
  logic [30:0]     entry_c_init    [8];

  logic [7:0]      record_reject;
  logic [2:0]      record_count    [8];
  logic [11:0]     record_len      [8];
  logic [3:0]      record_n_sym    [8];
  logic [3:0]      record_active   [8];
  logic [3:0][2:0] record_entry    [8];

  always_ff @(posedge clk) begin
    if (store) begin
      entry_size_idx[entry_write]  <= check_size_idx;
      entry_n_points[entry_write]  <= check_n_points;
      entry_start_prb[entry_write] <= check_start_prb;
      entry_n_sym[entry_write]     <= check_n_sym;
      entry_qm_code[entry_write]   <= check_qm_code;
      entry_n_cb[entry_write]      <= check_n_cb;
      entry_c_init[entry_write]    <= check_c_init;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      record_reject[done_set] <= done_reject;
      record_count[done_set]  <= done_reject ? 3'd1 : done_count;
      record_len[done_set]    <= done_len;
      record_n_sym[done_set]  <= done_n_sym;
      record_active[done_set] <= done_active;
      record_entry[done_set]  <= done_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_checked <= 8'd0;
      set_head    <= 3'd0;
    end else begin
      if (done_valid) begin
        set_checked[done_set] <= 1'b1;
      end
      if (release_head) begin
        set_checked[set_head] <= 1'b0;
        set_head              <= set_head + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  logic [3:0] entries_used;
  logic [3:0] entries_freed;
  logic [3:0] entries_kept;

  assign entries_freed = (release_head ? {1'b0, record_count[set_head]} : 4'd0)
                       + (collapse ? {1'b0, done_count} - 4'd1 : 4'd0);
  assign entries_kept  = entries_used - entries_freed;

  // ready is split on reserve so that the late desc_valid only drives a mux
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used <= 4'd0;
      desc_ready   <= 1'b0;
    end else begin
      entries_used <= entries_kept + {3'd0, reserve};
      desc_ready   <= enable & (reserve ? entries_kept < 4'd7 : entries_kept < 4'd8);
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  logic            info_valid;
  logic [3:0][2:0] info_entry;
  logic [3:0][2:0] job_record;
  logic [2:0]      job_entry;

  // active stays 0 until the set's checks have finished
  assign info_valid      = set_checked[info_set] & ~record_reject[info_set];
  assign info_reject     = set_checked[info_set] & record_reject[info_set];
  assign info_entry      = record_entry[info_set];
  assign info.active     = info_valid ? record_active[info_set] : 4'd0;
  assign info.len        = record_len[info_set];
  assign info.n_sym_slot = record_n_sym[info_set];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_info
    assign info.start_prb[layer] = entry_start_prb[info_entry[layer]];
    assign info.n_points[layer]  = entry_n_points[info_entry[layer]];
    assign info.n_sym[layer]     = entry_n_sym[info_entry[layer]];
  end

  assign job_record   = record_entry[job_set];
  assign job_entry    = job_record[job_layer];
  assign job_size_idx = entry_size_idx[job_entry];
  assign job_n_points = entry_n_points[job_entry];
  assign job_qm_code  = entry_qm_code[job_entry];
  assign job_n_cb     = entry_n_cb[job_entry];
  assign job_n_sym    = entry_n_sym[job_entry];
  assign job_c_init   = entry_c_init[job_entry];

endmodule
