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
  input  logic             eq_first,
  input  logic [159:0]     eq_data,

  input  logic             set_valid,
  input  logic             set_reject,
  input  set_t             set_info,
  output logic             set_take,
  output logic             set_orphan,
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
  // Input register
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic         in_first;
  logic [159:0] in_data;
  logic         move;

  // every stage of the write pipeline moves together
  assign eq_ready = move;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (move) begin
      in_valid <= eq_valid;
      in_first <= eq_valid & eq_first;
    end
  end

  always_ff @(posedge clk) begin
    if (move && eq_valid) begin
      in_data <= eq_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot framing
  // ---------------------------------------------------------------------------
  logic             in_slot;
  logic             at_sym_start;
  logic             set_ready;
  logic             half_ok;
  logic             start_candidate;
  logic             stall;
  logic             slot_start;
  logic             slot_beat;
  logic             discard;

  assign half_ok         = half_free[half_next];
  assign start_candidate = in_valid & ~in_slot & in_first & cfg.enable & set_valid;

  // An eq_first waits here while its set is still in the descriptor checks
  // or its half is busy. The set was fixed when the beat was accepted, so
  // the wait does not change the pairing.
  assign stall = (in_valid & in_slot & at_sym_start & ~half_ok)
               | (start_candidate & ~(set_ready & half_ok));

  // set_take and set_orphan leave out the stall terms that cannot apply,
  // because the sequencer's pointer update follows them in the same cycle
  assign move       = ~rst & ~stage1_active & ~stall;
  assign set_take   = ~rst & ~stage1_active & start_candidate & set_ready & half_ok;
  assign set_orphan = ~rst & ~stage1_active & in_valid & ~in_slot & in_first & cfg.enable & ~set_valid;
  assign slot_start = set_take & ~set_reject;
  assign slot_beat  = move & in_valid & in_slot;
  assign sym_start  = (slot_beat & at_sym_start) | slot_start;
  assign discard    = move & in_valid & ~in_slot & ~slot_start;

  // set_info is complete once active or set_reject is set
  always_ff @(posedge clk) begin
    if (rst) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= set_valid
                 & (set_reject | (|set_info.active))
                 & ~set_take
                 & ~set_orphan;
    end
  end

  // slot parameters
  logic [3:0]       slot_layers;
  logic [3:0][8:0]  slot_start_prb;
  logic [3:0][10:0] slot_n_points;
  logic [3:0][3:0]  slot_n_sym;
  logic [3:0]       slot_n_sym_slot;
  logic [11:0]      slot_len;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_layers     <= set_info.active;
      slot_start_prb  <= set_info.start_prb;
      slot_n_points   <= set_info.n_points;
      slot_n_sym      <= set_info.n_sym;
      slot_n_sym_slot <= set_info.n_sym_slot;
      slot_len        <= set_info.len;
    end
  end

  // beat position, counted for the beat in the input register
  logic [11:0]      beat_count;
  logic [8:0]       prb;
  logic [3:0]       sub;
  logic [3:0]       sym_count;
  logic [3:0][10:0] re_index;
  logic [3:0]       sym_layers;
  logic [3:0]       store;
  logic [3:0]       first_store;
  logic             sym_last;
  logic             slot_last;

  assign sym_last  = beat_count == slot_len;
  assign slot_last = sym_last & (sym_count == slot_n_sym_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot      <= 1'b0;
      at_sym_start <= 1'b0;
    end else if (slot_start) begin
      in_slot      <= 1'b1;
      at_sym_start <= 1'b0;
    end else if (slot_beat) begin
      in_slot      <= ~slot_last;
      at_sym_start <= sym_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      beat_count <= 12'd2;
      prb        <= 9'd0;
      sub        <= 4'd1;
      sym_count  <= 4'd1;
    end else if (slot_beat && sym_last) begin
      beat_count <= 12'd1;
      prb        <= 9'd0;
      sub        <= 4'd0;
      sym_count  <= sym_count + 4'd1;
    end else if (slot_beat) begin
      beat_count <= beat_count + 12'd1;
      if (sub == 4'd11) begin
        sub <= 4'd0;
        prb <= prb + 9'd1;
      end else begin
        sub <= sub + 4'd1;
      end
    end
  end

  // RE index k of each layer, and whether the beat carries one
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_place
    assign store[layer]       = sym_layers[layer]
                              & (prb >= slot_start_prb[layer])
                              & (re_index[layer] < slot_n_points[layer]);
    assign first_store[layer] = set_info.active[layer] & (set_info.start_prb[layer] == 9'd0);

    always_ff @(posedge clk) begin
      if (slot_start) begin
        sym_layers[layer] <= set_info.active[layer];
        re_index[layer]   <= {10'd0, first_store[layer]};
      end else if (slot_beat && sym_last) begin
        sym_layers[layer] <= slot_layers[layer] & (sym_count < slot_n_sym[layer]);
        re_index[layer]   <= 11'd0;
      end else if (slot_beat) begin
        re_index[layer] <= re_index[layer] + {10'd0, store[layer]};
      end
    end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid     <= 1'b0;
      w1_sym_first <= 1'b0;
      w1_sym_last  <= 1'b0;
      w1_slot_last <= 1'b0;
    end else if (move) begin
      w1_valid     <= slot_start | slot_beat;
      w1_sym_first <= sym_start;
      w1_sym_last  <= slot_beat & sym_last;
      w1_slot_last <= slot_beat & slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      w1_store <= first_store;
      w1_index <= '0;
    end else if (slot_beat) begin
      w1_store <= store;
      w1_index <= re_index;
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_encode
    always_ff @(posedge clk) begin
      if (move && in_valid) begin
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
  assign w1_move     = move & w1_valid;

  // ---------------------------------------------------------------------------
  // Symbol-buffer ports
  // ---------------------------------------------------------------------------
  logic [38:0] inject_mask;
  logic [7:0]  read_hit;
  logic [7:0]  write_hit;

  // a flip bit above 38 shifts out, and two flips of one bit cancel
  assign inject_mask = ({38'd0, cfg.ecc_inject[16]} << cfg.ecc_inject[5:0])
                     ^ ({38'd0, cfg.ecc_inject[17]} << cfg.ecc_inject[13:8]);

  // buffer 2L + b is bank b of layer L, and stage-1 reads win
  for (genvar sb = 0; sb < 8; sb++) begin : g_port
    assign read_hit[sb]  = sb_rd_en & (sb_rd_layer == 2'(sb / 2));
    assign write_hit[sb] = w1_move & w1_store[sb / 2] & (w1_index[sb / 2][0] == 1'(sb % 2));

    always_ff @(posedge clk) begin
      if (rst) begin
        sb_ce[sb] <= 1'b0;
        sb_we[sb] <= 1'b0;
      end else begin
        sb_ce[sb] <= read_hit[sb] | write_hit[sb];
        sb_we[sb] <= write_hit[sb] & ~read_hit[sb];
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
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_sum
    logic        i_over_q;
    logic        i_over_max;
    logic        q_over_max;
    logic [16:0] beat_max;

    // three compares side by side instead of two in series
    assign i_over_q   = w1_abs_i[layer] >= w1_abs_q[layer];
    assign i_over_max = w1_abs_i[layer] > sym_in_max[layer];
    assign q_over_max = w1_abs_q[layer] > sym_in_max[layer];
    assign beat_max   = i_over_q ? w1_abs_i[layer] : w1_abs_q[layer];

    always_ff @(posedge clk) begin
      if (w1_move && w1_sym_first) begin
        sym_err_sum[layer] <= w1_store[layer] ? {11'd0, w1_err[layer]} : 19'd0;
        sym_in_max[layer]  <= w1_store[layer] ? beat_max : 17'd0;
      end else if (w1_move && w1_store[layer]) begin
        sym_err_sum[layer] <= sym_err_sum[layer] + {11'd0, w1_err[layer]};
        if (i_over_q && i_over_max) begin
          sym_in_max[layer] <= w1_abs_i[layer];
        end else if (!i_over_q && q_over_max) begin
          sym_in_max[layer] <= w1_abs_q[layer];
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
      sym_done   <= w1_move & w1_sym_last;
      slot_done  <= w1_move & w1_slot_last;
      ev_discard <= discard;
      ev_framing <= slot_beat & in_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage-1 read port
  // ---------------------------------------------------------------------------
  logic        read_sent;
  logic [1:0]  read_sent_layer;
  logic        read_out;
  logic [1:0]  read_out_layer;
  logic        read_held;
  logic [38:0] read_word0;
  logic [38:0] read_word1;
  logic [33:0] decoded0;
  logic [33:0] decoded1;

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
    read_out_layer  <= read_sent_layer;
  end

  // An SRAM output is defined only in the cycle after a read. The layer is
  // selected ahead of the capture, so that the decode cycle has no mux.
  always_ff @(posedge clk) begin
    if (read_out) begin
      read_word0 <= sb_rdata[{read_out_layer, 1'b0}];
      read_word1 <= sb_rdata[{read_out_layer, 1'b1}];
    end
  end

  // decoded straight from the capture registers, so the engine must register
  // sb_rd_re0 and sb_rd_re1 with no logic in front
  assign decoded0    = secded_decode(read_word0);
  assign decoded1    = secded_decode(read_word1);
  assign sb_rd_valid = read_held;
  assign sb_rd_re0   = decoded0[31:0];
  assign sb_rd_re1   = decoded1[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ecc_corr   <= 2'd0;
      ev_ecc_uncorr <= 2'd0;
    end else if (read_held) begin
      ev_ecc_corr   <= {1'b0, decoded0[32]} + {1'b0, decoded1[32]};
      ev_ecc_uncorr <= {1'b0, decoded0[33]} + {1'b0, decoded1[33]};
    end else begin
      ev_ecc_corr   <= 2'd0;
      ev_ecc_uncorr <= 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  assign busy = in_valid
              | w1_valid
              | (|sb_ce)
              | read_sent
              | read_out
              | read_held
              | sym_done
              | ev_discard
              | ev_framing
              | (|ev_ecc_corr)
              | (|ev_ecc_uncorr);

endmodule
