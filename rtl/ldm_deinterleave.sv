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
  // Sizes
  // ---------------------------------------------------------------------------
  // Each copy of a bank or port select drives the 32 data bits of one group
  // of four lanes.
  localparam int GROUPS      = 4;
  localparam int GROUP_LANES = 16 / GROUPS;
  localparam int GROUP_BITS  = 128 / GROUPS;
  localparam int QUEUE       = 2;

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
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 8; t++) begin
        if (accept && fill_bank == 1'(b) && fill_index == 3'(t)) begin
          bank[b][2 * t]     <= in_llr[7:0];
          bank[b][2 * t + 1] <= in_llr[15:8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      points_left <= left - 11'd2;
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
    SETUP_SCALE,
    SETUP_SPLIT,
    SETUP_WRITE
  } setup_t;

  setup_t      setup_state;
  logic        setup_bank;
  logic        fact_bank;
  logic [1:0]  initializing;
  logic        writing;
  logic        setup_start;
  logic [3:0]  divide_count;
  logic [5:0]  remainder;
  logic [15:0] quotient;
  logic [5:0]  remainder_next;
  logic [15:0] quotient_next;

  // facts of the group in setup
  logic [1:0]  layer;
  logic [1:0]  qm_code;
  logic [4:0]  length;
  logic [3:0]  n_sym;
  logic [10:0] n_points;
  logic [5:0]  divisor;

  // one-hot layer, one copy for each pair of context fields
  logic [2:0][LAYERS-1:0] context_select;

  logic [14:0] read_offset;
  logic [14:0] read_size;
  logic [17:0] read_base;
  logic [5:0]  read_block;
  logic [14:0] read_low;
  logic [5:0]  read_boundary;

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
  logic [15:0] lanes_before;
  logic [15:0] lanes_after;
  logic        crossing;
  logic        block_done;

  // per bank: the parts of its group
  logic [1:0][17:0] part0_address;
  logic [1:0][14:0] part0_step;
  logic [1:0][15:0] part0_mask;
  logic [1:0][17:0] part1_address;
  logic [1:0][14:0] part1_step;
  logic [1:0][15:0] part1_mask;
  logic [1:0]       two_parts;

  assign setup_start = allocated[setup_bank] & ~prepared[setup_bank];

  // one restoring step per cycle
  always_comb begin
    logic [6:0] trial;
    trial         = {remainder, quotient[15]};
    quotient_next = {quotient[14:0], 1'b0};
    if (trial >= {1'b0, divisor}) begin
      trial            = trial - {1'b0, divisor};
      quotient_next[0] = 1'b1;
    end
    remainder_next = trial[5:0];
  end

  always_comb begin
    read_offset   = '0;
    read_size     = '0;
    read_base     = '0;
    read_block    = '0;
    read_low      = '0;
    read_boundary = '0;
    for (int l = 0; l < LAYERS; l++) begin
      read_offset   |= context_select[0][l] ? context_offset[l]   : 15'd0;
      read_size     |= context_select[0][l] ? context_size[l]     : 15'd0;
      read_base     |= context_select[1][l] ? context_base[l]     : 18'd0;
      read_block    |= context_select[1][l] ? context_block[l]    : 6'd0;
      read_low      |= context_select[2][l] ? context_low[l]      : 15'd0;
      read_boundary |= context_select[2][l] ? context_boundary[l] : 6'd0;
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      length_mask[l] = (5'(l) < length);
      room_mask[l]   = (16'(l) < room);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_state <= SETUP_IDLE;
      setup_bank  <= 1'b0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (setup_start && group_restart[setup_bank]) begin
            setup_state <= SETUP_PRODUCT;
          end else if (setup_start) begin
            setup_state <= SETUP_READ;
          end
        end
        SETUP_PRODUCT: begin
          setup_state <= SETUP_DIVIDE;
        end
        SETUP_DIVIDE: begin
          if (divide_count == 4'd15) begin
            setup_state <= SETUP_INIT;
          end
        end
        SETUP_INIT: begin
          setup_state <= SETUP_READ;
        end
        SETUP_READ: begin
          setup_state <= SETUP_SCALE;
        end
        SETUP_SCALE: begin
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

  // Copies of the bank and of the init and write states drive the wide
  // selects, so that no decode of setup_state sits in front of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      fact_bank <= 1'b0;
    end else if (setup_state == SETUP_WRITE) begin
      fact_bank <= ~fact_bank;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_initializing
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        initializing[c] <= 1'b0;
      end else begin
        initializing[c] <= (setup_state == SETUP_DIVIDE) && (divide_count == 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
    end else begin
      writing <= (setup_state == SETUP_SPLIT);
    end
  end

  // group facts are copied once, so that no later step selects by bank
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_IDLE && setup_start) begin
      layer    <= group_layer[fact_bank];
      qm_code  <= group_qm[fact_bank];
      length   <= group_length[fact_bank];
      n_sym    <= group_n_sym[fact_bank];
      n_points <= group_n_points[fact_bank];
      divisor  <= group_n_cb[fact_bank];
    end
  end

  // Synthesis would merge the copies, which have the same inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_IDLE && setup_start) begin
      for (int c = 0; c < 3; c++) begin
        context_select[c] <= LAYERS'(1) << group_layer[fact_bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_PRODUCT: begin
        quotient     <= 16'(n_sym * n_points);
        remainder    <= '0;
        divide_count <= '0;
      end

      SETUP_DIVIDE: begin
        quotient     <= quotient_next;
        remainder    <= remainder_next;
        divide_count <= divide_count + 4'd1;
      end

      SETUP_READ: begin
        offset   <= read_offset;
        size     <= read_size;
        base     <= read_base;
        block    <= read_block;
        low      <= read_low;
        boundary <= read_boundary;
      end

      SETUP_SCALE: begin
        case (qm_code)
          2'd0:    size_bits <= {2'd0, size, 1'b0};
          2'd1:    size_bits <= {1'd0, size, 2'd0};
          2'd2:    size_bits <= {1'd0, size, 2'd0} + {2'd0, size, 1'b0};
          default: size_bits <= {size, 3'd0};
        endcase
        room          <= {1'b0, size} - {1'b0, offset};
        first_address <= base + {3'd0, offset};
        block_next    <= block + 6'd1;
        size_next     <= low + {14'd0, (block + 6'd1 >= boundary)};
      end

      SETUP_SPLIT: begin
        base_next    <= base + size_bits;
        lanes_before <= length_mask & room_mask;
        lanes_after  <= length_mask & ~room_mask;
        crossing     <= ({11'd0, length} > room);
        block_done   <= ({11'd0, length} >= room);
      end

      SETUP_WRITE: begin
        part0_address[setup_bank] <= first_address;
        part0_step[setup_bank]    <= size;
        part0_mask[setup_bank]    <= lanes_before;
        part1_address[setup_bank] <= base_next - {2'd0, room};
        part1_step[setup_bank]    <= size_next;
        part1_mask[setup_bank]    <= lanes_after;
        two_parts[setup_bank]     <= crossing;
      end

      default: begin
      end
    endcase
  end

  // blocks from C - X on are one RE longer
  always_ff @(posedge clk) begin
    if (initializing[0]) begin
      context_low[layer]      <= quotient[14:0];
      context_boundary[layer] <= divisor - remainder;
    end

    if (initializing[0] || (writing && block_done)) begin
      context_block[layer] <= initializing[0] ? 6'd0 : block_next;
      context_size[layer]  <= initializing[0] ? quotient[14:0] : size_next;
    end

    if (initializing[1] || (writing && block_done)) begin
      context_base[layer] <= initializing[1] ? 18'd0 : base_next;
    end

    if (initializing[1]) begin
      context_offset[layer] <= '0;
    end else if (writing && block_done) begin
      context_offset[layer] <= 15'(length - room[4:0]);
    end else if (writing) begin
      context_offset[layer] <= offset + {10'd0, length};
    end
  end

  // ---------------------------------------------------------------------------
  // Emission
  // ---------------------------------------------------------------------------
  // One beat per cycle, row i at the part's address plus i R_r. The bank
  // and part are also held one-hot (bit 2 bank + part), one copy for the
  // address and step and one for the other part facts.
  logic            emit_bank;
  logic            emit_part;
  logic [2:0]      emit_row;
  logic [17:0]     emit_offset;
  logic [1:0][3:0] source;
  logic [3:0]      source_next;
  logic            credit;
  logic            emit;
  logic            last_row;
  logic            final_part;
  logic            next_bank;
  logic            next_part;
  logic [17:0]     part_address;
  logic [17:0]     part_step;
  logic [15:0]     part_mask;
  logic [1:0]      part_qm;
  logic [1:0]      part_layer;
  logic            part_last;
  logic            part_split;

  always_comb begin
    part_address = '0;
    part_step    = '0;
    part_mask    = '0;
    part_qm      = '0;
    part_layer   = '0;
    part_last    = 1'b0;
    part_split   = 1'b0;
    for (int b = 0; b < 2; b++) begin
      part_address |= source[0][2 * b]     ? part0_address[b]       : 18'd0;
      part_address |= source[0][2 * b + 1] ? part1_address[b]       : 18'd0;
      part_step    |= source[0][2 * b]     ? {3'd0, part0_step[b]}  : 18'd0;
      part_step    |= source[0][2 * b + 1] ? {3'd0, part1_step[b]}  : 18'd0;
      part_mask    |= source[1][2 * b]     ? part0_mask[b]          : 16'd0;
      part_mask    |= source[1][2 * b + 1] ? part1_mask[b]          : 16'd0;
      if (source[1][2 * b] || source[1][2 * b + 1]) begin
        part_qm    |= group_qm[b];
        part_layer |= group_layer[b];
        part_last  |= group_last[b];
        part_split |= two_parts[b];
      end
    end
  end

  assign emit        = complete[emit_bank] & prepared[emit_bank] & credit;
  assign last_row    = (emit_row == {part_qm, 1'b1});
  assign final_part  = emit_part | ~part_split;
  assign next_bank   = (last_row & final_part) ? ~emit_bank : emit_bank;
  assign next_part   = last_row ? ~final_part : emit_part;
  assign source_next = 4'(1) << {next_bank, next_part};

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_bank   <= 1'b0;
      emit_part   <= 1'b0;
      emit_row    <= '0;
      emit_offset <= '0;
    end else if (emit) begin
      emit_bank <= next_bank;
      emit_part <= next_part;
      if (last_row) begin
        emit_row    <= '0;
        emit_offset <= '0;
      end else begin
        emit_row    <= emit_row + 3'd1;
        emit_offset <= emit_offset + part_step;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        source[c] <= 4'b0001;
      end
    end else if (emit) begin
      for (int c = 0; c < 2; c++) begin
        source[c] <= source_next;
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
  // Beat stage
  // ---------------------------------------------------------------------------
  // The bank is read one cycle after emission, through a one-hot bank and
  // row select with a copy for each lane group. A freed bank is written at
  // the earliest by a transfer accepted in that cycle, so the read still
  // sees the emitted group.
  logic                    stage_valid;
  logic [GROUPS-1:0][15:0] stage_select;
  logic [15:0]             stage_mask;
  logic [17:0]             stage_address;
  logic [1:0]              stage_layer;
  logic                    stage_last;
  logic [127:0]            beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage_mask    <= part_mask;
      stage_address <= part_address + emit_offset;
      stage_layer   <= part_layer;
      stage_last    <= part_last & final_part & last_row;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int g = 0; g < GROUPS; g++) begin
        stage_select[g] <= 16'(1) << {emit_bank, emit_row};
      end
    end
  end

  always_comb begin
    logic [7:0]  value;
    logic [15:0] select;
    for (int l = 0; l < 16; l++) begin
      select = stage_select[l / GROUP_LANES];
      value  = '0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 8; r++) begin
          value |= select[8 * b + r] ? bank[b][l][r] : 8'd0;
        end
      end
      beat_data[8 * l +: 8] = stage_mask[l] ? value : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // A beat goes from the stage to the port registers, or to a two-entry
  // queue while the port stalls or the queue is not empty. Emission holds a
  // credit for each beat until the port passes it, and at most three are
  // out, so the stage never has to wait. llr_ready thus enables the port
  // registers and no other data register.
  logic [QUEUE-1:0][127:0] queue_data;
  logic [QUEUE-1:0][17:0]  queue_address;
  logic [QUEUE-1:0][1:0]   queue_layer;
  logic [QUEUE-1:0][15:0]  queue_mask;
  logic [QUEUE-1:0]        queue_last;
  logic [1:0]              queue_count;
  logic [1:0]              queue_count_next;
  logic                    queue_head;
  logic                    queue_tail;
  logic [1:0]              inflight;
  logic [1:0]              inflight_next;
  logic                    take;
  logic                    queued;
  logic                    push;
  logic                    pop;
  logic                    load;

  // one-hot source of the next port load (queue entry 0, entry 1, stage),
  // a copy for each data group and one for the address, layer, mask and last
  logic [GROUPS:0][2:0]    pick;
  logic [2:0]              pick_next;
  logic [127:0]            port_data;
  logic [17:0]             port_address;
  logic [1:0]              port_layer;
  logic [15:0]             port_mask;
  logic                    port_last;

  assign take             = ~llr_valid | llr_ready;
  assign queued           = (queue_count != 2'd0);
  assign pop              = take & queued;
  assign push             = stage_valid & ~(take & ~queued);
  assign load             = take & (queued | stage_valid);
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);
  assign inflight_next    = inflight + 2'(emit) - 2'(llr_valid & llr_ready);

  always_comb begin
    if (queue_count_next == 2'd0) begin
      pick_next = 3'b100;
    end else if (queue_head ^ pop) begin
      pick_next = 3'b010;
    end else begin
      pick_next = 3'b001;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      inflight    <= '0;
      credit      <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      queue_head  <= queue_head ^ pop;
      queue_tail  <= queue_tail ^ push;
      inflight    <= inflight_next;
      credit      <= (inflight_next != 2'd3);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g <= GROUPS; g++) begin
        pick[g] <= 3'b100;
      end
    end else begin
      for (int g = 0; g <= GROUPS; g++) begin
        pick[g] <= pick_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail]    <= beat_data;
      queue_address[queue_tail] <= stage_address;
      queue_layer[queue_tail]   <= stage_layer;
      queue_mask[queue_tail]    <= stage_mask;
      queue_last[queue_tail]    <= stage_last;
    end
  end

  always_comb begin
    logic [2:0] choice;
    for (int g = 0; g < GROUPS; g++) begin
      choice = pick[g];
      port_data[GROUP_BITS * g +: GROUP_BITS] =
          (choice[0] ? queue_data[0][GROUP_BITS * g +: GROUP_BITS] : '0)
        | (choice[1] ? queue_data[1][GROUP_BITS * g +: GROUP_BITS] : '0)
        | (choice[2] ? beat_data[GROUP_BITS * g +: GROUP_BITS]     : '0);
    end

    port_address = (pick[GROUPS][0] ? queue_address[0] : '0)
                 | (pick[GROUPS][1] ? queue_address[1] : '0)
                 | (pick[GROUPS][2] ? stage_address    : '0);
    port_layer   = (pick[GROUPS][0] ? queue_layer[0] : '0)
                 | (pick[GROUPS][1] ? queue_layer[1] : '0)
                 | (pick[GROUPS][2] ? stage_layer    : '0);
    port_mask    = (pick[GROUPS][0] ? queue_mask[0] : '0)
                 | (pick[GROUPS][1] ? queue_mask[1] : '0)
                 | (pick[GROUPS][2] ? stage_mask    : '0);
    port_last    = (pick[GROUPS][0] & queue_last[0])
                 | (pick[GROUPS][1] & queue_last[1])
                 | (pick[GROUPS][2] & stage_last);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else if (take) begin
      llr_valid <= queued | stage_valid;
    end
  end

  // Layer, mask and last are control outputs for the HARQ combiner, so they
  // are cleared by reset like llr_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_layer <= '0;
      llr_mask  <= '0;
      llr_last  <= 1'b0;
    end else if (load) begin
      llr_layer <= port_layer;
      llr_mask  <= port_mask;
      llr_last  <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      llr_data <= port_data;
      llr_addr <= port_address;
    end
  end

  assign busy = (|allocated) | (setup_state != SETUP_IDLE) | (inflight != 2'd0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && queue_count == 2'(QUEUE) && !pop));
    end
  end

endmodule
