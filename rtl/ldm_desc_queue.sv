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
  input  logic [3:0]  desc_slot,

  output logic        set_complete,
  output logic [7:0]  set_checked,
  output logic [2:0]  set_head,
  input  logic        release_head,

  input  logic [7:0]  info_select,
  input  logic        info_move,
  output logic        info_reject,
  output set_t        info,

  input  logic        job_pick,
  input  logic [7:0]  job_set,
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
  logic [3:0] desc_in_slot;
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
      desc_in      <= desc_word;
      desc_in_slot <= desc_slot;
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
  logic [3:0]  check_slot;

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
      check_slot      <= desc_in_slot;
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
  logic [3:0]       done_slot;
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
      done_slot   <= check_slot;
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
  logic [3:0]      record_slot     [8];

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
      record_slot[done_set]   <= done_slot;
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
  // Writer read port
  // ---------------------------------------------------------------------------
  // set_info is read through two registers, the set record and then its
  // entries, so it shows the queue two cycles late. For two cycles after the
  // writer's pointer moves, active and reject read as 0, so that the writer
  // never takes a set on the flags of the set before it.
  logic             info_checked;
  logic             info_rejected;
  logic [3:0]       info_active;
  logic [3:0][2:0]  info_entry;
  logic [11:0]      info_len;
  logic [3:0]       info_n_sym_slot;
  logic [3:0]       info_slot;

  logic             lookup_checked;
  logic             lookup_rejected;
  logic [3:0]       lookup_active;
  logic [3:0][7:0]  lookup_entry;
  logic [7:0]       lookup_row;
  logic [11:0]      lookup_len;
  logic [3:0]       lookup_n_sym_slot;
  logic [3:0]       lookup_slot;

  logic [3:0][8:0]  entry_start_prb_selected;
  logic [3:0][10:0] entry_n_points_selected;
  logic [3:0][3:0]  entry_n_sym_selected;

  logic             info_change;
  logic [1:0]       refresh;
  logic             moved;
  logic             held_reject;
  logic [3:0]       held_active;
  logic [11:0]      held_len;
  logic [3:0]       held_n_sym_slot;
  logic [3:0]       held_slot;
  logic [3:0][8:0]  held_start_prb;
  logic [3:0][10:0] held_n_points;
  logic [3:0][3:0]  held_n_sym;
  logic             held_current;

  // The read registers are loaded only for two cycles after the queue or the
  // pointer changes, so that they take no clock while the block is idle.
  assign info_change = store | done_valid | release_head | info_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh <= 2'b11;
    end else begin
      refresh <= {refresh[0], info_change};
    end
  end

  // set record
  always_comb begin
    info_checked    = 1'b0;
    info_rejected   = 1'b0;
    info_active     = 4'd0;
    info_entry      = '0;
    info_len        = 12'd0;
    info_n_sym_slot = 4'd0;
    info_slot       = 4'd0;
    for (int set = 0; set < QUEUE_ENTRIES; set++) begin
      info_checked    |= set_checked[set] & info_select[set];
      info_rejected   |= record_reject[set] & info_select[set];
      info_active     |= record_active[set] & {4{info_select[set]}};
      info_entry      |= record_entry[set] & {12{info_select[set]}};
      info_len        |= record_len[set] & {12{info_select[set]}};
      info_n_sym_slot |= record_n_sym[set] & {4{info_select[set]}};
      info_slot       |= record_slot[set] & {4{info_select[set]}};
    end
  end

  always_ff @(posedge clk) begin
    if (refresh[0]) begin
      lookup_checked    <= info_checked;
      lookup_rejected   <= info_rejected;
      lookup_active     <= info_active;
      lookup_len        <= info_len;
      lookup_n_sym_slot <= info_n_sym_slot;
      lookup_slot       <= info_slot;
      for (int part = 0; part < LAYERS; part++) begin
        lookup_entry[part] <= 8'd1 << info_entry[part];
      end
    end
  end

  // entries of the set
  always_comb begin
    entry_start_prb_selected = '0;
    entry_n_points_selected  = '0;
    entry_n_sym_selected     = '0;
    for (int part = 0; part < LAYERS; part++) begin
      lookup_row = lookup_entry[part];
      for (int slot = 0; slot < QUEUE_ENTRIES; slot++) begin
        if (lookup_row[slot]) begin
          entry_start_prb_selected[part] = entry_start_prb_selected[part] | entry_start_prb[slot];
          entry_n_points_selected[part]  = entry_n_points_selected[part] | entry_n_points[slot];
          entry_n_sym_selected[part]     = entry_n_sym_selected[part] | entry_n_sym[slot];
        end
      end
    end
  end

  // active stays 0 until the set's checks have finished
  always_ff @(posedge clk) begin
    if (refresh != 2'b00) begin
      held_reject     <= lookup_checked & lookup_rejected;
      held_active     <= (lookup_checked & ~lookup_rejected) ? lookup_active : 4'd0;
      held_len        <= lookup_len;
      held_n_sym_slot <= lookup_n_sym_slot;
      held_slot       <= lookup_slot;
      held_start_prb  <= entry_start_prb_selected;
      held_n_points   <= entry_n_points_selected;
      held_n_sym      <= entry_n_sym_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      moved        <= 1'b1;
      held_current <= 1'b0;
    end else begin
      moved        <= info_move;
      held_current <= ~info_move & ~moved;
    end
  end

  assign info_reject     = held_current & held_reject;
  assign info.active     = held_current ? held_active : 4'd0;
  assign info.start_prb  = held_start_prb;
  assign info.n_points   = held_n_points;
  assign info.n_sym      = held_n_sym;
  assign info.n_sym_slot = held_n_sym_slot;
  assign info.len        = held_len;
  assign info.slot       = held_slot;

  // ---------------------------------------------------------------------------
  // Job read port
  // ---------------------------------------------------------------------------
  // The entry select is registered one cycle after the pick, as two one-hot
  // copies of about 30 loads each. Keep stops synthesis from merging them.
  logic [3:0][2:0] job_record;
  logic [2:0]      pick_entry;
  logic [7:0]      format_select;
  logic [7:0]      scramble_select;

  always_comb begin
    job_record = '0;
    for (int set = 0; set < QUEUE_ENTRIES; set++) begin
      job_record |= record_entry[set] & {12{job_set[set]}};
    end
  end

  assign pick_entry = job_record[job_layer];

  (* keep *)
  always_ff @(posedge clk) begin
    if (job_pick) begin
      format_select <= 8'd1 << pick_entry;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (job_pick) begin
      scramble_select <= 8'd1 << pick_entry;
    end
  end

  always_comb begin
    job_size_idx = 6'd0;
    job_n_points = 11'd0;
    job_qm_code  = 2'd0;
    job_n_cb     = 6'd0;
    job_n_sym    = 4'd0;
    job_c_init   = 31'd0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      job_size_idx |= entry_size_idx[entry] & {6{format_select[entry]}};
      job_n_points |= entry_n_points[entry] & {11{format_select[entry]}};
      job_qm_code  |= entry_qm_code[entry] & {2{format_select[entry]}};
      job_n_cb     |= entry_n_cb[entry] & {6{format_select[entry]}};
      job_n_sym    |= entry_n_sym[entry] & {4{format_select[entry]}};
      job_c_init   |= entry_c_init[entry] & {31{scramble_select[entry]}};
    end
  end

endmodule
