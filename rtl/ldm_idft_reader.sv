// ============================================================================
// ldm_idft_reader.sv : butterfly input addresses of one stage
// ============================================================================

module ldm_idft_reader
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // start in the cycle that loads the stage settings, first read two
  // cycles later
  input  logic        start,

  // stage settings
  input  logic [1:0]  radix,
  input  logic [2:0]  radix_count,
  input  logic        first_stage,
  input  logic        last_stage,
  input  logic [10:0] stride,
  input  logic [10:0] stride2,
  input  logic [10:0] stride3,
  input  logic [10:0] stride4,
  input  logic [10:0] groups,
  input  logic [10:0] in_stride,
  input  logic [10:0] in_segment,
  input  logic [10:0] in_span,

  // one read per cycle: a point address, or a symbol index in stage 1
  output logic        read_valid,
  output logic [10:0] read_point,
  output logic [2:0]  read_index,
  output logic        read_final,
  output logic        read_upper,
  output logic [1:0]  read_position,
  output logic        read_block_end,
  output logic        read_last
);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A group is a pair of butterflies (m, m+1) for both cores, or in the last
  // stage one butterfly for one core. Blocks are eight consecutive m.
  //
  // In the last stage a block of one butterfly would emit its words while
  // the block before it still does, so the reader pauses for one group.
  logic        active;
  logic        priming;
  logic        pause;
  logic [1:0]  pause_count;
  logic [2:0]  index;
  logic [10:0] element;
  logic [10:0] base;
  logic [10:0] group_point;
  logic [10:0] segment_base;
  logic [10:0] column;
  logic [2:0]  group_in_block;
  logic [10:0] group;
  logic [2:0]  inputs;
  logic [2:0]  last_index;
  logic [10:0] last_group;
  logic        block_full;
  logic        group_last;

  assign block_full = last_stage ? (group_in_block == 3'd7) : (group_in_block == 3'd3);
  assign group_last = (group == last_group);
  assign read_final = (index == last_index);
  assign pause      = (pause_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      priming <= 1'b0;
      active  <= 1'b0;
    end else begin
      priming <= start;
      if (priming) begin
        active <= 1'b1;
      end else if (read_final & group_last & ~pause) begin
        active <= 1'b0;
      end
    end
  end

  // reads per group and the last group, set while priming
  always_ff @(posedge clk) begin
    if (priming) begin
      inputs     <= last_stage ? 3'(radix_count >> 1) : radix_count;
      last_index <= (last_stage ? 3'(radix_count >> 1) : radix_count) - 3'd1;
      last_group <= groups - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      pause_count <= '0;
    end else if (pause) begin
      pause_count <= pause_count - 2'd1;
    end else if (active & read_final & last_stage & block_full
                 & (group + 11'd1 == last_group)) begin
      pause_count <= 2'(inputs);
    end
  end

  // start is folded into the enable, so that synthesis can gate these
  // registers
  always_ff @(posedge clk) begin
    if (start | (active & ~pause)) begin
      if (start) begin
        index          <= '0;
        element        <= '0;
        base           <= '0;
        group_point    <= '0;
        segment_base   <= '0;
        column         <= '0;
        group_in_block <= '0;
        group          <= '0;
      end else begin
        if (!read_final) begin
          index <= index + 3'd1;
        end else begin
          index          <= '0;
          group          <= group + 11'd1;
          group_in_block <= block_full ? 3'd0 : group_in_block + 3'd1;

          if (!last_stage && (element + 11'd2 != stride)) begin
            element     <= element + 11'd2;
            group_point <= group_point + 11'd2;
          end else if (!first_stage) begin
            element <= '0;
            if (column == in_span - 11'd1) begin
              column       <= '0;
              segment_base <= segment_base + in_segment;
              base         <= segment_base + in_segment;
              group_point  <= segment_base + in_segment;
            end else begin
              column      <= column + 11'd1;
              base        <= base + in_stride;
              group_point <= base + in_stride;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address
  // ---------------------------------------------------------------------------
  // The offset s r of the next read is registered a cycle ahead. Radix 5
  // reads its inputs in the order 1, 4, 2, 3, 0 and radix 3 in the order
  // 1, 2, 0.
  logic [2:0]  next_index;
  logic [2:0]  input_number;
  logic [10:0] offset;

  assign next_index = (priming | read_final) ? 3'd0 : index + 3'd1;

  always_comb begin
    input_number = next_index;
    if (radix == RADIX5) begin
      case (next_index)
        3'd0:    input_number = 3'd1;
        3'd1:    input_number = 3'd4;
        3'd2:    input_number = 3'd2;
        3'd3:    input_number = 3'd3;
        default: input_number = 3'd0;
      endcase
    end else if (radix == RADIX3) begin
      case (next_index)
        3'd0:    input_number = 3'd1;
        3'd1:    input_number = 3'd2;
        default: input_number = 3'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (priming | (active & ~pause)) begin
      if (last_stage) begin
        offset <= 11'(next_index) << 1;
      end else begin
        case (input_number)
          3'd1:    offset <= stride;
          3'd2:    offset <= stride2;
          3'd3:    offset <= stride3;
          3'd4:    offset <= stride4;
          default: offset <= '0;
        endcase
      end
    end
  end

  assign read_valid     = active & ~pause;
  assign read_point     = group_point + offset;
  assign read_index     = index;
  assign read_upper     = last_stage & group_in_block[0];
  assign read_position  = last_stage ? group_in_block[2:1] : group_in_block[1:0];
  assign read_block_end = block_full | group_last;
  assign read_last      = read_final & group_last;

endmodule
