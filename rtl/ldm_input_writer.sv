// ============================================================================
// ldm_input_writer.sv : equalizer port, slot framing, symbol-buffer ports
// ============================================================================

module ldm_input_writer
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  cfg_t             cfg,

  input  logic             eq_valid,
  output logic             eq_ready,
  input  logic             eq_enable,
  input  logic             eq_first,
  input  logic [3:0]       eq_slot,
  input  logic [159:0]     eq_data,

  input  logic             set_valid,
  input  logic             set_reject,
  input  set_t             set_info,
  output logic             set_take,
  output logic             set_drop,
  input  logic             half_next,
  input  logic [1:0]       half_free,
  output logic             sym_start,
  output logic             sym_done,
  output logic [3:0][18:0] sym_err_sum,
  output logic [3:0][16:0] sym_in_max,
  output logic             slot_done,
  output logic             cfg_request,
  input  logic             cfg_taken,
  output logic             busy,

  input  logic             stage1_active,
  input  logic             sb_rd_en,
  input  logic [1:0]       sb_rd_layer,
  input  logic             sb_rd_half,
  input  logic [9:0]       sb_rd_pair,
  output logic             sb_rd_valid,
  output logic [31:0]      sb_rd_re0,
  output logic [31:0]      sb_rd_re1,

  output logic [7:0]       sb_ce,
  output logic [7:0]       sb_we,
  output logic [7:0][10:0] sb_addr,
  output logic [7:0][38:0] sb_wdata,
  input  logic [7:0][38:0] sb_rdata,

  output logic [1:0]       ev_ecc_corr,
  output logic [1:0]       ev_ecc_uncorr,
  output logic             ev_discard,
  output logic             ev_framing
);

  function automatic logic [16:0] magnitude(input logic [15:0] value);
    return value[15] ? 17'd0 - {1'b1, value} : {1'b0, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Equalizer port
  // ---------------------------------------------------------------------------
  localparam int SLICES = 10;

  logic              ready;
  logic              accept;
  logic              take;
  logic              in_free;
  logic              spill_next;
  logic              spill_valid;
  logic [SLICES-1:0] spill_select;
  logic              spill_first;
  logic [3:0]        spill_number;
  logic [159:0]      spill_data;
  logic              in_load;
  logic              in_valid;
  logic              in_first;
  logic [3:0]        in_number;
  logic [159:0]      in_data;

  // eq_ready comes from a flop. The beat that arrives in the cycle after the
  // input register stops is held in the spill register. eq_enable is a copy
  // of the registered gate enable, so that no beat is taken in a cycle
  // without a writer clock edge.
  assign eq_ready   = ready & eq_enable;
  assign accept     = eq_valid & eq_ready;
  assign in_free    = ~in_valid | take;
  assign spill_next = ~in_free & (spill_valid | accept);
  assign in_load    = in_free & (spill_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready    <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      ready <= ~spill_next;
      if (in_free) begin
        in_valid <= spill_valid | accept;
        in_first <= spill_valid ? spill_first : accept & eq_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      in_number <= spill_valid ? spill_number : eq_slot;
    end
  end

  // The spill flags need no reset of their own, because the input register
  // is empty from the first reset edge on and spill_next is then 0.
  always_ff @(posedge clk) begin
    spill_valid <= spill_next;
  end

  always_ff @(posedge clk) begin
    if (accept && !in_free) begin
      spill_first  <= eq_first;
      spill_number <= eq_slot;
      spill_data   <= eq_data;
    end
  end

  // One copy of spill_valid steers each 16-bit slice of the input register,
  // to keep the select fanout low. The keep stops synthesis from merging them.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_input
    (* keep *)
    always_ff @(posedge clk) begin
      spill_select[slice] <= spill_next;
    end

    always_ff @(posedge clk) begin
      if (in_load) begin
        in_data[16 * slice +: 16] <= spill_select[slice] ? spill_data[16 * slice +: 16]
                                                          : eq_data[16 * slice +: 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot framing
  // ---------------------------------------------------------------------------
  logic             reading;
  logic             half_ok;
  logic             in_slot;
  logic             at_sym_start;
  logic             set_ready;
  logic             opening;
  logic             examine;
  logic [3:0]       number_distance;
  logic             number_fresh;
  logic             number_same;
  logic             number_behind;
  logic             set_seen;
  logic             set_usable;
  logic             first_waits;
  logic             outside;
  logic             slot_start;
  logic             slot_beat;
  logic             discard;

  // The engine raises stage1_active a cycle before its first read, so the
  // registered copy still stops the writes in time. half_ok is a cycle old,
  // which only matters in the cycle after the writer's own sym_start, and the
  // next symbol is at least 12 beats away.
  always_ff @(posedge clk) begin
    reading <= stage1_active;
    half_ok <= half_free[half_next];
  end

  // The slot numbers are compared a cycle ahead, from registers only. The
  // result is stale in the cycle after the input register loads, so an
  // eq_first with a set held waits one cycle there.
  always_ff @(posedge clk) begin
    number_distance <= set_info.slot - in_number;
    number_fresh    <= ~in_load;
  end

  assign number_same   = number_distance == 4'd0;
  assign number_behind = number_distance[3] & (number_distance[2:0] != 3'd0);

  // An eq_first is examined while the writer waits for a slot and stage 1 is
  // not reading. With no complete set it is discarded at once. Otherwise it
  // waits for the oldest set's fields and number: a set of an earlier slot is
  // dropped and the next one examined, its own set starts the slot unless the
  // set was rejected or the block is disabled, and a later slot's set is kept.
  assign opening     = in_valid & ~in_slot & in_first;
  assign examine     = opening & ~reading;
  assign set_seen    = set_valid & set_ready & number_fresh;
  assign set_usable  = ~set_reject & cfg.enable;
  assign first_waits = set_valid & ~(set_seen & ~number_behind & ~(number_same & set_usable & ~half_ok));

  assign set_take   = examine & set_seen & number_same & set_usable & half_ok;
  assign set_drop   = examine & set_seen & (number_behind | (number_same & ~set_usable));
  assign slot_start = set_take;
  assign slot_beat  = in_valid & in_slot & ~reading & ~(at_sym_start & ~half_ok);
  assign outside    = in_valid & ~in_slot & ~reading & ~(opening & first_waits);
  assign take       = slot_beat | outside;
  assign sym_start  = (slot_beat & at_sym_start) | slot_start;
  assign discard    = outside & ~slot_start;

  // set_info is complete once active or set_reject is set
  always_ff @(posedge clk) begin
    if (rst) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= set_valid
                 & (set_reject | (|set_info.active))
                 & ~set_take
                 & ~set_drop;
    end
  end

  // Slot parameters load from set_info while an eq_first waits outside a
  // slot, so that their enable does not wait for the stall terms. They are
  // used only once the slot has started.
  logic [3:0]       slot_layers;
  logic [3:0][12:0] slot_offset;
  logic [3:0][10:0] slot_n_points;
  logic [3:0][3:0]  slot_n_sym;
  logic [3:0]       slot_n_sym_slot;
  logic [11:0]      slot_end;

  always_ff @(posedge clk) begin
    if (opening) begin
      slot_layers     <= set_info.active;
      slot_n_points   <= set_info.n_points;
      slot_n_sym      <= set_info.n_sym;
      slot_n_sym_slot <= set_info.n_sym_slot;
      slot_end        <= set_info.len - 12'd1;
    end
  end

  // beat of RE 0 of each layer
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_offset
    always_ff @(posedge clk) begin
      if (opening) begin
        slot_offset[layer] <= {set_info.start_prb[layer], 3'd0} + {1'b0, set_info.start_prb[layer], 2'd0};
      end
    end
  end

  // beat position, counted for the beat in the input register
  logic [11:0]      beat;
  logic [3:0]       sym_count;
  logic [3:0]       sym_layers;
  logic             sym_last;
  logic             slot_last;
  logic             slot_next;

  assign sym_last  = beat == slot_end;
  assign slot_last = sym_last & (sym_count == slot_n_sym_slot);
  assign slot_next = slot_start | (in_slot & ~(slot_beat & slot_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot      <= 1'b0;
      at_sym_start <= 1'b0;
    end else begin
      in_slot <= slot_next;
      if (slot_start) begin
        at_sym_start <= 1'b0;
      end else if (slot_beat) begin
        at_sym_start <= sym_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      beat       <= 12'd1;
      sym_count  <= 4'd1;
      sym_layers <= set_info.active;
    end else if (slot_beat && sym_last) begin
      beat      <= 12'd0;
      sym_count <= sym_count + 4'd1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        sym_layers[layer] <= slot_layers[layer] & (sym_count < slot_n_sym[layer]);
      end
    end else if (slot_beat) begin
      beat <= beat + 12'd1;
    end
  end

  // RE index k of each layer, and whether the beat carries one. A layer
  // stores the N beats from its offset on, so k is the beat less the offset.
  logic [3:0][13:0] re_index;
  logic [3:0]       store;
  logic [3:0]       first_store;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_place
    assign re_index[layer]    = {2'd0, beat} - {1'b0, slot_offset[layer]};
    assign store[layer]       = sym_layers[layer]
                              & (re_index[layer][13:11] == 3'd0)
                              & (re_index[layer][10:0] < slot_n_points[layer]);
    assign first_store[layer] = set_info.active[layer] & (set_info.start_prb[layer] == 9'd0);
  end

  // ---------------------------------------------------------------------------
  // Placement and encode stage
  // ---------------------------------------------------------------------------
  logic             w1_valid;
  logic [3:0]       w1_store;
  logic [3:0][10:0] w1_index;
  logic             w1_sym_first;
  logic             w1_sym_last;
  logic             w1_slot_last;
  logic [3:0][38:0] w1_word;
  logic [3:0][16:0] w1_abs_i;
  logic [3:0][16:0] w1_abs_q;
  logic [3:0][7:0]  w1_err;
  logic             sym_half;
  logic             w1_move;

  // The stage loads whenever stage 1 is not reading, and a beat that waits
  // in the input register leaves a bubble behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid     <= 1'b0;
      w1_sym_first <= 1'b0;
      w1_sym_last  <= 1'b0;
      w1_slot_last <= 1'b0;
    end else if (!reading) begin
      w1_valid     <= slot_start | slot_beat;
      w1_sym_first <= sym_start;
      w1_sym_last  <= slot_beat & sym_last;
      w1_slot_last <= slot_beat & slot_last;
    end
  end

  // The first beat of a slot is placed from set_info, the others from the
  // counters, with a copy of in_slot for each layer. The copies clear a cycle
  // after in_slot in reset.
  logic [3:0] slot_held;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_index
    (* keep *)
    always_ff @(posedge clk) begin
      slot_held[layer] <= slot_next;
    end

    always_ff @(posedge clk) begin
      if (!reading && in_valid) begin
        w1_store[layer] <= slot_held[layer] ? store[layer] : first_store[layer];
        w1_index[layer] <= slot_held[layer] ? re_index[layer][10:0] : 11'd0;
      end
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_encode
    always_ff @(posedge clk) begin
      if (!reading && in_valid) begin
        w1_word[layer]  <= secded_encode(in_data[40 * layer +: 32]);
        w1_abs_i[layer] <= magnitude(in_data[40 * layer +: 16]);
        w1_abs_q[layer] <= magnitude(in_data[40 * layer + 16 +: 16]);
        w1_err[layer]   <= in_data[40 * layer + 32 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start) begin
      sym_half <= half_next;
    end
  end

  // the last beats of a slot keep their image until they are written
  assign cfg_request = ~in_slot & ~w1_valid;
  assign w1_move     = ~reading & w1_valid;

  // ---------------------------------------------------------------------------
  // Symbol-buffer ports
  // ---------------------------------------------------------------------------
  logic [38:0] inject_mask;
  logic [7:0]  read_hit;
  logic [7:0]  write_hit;

  // a flip bit above 38 shifts out, and two flips of one bit cancel
  assign inject_mask = ({38'd0, cfg.ecc_inject[16]} << cfg.ecc_inject[5:0])
                     ^ ({38'd0, cfg.ecc_inject[17]} << cfg.ecc_inject[13:8]);

  // The SRAMs' enable and write strobes load only in reset or while a
  // strobe is or will be set, all sixteen together, so that synthesis gives
  // them one register-level gate and they sit at the gate depth of the
  // SRAM clocks, which the access enable gates. A write is always an
  // access, so every strobe is low whenever the load is skipped.
  logic strobe_load;
  assign strobe_load = rst | (|read_hit) | (|write_hit) | (|sb_ce);

  // buffer 2L + b is bank b of layer L, and stage-1 reads win
  for (genvar sb = 0; sb < 8; sb++) begin : g_port
    assign read_hit[sb]  = sb_rd_en & (sb_rd_layer == 2'(sb / 2));
    assign write_hit[sb] = w1_move & w1_store[sb / 2] & (w1_index[sb / 2][0] == 1'(sb % 2));

    always_ff @(posedge clk) begin
      if (strobe_load) begin
        sb_ce[sb] <= ~rst & (read_hit[sb] | write_hit[sb]);
        sb_we[sb] <= ~rst & write_hit[sb] & ~read_hit[sb];
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit[sb]) begin
        sb_addr[sb] <= {sb_rd_half, sb_rd_pair};
      end else if (write_hit[sb]) begin
        sb_addr[sb] <= {sym_half, w1_index[sb / 2][10:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit[sb] && !read_hit[sb]) begin
        sb_wdata[sb] <= w1_word[sb / 2] ^ inject_mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sums and maxima
  // ---------------------------------------------------------------------------
  // The sums run one stage behind the writes. |I| and |Q| are compared on
  // the way in, so that each stage holds a single compare.
  logic             sum_last;
  logic             sum_slot_last;
  logic             restart;
  logic [3:0]       sum_restart;
  logic [3:0]       sum_store;
  logic [3:0][7:0]  sum_err;
  logic [3:0][16:0] sum_abs_i;
  logic [3:0][16:0] sum_abs_q;
  logic [3:0]       sum_i_larger;
  logic [3:0][16:0] sum_max;

  // w1_valid is cleared from the first reset edge on, so the stage needs no
  // reset of its own
  always_ff @(posedge clk) begin
    sum_last      <= w1_move & w1_sym_last;
    sum_slot_last <= w1_move & w1_slot_last;
    sum_store     <= {4{w1_move}} & w1_store;
  end

  assign restart = w1_move & w1_sym_first;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_sum
    // a copy of the restart for each layer's 36 sum and maximum bits
    (* keep *)
    always_ff @(posedge clk) begin
      sum_restart[layer] <= restart;
    end

    always_ff @(posedge clk) begin
      if (w1_move) begin
        sum_err[layer]      <= w1_err[layer];
        sum_abs_i[layer]    <= w1_abs_i[layer];
        sum_abs_q[layer]    <= w1_abs_q[layer];
        sum_i_larger[layer] <= w1_abs_i[layer] >= w1_abs_q[layer];
      end
    end

    assign sum_max[layer] = sum_i_larger[layer] ? sum_abs_i[layer] : sum_abs_q[layer];

    always_ff @(posedge clk) begin
      if (sum_restart[layer]) begin
        sym_err_sum[layer] <= sum_store[layer] ? {11'd0, sum_err[layer]} : 19'd0;
        sym_in_max[layer]  <= sum_store[layer] ? sum_max[layer] : 17'd0;
      end else if (sum_store[layer]) begin
        sym_err_sum[layer] <= sym_err_sum[layer] + {11'd0, sum_err[layer]};
        if (sum_max[layer] > sym_in_max[layer]) begin
          sym_in_max[layer] <= sum_max[layer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_done   <= 1'b0;
      slot_done  <= 1'b0;
      ev_discard <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      sym_done   <= sum_last;
      slot_done  <= sum_slot_last;
      ev_discard <= discard;
      ev_framing <= slot_beat & in_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage-1 read port
  // ---------------------------------------------------------------------------
  logic            read_sent;
  logic [1:0]      read_sent_layer;
  logic            read_out;
  logic [1:0][3:0] read_select;
  logic            read_held;
  logic [38:0]     capture0;
  logic [38:0]     capture1;
  logic [38:0]     read_word0;
  logic [38:0]     read_word1;
  logic [33:0]     decoded0;
  logic [33:0]     decoded1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent <= 1'b0;
      read_out  <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_sent <= sb_rd_en;
      read_out  <= read_sent;
      read_held <= read_out;
    end
  end

  always_ff @(posedge clk) begin
    read_sent_layer <= sb_rd_layer;
  end

  // An SRAM output is defined only in the cycle after a read. The layer is
  // decoded ahead of the capture, so that the decode cycle has no mux, and
  // each captured word gets its own copy of the select.
  for (genvar word = 0; word < 2; word++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      read_select[word] <= 4'b0001 << read_sent_layer;
    end
  end

  always_comb begin
    capture0 = '0;
    capture1 = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      capture0 |= sb_rdata[2 * layer] & {39{read_select[0][layer]}};
      capture1 |= sb_rdata[2 * layer + 1] & {39{read_select[1][layer]}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_out) begin
      read_word0 <= capture0;
      read_word1 <= capture1;
    end
  end

  // decoded straight from the capture registers, so the engine must register
  // sb_rd_re0 and sb_rd_re1 with no logic in front
  assign decoded0    = secded_decode(read_word0);
  assign decoded1    = secded_decode(read_word1);
  assign sb_rd_valid = read_held;
  assign sb_rd_re0   = decoded0[31:0];
  assign sb_rd_re1   = decoded1[31:0];

  // The events are counted a cycle later from registered syndromes, so that
  // the flags do not follow the decode.
  logic       read_checked;
  logic [6:0] syndrome0;
  logic [6:0] syndrome1;
  logic [1:0] flags0;
  logic [1:0] flags1;

  always_ff @(posedge clk) begin
    read_checked <= read_held;
  end

  always_ff @(posedge clk) begin
    if (read_held) begin
      syndrome0 <= secded_syndrome(read_word0);
      syndrome1 <= secded_syndrome(read_word1);
    end
  end

  assign flags0 = secded_flags(syndrome0);
  assign flags1 = secded_flags(syndrome1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ecc_corr   <= 2'd0;
      ev_ecc_uncorr <= 2'd0;
    end else if (read_checked) begin
      ev_ecc_corr   <= {1'b0, flags0[0]} + {1'b0, flags1[0]};
      ev_ecc_uncorr <= {1'b0, flags0[1]} + {1'b0, flags1[1]};
    end else begin
      ev_ecc_corr   <= 2'd0;
      ev_ecc_uncorr <= 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  assign busy = ~ready
              | in_valid
              | reading
              | w1_valid
              | sum_last
              | (|sum_store)
              | (|sum_restart)
              | (|sb_ce)
              | read_sent
              | read_out
              | read_held
              | read_checked
              | sym_done
              | ev_discard
              | ev_framing
              | (|ev_ecc_corr)
              | (|ev_ecc_uncorr);

endmodule
