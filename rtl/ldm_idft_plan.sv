// ============================================================================
// ldm_idft_plan.sv : per-stage sizes, strides and twiddle steps
// ============================================================================

module ldm_idft_plan
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // setup takes the size, load moves to the next stage once ready is high
  input  logic        setup,
  input  size_t       size,
  input  logic        load,
  output logic        ready,

  // current stage, valid from the cycle after load
  output logic [1:0]  radix,
  output logic [2:0]  radix_count,
  output logic        first_stage,
  output logic        last_stage,
  output logic [1:0]  headroom,
  output logic [10:0] points,
  output logic [9:0]  half_points,
  output logic [10:0] stride,
  output logic [10:0] stride2,
  output logic [10:0] stride3,
  output logic [10:0] stride4,
  output logic [10:0] groups,
  output logic [10:0] in_stride,
  output logic [10:0] in_segment,
  output logic [10:0] in_span,
  output logic [7:0]  segment_words,
  output logic [10:0] segment_points,
  output logic [10:0] span,
  output logic        twiddle_odd,
  output logic [10:0] digit_step,
  output logic [9:0]  digit_period,
  output logic [10:0] slot_step,
  output logic [10:0] slot_step3,
  output logic [10:0] slot_step_minus2
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] radix_value(input logic [1:0] code);
    case (code)
      RADIX2:  return 3'd2;
      RADIX3:  return 3'd3;
      RADIX4:  return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [10:0] times(input logic [10:0] value, input logic [1:0] code);
    case (code)
      RADIX2:  return value << 1;
      RADIX3:  return (value << 1) + value;
      RADIX4:  return value << 2;
      default: return (value << 2) + value;
    endcase
  endfunction

  // (a + b) mod N for a, b < N, with a + b and a + b - N formed side by side
  function automatic logic [10:0] modulo_add(input logic [10:0] a, input logic [10:0] b,
                                             input logic [10:0] modulus);
    logic [11:0] total;
    logic [11:0] partial;
    logic [11:0] carries;
    logic [12:0] reduced;
    total   = 12'(a) + 12'(b);
    partial = 12'(a) ^ 12'(b) ^ ~12'(modulus);
    carries = (((12'(a) & 12'(b)) | (12'(a) & ~12'(modulus)) | (12'(b) & ~12'(modulus))) << 1)
            | 12'd1;
    reduced = {partial, 1'b0} + {carries, 1'b1};
    return reduced[12] ? total[10:0] : reduced[11:1];
  endfunction

  // ---------------------------------------------------------------------------
  // Products over the plan
  // ---------------------------------------------------------------------------
  // For stage i the sizes are products of radices p_j over part of the plan:
  //   r_i      = product for j > i          (stride)
  //   r_(i+1)  = product for j > i + 1      (stride of the next stage)
  //   L_(i-1)  = product for j < i          (span)
  //   N / p_i  = product for j /= i         (segment points)
  //   N / (p_i p_(i+1)) = product for j /= i, i + 1
  // They are built one radix per cycle while the stage before runs.
  logic [13:0] plan;
  logic [2:0]  stages;
  logic [2:0]  target;
  logic [2:0]  walk;
  logic        walking;
  logic [1:0]  walk_code;
  logic [10:0] next_stride;
  logic [10:0] next_following;
  logic [10:0] next_span;
  logic [10:0] next_points;
  logic [10:0] next_slots;

  assign ready = ~walking;

  // The radix code of the walk and its comparisons with the target are
  // registered from the next walk, so that each product register is fed by
  // one multiple and a multiplexer.
  logic [2:0]  walk_next;
  logic [2:0]  target_next;
  logic [13:0] plan_next;
  logic        grow_stride;
  logic        grow_following;
  logic        grow_span;
  logic        grow_points;
  logic        grow_slots;

  always_comb begin
    walk_next   = walk;
    target_next = target;
    plan_next   = plan;
    if (setup) begin
      target_next = '0;
      plan_next   = {2'd0, size.plan};
    end else if (load) begin
      target_next = target + 3'd1;
    end
    if (setup | load) begin
      walk_next = '0;
    end else if (walking) begin
      walk_next = walk + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    walk_code      <= plan_next[2*walk_next+:2];
    grow_stride    <= (walk_next > target_next);
    grow_following <= (walk_next > target_next + 3'd1);
    grow_span      <= (walk_next < target_next);
    grow_points    <= (walk_next != target_next);
    grow_slots     <= (walk_next != target_next) && (walk_next != target_next + 3'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (setup | load) begin
      walking <= 1'b1;
    end else if (walk == stages - 3'd1) begin
      walking <= 1'b0;
    end
  end

  // Every product starts again from 1 on the first step of a walk. The
  // flag of that step is copied for each product, because setup and load
  // reach every register of the plan.
  logic [4:0] first_step;

  for (genvar copy = 0; copy < 5; copy++) begin : g_first_step
    (* keep *) always_ff @(posedge clk) begin
      first_step[copy] <= setup | load;
    end
  end

  function automatic logic [10:0] grow(input logic first, input logic enable,
                                       input logic [10:0] value, input logic [1:0] code);
    logic [10:0] start;
    start = first ? 11'd1 : value;
    return enable ? times(start, code) : start;
  endfunction

  always_ff @(posedge clk) begin
    walk <= walk_next;
    if (walking) begin
      next_stride    <= grow(first_step[0], grow_stride, next_stride, walk_code);
      next_following <= grow(first_step[1], grow_following, next_following, walk_code);
      next_span      <= grow(first_step[2], grow_span, next_span, walk_code);
      next_points    <= grow(first_step[3], grow_points, next_points, walk_code);
      next_slots     <= grow(first_step[4], grow_slots, next_slots, walk_code);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage sequence
  // ---------------------------------------------------------------------------
  logic [1:0] code;
  logic       final_stage;
  logic [7:0] words;

  assign code        = plan[2*target+:2];
  assign final_stage = (target == stages - 3'd1);
  assign words       = 8'((next_points + 11'd7) >> 3);

  always_ff @(posedge clk) begin
    if (setup) begin
      plan        <= {2'd0, size.plan};
      stages      <= size.stages;
      points      <= size.n_points;
      half_points <= 10'(size.n_points >> 1);
      target      <= '0;
    end else if (load) begin
      target <= target + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
    end else if (load) begin
      first_stage <= (target == 3'd0);
    end
  end

  // the stage before becomes the layout that the new stage reads
  always_ff @(posedge clk) begin
    if (load) begin
      radix          <= code;
      radix_count    <= radix_value(code);
      last_stage     <= final_stage;
      in_stride      <= stride;
      in_segment     <= {segment_words, 3'd0};
      in_span        <= span;
      stride         <= next_stride;
      stride2        <= next_stride << 1;
      stride3        <= (next_stride << 1) + next_stride;
      stride4        <= next_stride << 2;
      groups         <= final_stage ? next_points : (next_points >> 1);
      segment_words  <= words;
      segment_points <= next_points;
      span           <= next_span;
      twiddle_odd    <= (next_following == 11'd1);
      if (next_following == 11'd1) begin
        digit_step   <= 11'd2;
        digit_period <= 10'd1;
        slot_step    <= next_span << 1;
      end else begin
        digit_step   <= next_following;
        digit_period <= 10'(next_following >> 1);
        slot_step    <= next_slots;
      end
      if (final_stage) begin
        headroom <= (code == RADIX2) ? 2'd1 : 2'd2;
      end else begin
        headroom <= 2'd3;
      end
    end
  end

  // the other multiples of the slot step follow two cycles after a load
  logic [10:0] slot_step2;

  always_ff @(posedge clk) begin
    slot_step2       <= modulo_add(slot_step, slot_step, points);
    slot_step3       <= modulo_add(slot_step2, slot_step, points);
    slot_step_minus2 <= (slot_step2 == 11'd0) ? 11'd0 : points - slot_step2;
  end

endmodule
