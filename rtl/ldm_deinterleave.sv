// ============================================================================
// ldm_deinterleave.sv : corner turn into rate-matching rows
// ============================================================================

module ldm_deinterleave
  import ldm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [15:0][7:0] in_llr,
  input  logic             in_first,
  input  logic             in_last,
  input  job_t             in_job,

  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [127:0]     llr_data,
  output logic [17:0]      llr_addr,
  output logic [1:0]       llr_layer,
  output logic [15:0]      llr_mask,
  output logic             llr_last,

  output logic             busy
);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // bank[b][p][i] holds bit i of point p of the group in bank b. A group
  // is filled, then set up and emitted, and the two banks take turns at
  // each step.
  logic [7:0][7:0]  bank [2][16];
  logic [1:0]       allocated;
  logic [1:0]       complete;
  logic [1:0]       prepared;

  // group facts, taken with its first transfer
  logic [1:0][1:0]  group_layer;
  logic [1:0][1:0]  group_qm;
  logic [1:0][4:0]  group_length;
  logic [1:0]       group_restart;
  logic [1:0]       group_last;
  logic [1:0][3:0]  group_n_sym;
  logic [1:0][10:0] group_n_points;
  logic [1:0][5:0]  group_n_cb;

  // ---------------------------------------------------------------------------
  // Filling
  // ---------------------------------------------------------------------------
  logic        fill_bank;
  logic [2:0]  fill_index;
  logic [10:0] points_left;
  logic [10:0] left;
  logic        accept;
  logic        group_start;
  logic        group_end;

  assign in_ready    = ~rst & ~complete[fill_bank];
  assign accept      = in_valid & in_ready;
  assign left        = in_first ? in_job.n_points : points_left;
  assign group_start = (fill_index == 3'd0);
  assign group_end   = (fill_index == 3'd7) | in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank  <= 1'b0;
      fill_index <= '0;
    end else if (accept) begin
      fill_index <= group_end ? 3'd0 : fill_index + 3'd1;
      if (group_end) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // points 2t and 2t + 1 of the group come with its transfer t
  always_ff @(posedge clk) begin
    if (accept) begin
      bank[fill_bank][{fill_index, 1'b0}] <= in_llr[7:0];
      bank[fill_bank][{fill_index, 1'b1}] <= in_llr[15:8];
      points_left                         <= left - 11'd2;
    end

    if (accept && group_start) begin
      group_layer[fill_bank]    <= in_job.layer;
      group_qm[fill_bank]       <= in_job.qm_code;
      group_length[fill_bank]   <= (left >= 11'd16) ? 5'd16 : left[4:0];
      group_restart[fill_bank]  <= in_first && (in_job.sym == 4'd0);
      group_last[fill_bank]     <= (in_job.sym == in_job.n_sym - 4'd1) && (left <= 11'd16);
      group_n_sym[fill_bank]    <= in_job.n_sym;
      group_n_points[fill_bank] <= in_job.n_points;
      group_n_cb[fill_bank]     <= in_job.n_cb;
    end
  end

  // ---------------------------------------------------------------------------
  // Code-block contexts
  // ---------------------------------------------------------------------------
  // Per layer: Rlo, C - X, the current block r, its length R_r, Qm cb_r and
  // the offset of the layer's next point from cb_r.
  logic [14:0] context_low      [LAYERS];
  logic [5:0]  context_boundary [LAYERS];
  logic [5:0]  context_block    [LAYERS];
  logic [14:0] context_size     [LAYERS];
  logic [17:0] context_base     [LAYERS];
  logic [14:0] context_offset   [LAYERS];

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------
  // The parts of each group are worked out while it fills, in group order,
  // so that its emission can follow the previous group's without a gap. The
  // first group of a layer in a slot divides n_sym N by C first.
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PRODUCT,
    SETUP_DIVIDE,
    SETUP_INIT,
    SETUP_READ,
    SETUP_SPLIT,
    SETUP_WRITE
  } setup_t;

  setup_t      setup_state;
  logic        setup_bank;
  logic [3:0]  divide_count;
  logic [5:0]  remainder;
  logic [15:0] quotient;
  logic [5:0]  divisor;
  logic [5:0]  remainder_next;
  logic [15:0] quotient_next;

  logic [1:0]  layer;
  logic [1:0]  qm_code;
  logic [4:0]  length;
  logic [14:0] offset;
  logic [14:0] size;
  logic [17:0] base;
  logic [5:0]  block;
  logic [14:0] low;
  logic [5:0]  boundary;
  logic [17:0] size_bits;
  logic [15:0] room;
  logic [17:0] first_address;
  logic [17:0] base_next;
  logic [5:0]  block_next;
  logic [14:0] size_next;
  logic [15:0] length_mask;
  logic [15:0] room_mask;
  logic        crossing;

  // per bank: the parts of its group
  logic [1:0][17:0] part0_address;
  logic [1:0][14:0] part0_step;
  logic [1:0][15:0] part0_mask;
  logic [1:0][17:0] part1_address;
  logic [1:0][14:0] part1_step;
  logic [1:0][15:0] part1_mask;
  logic [1:0]       two_parts;

  assign layer   = group_layer[setup_bank];
  assign qm_code = group_qm[setup_bank];
  assign length  = group_length[setup_bank];
  assign divisor = group_n_cb[setup_bank];

  // two restoring steps per cycle
  always_comb begin
    logic [6:0] trial;
    remainder_next = remainder;
    quotient_next  = quotient;
    for (int s = 0; s < 2; s++) begin
      trial         = {remainder_next, quotient_next[15]};
      quotient_next = {quotient_next[14:0], 1'b0};
      if (trial >= {1'b0, divisor}) begin
        trial            = trial - {1'b0, divisor};
        quotient_next[0] = 1'b1;
      end
      remainder_next = trial[5:0];
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      length_mask[l] = (5'(l) < length);
      room_mask[l]   = (16'(l) < room);
    end
  end

  assign crossing = ({11'd0, length} > room);

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= SETUP_IDLE;
      setup_bank  <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (allocated[setup_bank] && !prepared[setup_bank] && group_restart[setup_bank]) begin
            setup_state <= SETUP_PRODUCT;
          end else if (allocated[setup_bank] && !prepared[setup_bank]) begin
            setup_state <= SETUP_READ;
          end
        end
        SETUP_PRODUCT: begin
          setup_state <= SETUP_DIVIDE;
        end
        SETUP_DIVIDE: begin
          if (divide_count == 4'd7) begin
            setup_state <= SETUP_INIT;
          end
        end
        SETUP_INIT: begin
          setup_state <= SETUP_READ;
        end
        SETUP_READ: begin
          setup_state <= SETUP_SPLIT;
        end
        SETUP_SPLIT: begin
          setup_state <= SETUP_WRITE;
        end
        default: begin
          setup_state <= SETUP_IDLE;
          setup_bank  <= ~setup_bank;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_PRODUCT: begin
        quotient     <= 16'(group_n_sym[setup_bank] * group_n_points[setup_bank]);
        remainder    <= '0;
        divide_count <= '0;
      end

      SETUP_DIVIDE: begin
        quotient     <= quotient_next;
        remainder    <= remainder_next;
        divide_count <= divide_count + 4'd1;
      end

      // blocks from C - X on are one RE longer
      SETUP_INIT: begin
        context_low[layer]      <= quotient[14:0];
        context_boundary[layer] <= divisor - remainder;
        context_block[layer]    <= '0;
        context_size[layer]     <= quotient[14:0];
        context_base[layer]     <= '0;
        context_offset[layer]   <= '0;
      end

      SETUP_READ: begin
        offset   <= context_offset[layer];
        size     <= context_size[layer];
        base     <= context_base[layer];
        block    <= context_block[layer];
        low      <= context_low[layer];
        boundary <= context_boundary[layer];
        case (qm_code)
          2'd0:    size_bits <= {2'd0, context_size[layer], 1'b0};
          2'd1:    size_bits <= {1'd0, context_size[layer], 2'd0};
          2'd2:    size_bits <= {1'd0, context_size[layer], 2'd0} + {2'd0, context_size[layer], 1'b0};
          default: size_bits <= {context_size[layer], 3'd0};
        endcase
      end

      SETUP_SPLIT: begin
        room          <= {1'b0, size} - {1'b0, offset};
        first_address <= base + {3'd0, offset};
        base_next     <= base + size_bits;
        block_next    <= block + 6'd1;
        size_next     <= low + {14'd0, (block + 6'd1 >= boundary)};
      end

      SETUP_WRITE: begin
        part0_address[setup_bank] <= first_address;
        part0_step[setup_bank]    <= size;
        part0_mask[setup_bank]    <= length_mask & room_mask;
        part1_address[setup_bank] <= base_next - {2'd0, room};
        part1_step[setup_bank]    <= size_next;
        part1_mask[setup_bank]    <= length_mask & ~room_mask;
        two_parts[setup_bank]     <= crossing;

        if ({11'd0, length} >= room) begin
          context_block[layer]  <= block_next;
          context_size[layer]   <= size_next;
          context_base[layer]   <= base_next;
          context_offset[layer] <= 15'(length - room[4:0]);
        end else begin
          context_offset[layer] <= offset + {10'd0, length};
        end
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Emission
  // ---------------------------------------------------------------------------
  // one beat per cycle, row i at the part's address plus i R_r
  logic         emit_bank;
  logic         emit_part;
  logic [2:0]   emit_row;
  logic [17:0]  emit_offset;
  logic         emit;
  logic         last_row;
  logic         final_part;
  logic [15:0]  beat_mask;
  logic [17:0]  beat_step;
  logic [127:0] beat_data;
  logic [17:0]  beat_address;
  logic         beat_last;
  logic         skid_valid;

  assign emit         = complete[emit_bank] & prepared[emit_bank] & ~skid_valid;
  assign last_row     = (emit_row == {group_qm[emit_bank], 1'b1});
  assign final_part   = emit_part | ~two_parts[emit_bank];
  assign beat_mask    = emit_part ? part1_mask[emit_bank] : part0_mask[emit_bank];
  assign beat_step    = {3'd0, emit_part ? part1_step[emit_bank] : part0_step[emit_bank]};
  assign beat_address = (emit_part ? part1_address[emit_bank] : part0_address[emit_bank]) + emit_offset;
  assign beat_last    = group_last[emit_bank] & final_part & last_row;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      beat_data[8 * l +: 8] = beat_mask[l] ? bank[emit_bank][l][emit_row] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_bank   <= 1'b0;
      emit_part   <= 1'b0;
      emit_row    <= '0;
      emit_offset <= '0;
    end else if (emit) begin
      if (last_row) begin
        emit_row    <= '0;
        emit_offset <= '0;
        emit_part   <= ~final_part;
        if (final_part) begin
          emit_bank <= ~emit_bank;
        end
      end else begin
        emit_row    <= emit_row + 3'd1;
        emit_offset <= emit_offset + beat_step;
      end
    end
  end

  // bank flags
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      complete  <= '0;
      prepared  <= '0;
    end else begin
      if (accept && group_start) begin
        allocated[fill_bank] <= 1'b1;
      end

      if (accept && group_end) begin
        complete[fill_bank] <= 1'b1;
      end

      if (setup_state == SETUP_WRITE) begin
        prepared[setup_bank] <= 1'b1;
      end

      if (emit && last_row && final_part) begin
        allocated[emit_bank] <= 1'b0;
        complete[emit_bank]  <= 1'b0;
        prepared[emit_bank]  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The skid register takes every emitted beat and is valid only for a beat
  // emitted while the port stalls. llr_ready thus enables the port registers
  // and no other data register.
  logic [127:0] skid_data;
  logic [17:0]  skid_address;
  logic [1:0]   skid_layer;
  logic [15:0]  skid_mask;
  logic         skid_last;
  logic         take;

  assign take = ~llr_valid | llr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      llr_valid  <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  // Layer, mask and last are control outputs for the HARQ combiner, so they
  // are cleared by reset like llr_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_layer <= '0;
      llr_mask  <= '0;
      llr_last  <= 1'b0;
    end else if (take && skid_valid) begin
      llr_layer <= skid_layer;
      llr_mask  <= skid_mask;
      llr_last  <= skid_last;
    end else if (take && emit) begin
      llr_layer <= group_layer[emit_bank];
      llr_mask  <= beat_mask;
      llr_last  <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && skid_valid) begin
      llr_data  <= skid_data;
      llr_addr  <= skid_address;
    end else if (take && emit) begin
      llr_data  <= beat_data;
      llr_addr  <= beat_address;
    end

    if (emit) begin
      skid_data    <= beat_data;
      skid_address <= beat_address;
      skid_layer   <= group_layer[emit_bank];
      skid_mask    <= beat_mask;
      skid_last    <= beat_last;
    end
  end

  assign busy = (|allocated) | (setup_state != SETUP_IDLE) | llr_valid | skid_valid;

endmodule
