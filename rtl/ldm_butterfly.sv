// ============================================================================
// ldm_butterfly.sv : radix 2 to 5 butterfly core with twiddle multiply
// ============================================================================

module ldm_butterfly
  import ldm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,

  // stage settings
  input  logic [1:0]         radix,
  input  logic               last_stage,
  input  logic [2:0]         shift,

  // butterfly inputs
  input  logic               in_valid,
  input  logic [2:0]         in_index,
  input  logic               in_final,
  input  logic [1:0]         in_position,
  input  logic               in_block_end,
  input  logic [63:0]        in_points,

  // twiddle of output slot i, in cycle 4 + i
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,

  // result, stored by the engine at the end of the cycle
  output logic               out_valid,
  output logic [31:0]        out_point,
  output logic [2:0]         out_word,
  output logic [1:0]         out_position,
  output logic               out_block_end,
  output logic               out_final
);

  // The last input of a butterfly is on in_points in cycle 0. Output slot i
  // is in the engine's assembly buffer in cycle FIRST_STORE + i, and a
  // radix-5 butterfly has five slots.
  localparam int FIRST_STORE = 8;

  if (FIRST_STORE + 4 != BFLY_LATENCY) begin : g_latency_check
    $error("ldm_butterfly pipeline depth does not match BFLY_LATENCY");
  end

  // ---------------------------------------------------------------------------
  // Types and functions
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } point_t;

  typedef struct packed {
    logic signed [16:0] im;
    logic signed [16:0] re;
  } sum17_t;

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } sum18_t;

  typedef struct packed {
    logic signed [33:0] im;
    logic signed [33:0] re;
  } wide_t;

  typedef struct packed {
    logic [2:0] word;
    logic [1:0] position;
    logic       block_end;
    logic       final_slot;
  } tag_t;

  function automatic logic signed [33:0] scale(input logic signed [17:0] value);
    return 34'(value) <<< 15;
  endfunction

  // a + b + c + low + carry through one 3:2 level and one two-input adder,
  // the carry entering as the low bit of a one bit wider sum
  function automatic logic [33:0] add3(input logic [33:0] a, input logic [33:0] b,
                                       input logic [33:0] c, input logic low,
                                       input logic carry);
    logic [33:0] partial;
    logic [33:0] carries;
    logic [34:0] total;
    partial = a ^ b ^ c;
    carries = (((a & b) | (a & c) | (b & c)) << 1) | 34'(low);
    total   = {partial, carry} + {carries, 1'b1};
    return total[34:1];
  endfunction

  logic is_radix2;
  logic is_radix3;
  logic is_radix4;
  logic is_radix5;

  // decoded once, since the radix only changes between stages
  always_ff @(posedge clk) begin
    is_radix2 <= (radix == RADIX2);
    is_radix3 <= (radix == RADIX3);
    is_radix4 <= (radix == RADIX4);
    is_radix5 <= (radix == RADIX5);
  end

  // ---------------------------------------------------------------------------
  // Input latches
  // ---------------------------------------------------------------------------
  // Radix 5 takes its inputs in the order 1, 4, 2, 3, 0 and radix 3 in the
  // order 1, 2, 0, so that the sums that need the constant multiplier are
  // ready first. Radix 4 takes 0 to 3, in the last stage as two pairs.
  point_t lane;
  point_t first;
  point_t second;
  point_t latch0;
  point_t latch1;
  point_t latch2;
  point_t latch3;
  logic   arrive0;
  logic   arrive1;
  logic   arrive2;
  logic   arrive3;
  logic   arrive4;

  assign lane    = in_points[32*LANE+:32];
  assign first   = in_points[31:0];
  assign second  = in_points[63:32];
  assign arrive0 = in_valid & (in_index == 3'd0);
  assign arrive1 = in_valid & (in_index == 3'd1);
  assign arrive2 = in_valid & (in_index == 3'd2);
  assign arrive3 = in_valid & (in_index == 3'd3);
  assign arrive4 = in_valid & (in_index == 3'd4);

  always_ff @(posedge clk) begin
    if (arrive0) begin
      latch0 <= last_stage ? first : lane;
    end

    if (last_stage) begin
      if (arrive0 & is_radix4) begin
        latch1 <= second;
      end
    end else if ((arrive2 & is_radix5) | (arrive1 & is_radix4)) begin
      latch1 <= lane;
    end

    if (last_stage) begin
      if (arrive1 & is_radix4) begin
        latch2 <= first;
      end else if (arrive0 & is_radix2) begin
        latch2 <= second;
      end
    end else if ((arrive4 & is_radix5) | (arrive2 & (is_radix3 | is_radix4))) begin
      latch2 <= lane;
    end

    if (last_stage) begin
      if (arrive1 & is_radix4) begin
        latch3 <= second;
      end
    end else if (arrive3 & is_radix4) begin
      latch3 <= lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot timing
  // ---------------------------------------------------------------------------
  // start[k] is set k cycles after the last input of a butterfly. Output
  // slot i is summed in the cycle of start[2+i], and its controls are decoded
  // one cycle ahead.
  logic [BFLY_LATENCY-1:1] start;
  logic [2:0]              slot_count;
  logic [4:0]              next_slot;
  logic [2:0]              next_index;
  logic                    slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= '0;
    end else begin
      start <= {start[BFLY_LATENCY-2:1], in_valid & in_final};
    end
  end

  always_ff @(posedge clk) begin
    case (radix)
      RADIX2:  slot_count <= 3'd2;
      RADIX3:  slot_count <= 3'd3;
      RADIX4:  slot_count <= 3'd4;
      default: slot_count <= 3'd5;
    endcase
  end

  for (genvar i = 0; i < 5; i++) begin : g_slot
    assign next_slot[i] = start[1+i] & (3'(i) < slot_count);
  end

  always_comb begin
    next_index = 3'd0;
    for (int i = 1; i < 5; i++) begin
      if (next_slot[i]) begin
        next_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= |next_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Input sums
  // ---------------------------------------------------------------------------
  sum17_t pair_sum;
  sum17_t pair_difference;
  sum18_t sum0;
  sum18_t sum1;
  sum18_t sum2;
  sum18_t sum3;
  logic   sums_from_port;
  logic   sums_from_latches;

  // x1 + x4 and x1 - x4 of radix 5
  always_ff @(posedge clk) begin
    if (arrive1 & is_radix5) begin
      pair_sum.re        <= 17'(latch0.re) + 17'(lane.re);
      pair_sum.im        <= 17'(latch0.im) + 17'(lane.im);
      pair_difference.re <= 17'(latch0.re) - 17'(lane.re);
      pair_difference.im <= 17'(latch0.im) - 17'(lane.im);
    end
  end

  // Radix 5 forms (x1+x2+x3+x4, x1+x4-x2-x3, x1-x4+x2-x3, x2-x3) as x3
  // arrives, radix 3 forms (x1+x2, x1-x2) as x2 arrives, and radix 4 and 2
  // form (x0+x2, x0-x2, x1+x3, x1-x3) from the latches one cycle after the
  // last input.
  assign sums_from_port    = (arrive3 & is_radix5) | (arrive1 & is_radix3);
  assign sums_from_latches = start[1] & (is_radix4 | is_radix2);

  sum17_t sum_first;
  sum17_t difference_first;
  point_t sum_second;
  point_t difference_second;
  point_t other_second;
  point_t port_term;
  point_t last_first;
  point_t last_second;

  always_comb begin
    if (is_radix5) begin
      sum_first.re        = pair_sum.re;
      sum_first.im        = pair_sum.im;
      difference_first.re = pair_difference.re;
      difference_first.im = pair_difference.im;
      sum_second          = latch1;
      difference_second   = latch1;
      other_second        = latch1;
      port_term           = lane;
    end else begin
      sum_first.re        = 17'(latch0.re);
      sum_first.im        = 17'(latch0.im);
      difference_first.re = 17'(latch1.re);
      difference_first.im = 17'(latch1.im);
      sum_second          = is_radix3 ? lane : latch2;
      difference_second   = latch2;
      other_second        = latch3;
      port_term           = '0;
    end
  end

  assign last_first  = is_radix3 ? latch0 : latch1;
  assign last_second = is_radix4 ? latch3 : lane;

  always_ff @(posedge clk) begin
    if (sums_from_port | sums_from_latches) begin
      sum0.re <= 18'(add3(34'(sum_first.re), 34'(sum_second.re), 34'(port_term.re),
                          1'b0, 1'b0));
      sum0.im <= 18'(add3(34'(sum_first.im), 34'(sum_second.im), 34'(port_term.im),
                          1'b0, 1'b0));
      sum1.re <= 18'(add3(34'(sum_first.re), ~34'(difference_second.re), ~34'(port_term.re),
                          1'b1, 1'b1));
      sum1.im <= 18'(add3(34'(sum_first.im), ~34'(difference_second.im), ~34'(port_term.im),
                          1'b1, 1'b1));
      sum2.re <= 18'(add3(34'(difference_first.re), 34'(other_second.re), ~34'(port_term.re),
                          1'b1, 1'b0));
      sum2.im <= 18'(add3(34'(difference_first.im), 34'(other_second.im), ~34'(port_term.im),
                          1'b1, 1'b0));
      sum3.re <= 18'(last_first.re) - 18'(last_second.re);
      sum3.im <= 18'(last_first.im) - 18'(last_second.im);
    end
  end

  // ---------------------------------------------------------------------------
  // Constant multiplier
  // ---------------------------------------------------------------------------
  // Radix 5 uses an exact rewrite of its sums, with S = x1+x2+x3+x4,
  // D = x1+x4-x2-x3, B1 = x1-x4 and B2 = x2-x3:
  //   outputs 1 and 4: 32768 x0 - 8192 S + P +/- j (Q1 + Q2)
  //   outputs 2 and 3: 32768 x0 - 8192 S - P +/- j (Q1 - Q3)
  // where P = 18318 D, Q1 = 19261 (B1+B2), Q2 = 11903 B1 and Q3 = 50425 B2.
  // It gives the same integers as the sum over the rounded constants.
  localparam logic [1:0] TO_P   = 2'd0;
  localparam logic [1:0] TO_Q1  = 2'd1;
  localparam logic [1:0] TO_Q23 = 2'd2;

  logic               multiply;
  sum18_t             operand;
  logic [17:0]        constant;
  logic [1:0]         destination;
  logic [8:0]         next_constant_negative;
  logic [8:0]         next_constant_single;
  logic [8:0]         next_constant_double;
  logic [8:0]         constant_negative;
  logic [8:0]         constant_single;
  logic [8:0]         constant_double;
  logic [1:0]         multiply_destination;
  logic [9:0][33:0]   operand_re_rows;
  logic [9:0][33:0]   operand_im_rows;
  logic [1:0][33:0]   operand_re_terms;
  logic [1:0][33:0]   operand_im_terms;
  logic [1:0][33:0]   product_re_terms;
  logic [1:0][33:0]   product_im_terms;
  logic               product_valid;
  logic [1:0]         product_destination;
  wide_t              product;
  wide_t              product_p;
  wide_t              product_q1;
  wide_t              product_q23;

  // A group's inputs arrive on consecutive cycles, so each multiply is known
  // one cycle ahead and its constant comes from a register.
  localparam logic [1:0] FROM_PAIR = 2'd0;
  localparam logic [1:0] FROM_SUM1 = 2'd1;
  localparam logic [1:0] FROM_SUM2 = 2'd2;
  localparam logic [1:0] FROM_SUM3 = 2'd3;

  logic       next_multiply;
  logic [1:0] next_operand;
  logic [1:0] operand_source;

  // radix 5: Q2, Q1, P, Q3 from x4 on; radix 3: 28378 (x1 - x2) with x0
  always_comb begin
    next_multiply = 1'b0;
    next_operand  = FROM_SUM2;
    constant      = 18'd19261;
    destination   = TO_Q1;
    if (is_radix5 & arrive1) begin
      next_multiply = 1'b1;
      next_operand  = FROM_PAIR;
      constant      = 18'd11903;
      destination   = TO_Q23;
    end else if (is_radix5 & arrive3) begin
      next_multiply = 1'b1;
    end else if (is_radix5 & in_valid & in_final) begin
      next_multiply = 1'b1;
      next_operand  = FROM_SUM1;
      constant      = 18'd18318;
      destination   = TO_P;
    end else if (is_radix5 & start[1]) begin
      next_multiply = 1'b1;
      next_operand  = FROM_SUM3;
      constant      = 18'd50425;
      destination   = TO_Q23;
    end else if (is_radix3 & arrive1) begin
      next_multiply = 1'b1;
      next_operand  = FROM_SUM3;
      constant      = 18'd28378;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply <= 1'b0;
    end else begin
      multiply <= next_multiply;
    end
  end

  always_ff @(posedge clk) begin
    operand_source       <= next_operand;
    constant_negative    <= next_constant_negative;
    constant_single      <= next_constant_single;
    constant_double      <= next_constant_double;
    multiply_destination <= destination;
  end

  always_comb begin
    case (operand_source)
      FROM_PAIR: begin
        operand.re = 18'(pair_difference.re);
        operand.im = 18'(pair_difference.im);
      end
      FROM_SUM1: operand = sum1;
      FROM_SUM2: operand = sum2;
      default:   operand = sum3;
    endcase
  end

  ldm_idft_booth #(
    .DIGITS (9)
  ) u_constant_booth (
    .value    (constant),
    .negative (next_constant_negative),
    .single   (next_constant_single),
    .double   (next_constant_double)
  );

  ldm_idft_partial #(
    .DIGITS   (9),
    .IN_WIDTH (18),
    .WIDTH    (34)
  ) u_operand_re_partial (
    .multiplicand (operand.re),
    .negative     (constant_negative),
    .single       (constant_single),
    .double       (constant_double),
    .rows         (operand_re_rows)
  );

  ldm_idft_partial #(
    .DIGITS   (9),
    .IN_WIDTH (18),
    .WIDTH    (34)
  ) u_operand_im_partial (
    .multiplicand (operand.im),
    .negative     (constant_negative),
    .single       (constant_single),
    .double       (constant_double),
    .rows         (operand_im_rows)
  );

  ldm_idft_compressor #(
    .ROWS  (10),
    .WIDTH (34)
  ) u_operand_re_compressor (
    .rows   (operand_re_rows),
    .result (operand_re_terms)
  );

  ldm_idft_compressor #(
    .ROWS  (10),
    .WIDTH (34)
  ) u_operand_im_compressor (
    .rows   (operand_im_rows),
    .result (operand_im_terms)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply) begin
      product_re_terms    <= operand_re_terms;
      product_im_terms    <= operand_im_terms;
      product_destination <= multiply_destination;
    end
  end

  assign product.re = product_re_terms[0] + product_re_terms[1];
  assign product.im = product_im_terms[0] + product_im_terms[1];

  // Q2 is last used two cycles before Q3 arrives, so they share a register
  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_destination)
        TO_P:    product_p   <= product;
        TO_Q1:   product_q1  <= product;
        default: product_q23 <= product;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Common terms
  // ---------------------------------------------------------------------------
  logic signed [33:0] rounding;
  wide_t              base;
  wide_t              rotation;

  // 2^(14 + shift) - 1, the half before the shift less one, and the mask of
  // the bits that the shift drops, both set for the stage
  logic [18:0] low_mask;

  always_ff @(posedge clk) begin
    rounding <= ~(34'h3_FFFF_FFFF << (14 + shift));
    low_mask <= ~(19'h7FFFF << (15 + shift));
  end

  // 32768 x0 - 8192 S for radix 5, 32768 x0 - 16384 (x1+x2) for radix 3
  wide_t sum_scaled;

  assign sum_scaled.re = is_radix5 ? (34'(sum0.re) <<< 13) : (34'(sum0.re) <<< 14);
  assign sum_scaled.im = is_radix5 ? (34'(sum0.im) <<< 13) : (34'(sum0.im) <<< 14);

  always_ff @(posedge clk) begin
    if (start[1]) begin
      base.re <= add3(34'(latch2.re) <<< 15, ~sum_scaled.re, rounding, 1'b1, 1'b0);
      base.im <= add3(34'(latch2.im) <<< 15, ~sum_scaled.im, rounding, 1'b1, 1'b0);
    end
  end

  // V = Q1 + Q2, then Q1 - Q3 for radix 5, and V = Q1 for radix 3
  wide_t rotation_term;
  logic  rotation_subtract;

  assign rotation_subtract = start[4];
  assign rotation_term     = is_radix5 ? product_q23 : wide_t'('0);

  always_ff @(posedge clk) begin
    if (start[2] | (start[4] & is_radix5)) begin
      rotation.re <= add3(product_q1.re, rotation_term.re ^ {34{rotation_subtract}}, '0,
                          1'b0, rotation_subtract);
      rotation.im <= add3(product_q1.im, rotation_term.im ^ {34{rotation_subtract}}, '0,
                          1'b0, rotation_subtract);
    end
  end

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------
  logic [1:0]         first_position;
  logic               first_block_end;
  logic [1:0]         slot_position;
  logic               slot_block_end;
  logic [2:0]         next_word;
  logic [1:0]         next_first_source;
  logic [2:0]         next_second_source;
  logic               next_second_negate;
  logic               next_rotation_used;
  logic               next_rotation_negate;
  logic [2:0]         slot_word;
  logic               slot_final;
  logic [1:0]         first_source;
  logic [2:0]         second_source;
  logic               second_negate;
  logic               rotation_used;
  logic               rotation_negate;
  logic signed [33:0] first_re;
  logic signed [33:0] first_im;
  logic signed [33:0] second_re;
  logic signed [33:0] second_im;
  logic               second_re_negate;
  logic               second_im_negate;
  logic signed [33:0] third_re;
  logic signed [33:0] third_im;
  logic               third_re_negate;
  logic               third_im_negate;
  logic [33:0]        first_term_re;
  logic [33:0]        second_term_re;
  logic [33:0]        third_term_re;
  logic [33:0]        first_term_im;
  logic [33:0]        second_term_im;
  logic [33:0]        third_term_im;
  logic               total_valid;
  logic [16:0]        total_re_low;
  logic               total_re_low_carry;
  logic [16:0]        total_re_high_sum;
  logic [16:0]        total_re_high_carry;
  logic [16:0]        total_im_low;
  logic               total_im_low_carry;
  logic [16:0]        total_im_high_sum;
  logic [16:0]        total_im_high_carry;
  tag_t               total_tag;

  always_ff @(posedge clk) begin
    if (in_valid & in_final) begin
      first_position  <= in_position;
      first_block_end <= in_block_end;
    end
    if (start[1]) begin
      slot_position  <= first_position;
      slot_block_end <= first_block_end;
    end
  end

  // radix 5 emits its outputs in the order 0, 1, 4, 2, 3
  always_comb begin
    next_word = next_index;
    if (is_radix5) begin
      case (next_index)
        3'd2:    next_word = 3'd4;
        3'd3:    next_word = 3'd2;
        3'd4:    next_word = 3'd3;
        default: next_word = next_index;
      endcase
    end
  end

  // first term
  localparam logic [1:0] FIRST_X0   = 2'd0;
  localparam logic [1:0] FIRST_BASE = 2'd1;
  localparam logic [1:0] FIRST_SUM0 = 2'd2;
  localparam logic [1:0] FIRST_SUM1 = 2'd3;

  // second term
  localparam logic [2:0] SECOND_NONE  = 3'd0;
  localparam logic [2:0] SECOND_SUM0  = 3'd1;
  localparam logic [2:0] SECOND_P     = 3'd2;
  localparam logic [2:0] SECOND_SUM2  = 3'd3;
  localparam logic [2:0] SECOND_JSUM3 = 3'd4;

  //  radix  slot  first    second       third
  //  5      0     x0       +S           rounding
  //  5      1-4   base     +/-P         +/-jV
  //  3      0     x0       +S           rounding
  //  3      1-2   base     none         +/-jV
  //  4      0-3   a0, a1   +/-b0, jb1   rounding
  //  2      0-1   a0, a1   none         rounding
  always_comb begin
    next_first_source    = FIRST_X0;
    next_second_source   = SECOND_NONE;
    next_second_negate   = 1'b0;
    next_rotation_used   = 1'b0;
    next_rotation_negate = 1'b0;
    case (radix)
      RADIX5: begin
        if (next_index == 3'd0) begin
          next_second_source = SECOND_SUM0;
        end else begin
          next_first_source    = FIRST_BASE;
          next_second_source   = SECOND_P;
          next_second_negate   = (next_index == 3'd3) | (next_index == 3'd4);
          next_rotation_used   = 1'b1;
          next_rotation_negate = (next_index == 3'd2) | (next_index == 3'd4);
        end
      end
      RADIX3: begin
        if (next_index == 3'd0) begin
          next_second_source = SECOND_SUM0;
        end else begin
          next_first_source    = FIRST_BASE;
          next_rotation_used   = 1'b1;
          next_rotation_negate = next_index[1];
        end
      end
      RADIX4: begin
        next_first_source  = next_index[0] ? FIRST_SUM1 : FIRST_SUM0;
        next_second_source = next_index[0] ? SECOND_JSUM3 : SECOND_SUM2;
        next_second_negate = next_index[1];
      end
      default: begin
        next_first_source = next_index[0] ? FIRST_SUM1 : FIRST_SUM0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    slot_word       <= next_word;
    slot_final      <= (next_index == slot_count - 3'd1);
    first_source    <= next_first_source;
    second_source   <= next_second_source;
    second_negate   <= next_second_negate;
    rotation_used   <= next_rotation_used;
    rotation_negate <= next_rotation_negate;
  end

  always_comb begin
    case (first_source)
      FIRST_X0: begin
        first_re = 34'(latch2.re) <<< 15;
        first_im = 34'(latch2.im) <<< 15;
      end
      FIRST_BASE: begin
        first_re = base.re;
        first_im = base.im;
      end
      FIRST_SUM0: begin
        first_re = scale(sum0.re);
        first_im = scale(sum0.im);
      end
      default: begin
        first_re = scale(sum1.re);
        first_im = scale(sum1.im);
      end
    endcase
  end

  // j times a value is (-im, re)
  always_comb begin
    second_re        = '0;
    second_im        = '0;
    second_re_negate = second_negate;
    second_im_negate = second_negate;
    case (second_source)
      SECOND_SUM0: begin
        second_re = scale(sum0.re);
        second_im = scale(sum0.im);
      end
      SECOND_P: begin
        second_re = product_p.re;
        second_im = product_p.im;
      end
      SECOND_SUM2: begin
        second_re = scale(sum2.re);
        second_im = scale(sum2.im);
      end
      SECOND_JSUM3: begin
        second_re        = scale(sum3.im);
        second_im        = scale(sum3.re);
        second_re_negate = ~second_negate;
      end
      default: begin
        second_re_negate = 1'b0;
        second_im_negate = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (rotation_used) begin
      third_re        = rotation.im;
      third_im        = rotation.re;
      third_re_negate = ~rotation_negate;
      third_im_negate = rotation_negate;
    end else begin
      third_re        = rounding;
      third_im        = rounding;
      third_re_negate = 1'b0;
      third_im_negate = 1'b0;
    end
  end

  // The +1 of each negated term enters as the free carry bit and carry-in.
  // The low 17 bits are added here and the high 17 bits in the next stage.
  logic [33:0] slot_re_sum;
  logic [33:0] slot_re_carry;
  logic [33:0] slot_im_sum;
  logic [33:0] slot_im_carry;
  logic [17:0] slot_re_low;
  logic [17:0] slot_im_low;

  assign first_term_re  = first_re;
  assign second_term_re = second_re ^ {34{second_re_negate}};
  assign third_term_re  = third_re ^ {34{third_re_negate}};
  assign first_term_im  = first_im;
  assign second_term_im = second_im ^ {34{second_im_negate}};
  assign third_term_im  = third_im ^ {34{third_im_negate}};

  assign slot_re_sum   = first_term_re ^ second_term_re ^ third_term_re;
  assign slot_re_carry = (((first_term_re & second_term_re) | (first_term_re & third_term_re)
                          | (second_term_re & third_term_re)) << 1) | 34'(second_re_negate);
  assign slot_im_sum   = first_term_im ^ second_term_im ^ third_term_im;
  assign slot_im_carry = (((first_term_im & second_term_im) | (first_term_im & third_term_im)
                          | (second_term_im & third_term_im)) << 1) | 34'(second_im_negate);
  assign slot_re_low   = 18'((19'({slot_re_sum[16:0], third_re_negate})
                             + 19'({slot_re_carry[16:0], 1'b1})) >> 1);
  assign slot_im_low   = 18'((19'({slot_im_sum[16:0], third_im_negate})
                             + 19'({slot_im_carry[16:0], 1'b1})) >> 1);

  always_ff @(posedge clk) begin
    total_re_low         <= slot_re_low[16:0];
    total_re_low_carry   <= slot_re_low[17];
    total_re_high_sum    <= slot_re_sum[33:17];
    total_re_high_carry  <= slot_re_carry[33:17];
    total_im_low         <= slot_im_low[16:0];
    total_im_low_carry   <= slot_im_low[17];
    total_im_high_sum    <= slot_im_sum[33:17];
    total_im_high_carry  <= slot_im_carry[33:17];
    total_tag.word       <= slot_word;
    total_tag.position   <= slot_position;
    total_tag.block_end  <= slot_block_end;
    total_tag.final_slot <= slot_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= slot_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Block floating point rounding
  // ---------------------------------------------------------------------------
  // With T = value + 2^(s-1) - 1, round half away from zero is T >> s, plus
  // one when T is not negative and its low s bits are all ones.
  logic               shifted_valid;
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;
  logic               shifted_re_up;
  logic               shifted_im_up;
  tag_t               shifted_tag;
  logic [16:0]        total_re_high;
  logic [16:0]        total_im_high;
  logic signed [33:0] total_re;
  logic signed [33:0] total_im;

  assign total_re_high = 17'(({total_re_high_sum, total_re_low_carry}
                            + {total_re_high_carry, 1'b1}) >> 1);
  assign total_im_high = 17'(({total_im_high_sum, total_im_low_carry}
                            + {total_im_high_carry, 1'b1}) >> 1);
  assign total_re      = {total_re_high, total_re_low};
  assign total_im      = {total_im_high, total_im_low};

  always_ff @(posedge clk) begin
    shifted_re    <= 19'(total_re >>> (15 + shift));
    shifted_im    <= 19'(total_im >>> (15 + shift));
    shifted_re_up <= ~total_re[33] & ((total_re[18:0] & low_mask) == low_mask);
    shifted_im_up <= ~total_im[33] & ((total_im[18:0] & low_mask) == low_mask);
    shifted_tag   <= total_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= total_valid;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value,
                                                 input logic              up);
    if ((value > 19'sd32767) || ((value == 19'sd32767) && up)) begin
      return 16'sd32767;
    end else if (value < -19'sd32767) begin
      return -16'sd32767;
    end else begin
      return 16'(value) + 16'(up);
    end
  endfunction

  logic   rounded_valid;
  point_t rounded;
  tag_t   rounded_tag;

  always_ff @(posedge clk) begin
    rounded.re  <= saturate(shifted_re, shifted_re_up);
    rounded.im  <= saturate(shifted_im, shifted_im_up);
    rounded_tag <= shifted_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= shifted_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle multiply
  // ---------------------------------------------------------------------------
  // The last stage multiplies by 32768, the single digit +2 at 4^7, which
  // rounds back to the input.
  logic [7:0] twiddle_re_negative;
  logic [7:0] twiddle_re_single;
  logic [7:0] twiddle_re_double;
  logic [7:0] twiddle_im_negative;
  logic [7:0] twiddle_im_single;
  logic [7:0] twiddle_im_double;
  logic [7:0] weight_re_negative;
  logic [7:0] weight_re_single;
  logic [7:0] weight_re_double;
  logic [7:0] weight_im_negative;
  logic [7:0] weight_im_single;
  logic [7:0] weight_im_double;

  ldm_idft_booth #(
    .DIGITS (8)
  ) u_twiddle_re_booth (
    .value    (twiddle_re),
    .negative (twiddle_re_negative),
    .single   (twiddle_re_single),
    .double   (twiddle_re_double)
  );

  ldm_idft_booth #(
    .DIGITS (8)
  ) u_twiddle_im_booth (
    .value    (twiddle_im),
    .negative (twiddle_im_negative),
    .single   (twiddle_im_single),
    .double   (twiddle_im_double)
  );

  always_ff @(posedge clk) begin
    if (last_stage) begin
      weight_re_negative <= '0;
      weight_re_single   <= '0;
      weight_re_double   <= 8'b1000_0000;
      weight_im_negative <= '0;
      weight_im_single   <= '0;
      weight_im_double   <= '0;
    end else begin
      weight_re_negative <= twiddle_re_negative;
      weight_re_single   <= twiddle_re_single;
      weight_re_double   <= twiddle_re_double;
      weight_im_negative <= twiddle_im_negative;
      weight_im_single   <= twiddle_im_single;
      weight_im_double   <= twiddle_im_double;
    end
  end

  // re = yr wr - yi wi and im = yr wi + yi wr, each with 2^14 - 1 added
  localparam logic [32:0] TWIDDLE_ROUNDING = 33'h0_0000_3FFF;

  logic [8:0][32:0]  re_by_re_rows;
  logic [8:0][32:0]  im_by_im_rows;
  logic [8:0][32:0]  re_by_im_rows;
  logic [8:0][32:0]  im_by_re_rows;
  logic [2:0][32:0]  weighted_re_terms;
  logic [2:0][32:0]  weighted_im_terms;

  ldm_idft_partial #(
    .DIGITS   (8),
    .IN_WIDTH (16),
    .WIDTH    (33)
  ) u_re_by_re_partial (
    .multiplicand (rounded.re),
    .negative     (weight_re_negative),
    .single       (weight_re_single),
    .double       (weight_re_double),
    .rows         (re_by_re_rows)
  );

  ldm_idft_partial #(
    .DIGITS   (8),
    .IN_WIDTH (16),
    .WIDTH    (33)
  ) u_im_by_im_partial (
    .multiplicand (rounded.im),
    .negative     (~weight_im_negative),
    .single       (weight_im_single),
    .double       (weight_im_double),
    .rows         (im_by_im_rows)
  );

  ldm_idft_partial #(
    .DIGITS   (8),
    .IN_WIDTH (16),
    .WIDTH    (33)
  ) u_re_by_im_partial (
    .multiplicand (rounded.re),
    .negative     (weight_im_negative),
    .single       (weight_im_single),
    .double       (weight_im_double),
    .rows         (re_by_im_rows)
  );

  ldm_idft_partial #(
    .DIGITS   (8),
    .IN_WIDTH (16),
    .WIDTH    (33)
  ) u_im_by_re_partial (
    .multiplicand (rounded.im),
    .negative     (weight_re_negative),
    .single       (weight_re_single),
    .double       (weight_re_double),
    .rows         (im_by_re_rows)
  );

  ldm_idft_compressor #(
    .ROWS    (19),
    .WIDTH   (33),
    .OUTPUTS (3)
  ) u_weighted_re_compressor (
    .rows   ({re_by_re_rows, im_by_im_rows, TWIDDLE_ROUNDING}),
    .result (weighted_re_terms)
  );

  ldm_idft_compressor #(
    .ROWS    (19),
    .WIDTH   (33),
    .OUTPUTS (3)
  ) u_weighted_im_compressor (
    .rows   ({re_by_im_rows, im_by_re_rows, TWIDDLE_ROUNDING}),
    .result (weighted_im_terms)
  );

  logic             partial_valid;
  logic [2:0][32:0] partial_re;
  logic [2:0][32:0] partial_im;
  tag_t             partial_tag;

  always_ff @(posedge clk) begin
    partial_re  <= weighted_re_terms;
    partial_im  <= weighted_im_terms;
    partial_tag <= rounded_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= rounded_valid;
    end
  end

  logic [1:0][32:0]   final_re_pair;
  logic [1:0][32:0]   final_im_pair;
  logic signed [32:0] weighted_re;
  logic signed [32:0] weighted_im;

  ldm_idft_compressor #(
    .ROWS  (3),
    .WIDTH (33)
  ) u_final_re_compressor (
    .rows   (partial_re),
    .result (final_re_pair)
  );

  ldm_idft_compressor #(
    .ROWS  (3),
    .WIDTH (33)
  ) u_final_im_compressor (
    .rows   (partial_im),
    .result (final_im_pair)
  );

  assign weighted_re = final_re_pair[0] + final_re_pair[1];
  assign weighted_im = final_im_pair[0] + final_im_pair[1];

  logic               twiddled_valid;
  logic signed [17:0] twiddled_re;
  logic signed [17:0] twiddled_im;
  logic               twiddled_re_up;
  logic               twiddled_im_up;
  tag_t               twiddled_tag;

  always_ff @(posedge clk) begin
    twiddled_re    <= 18'(weighted_re >>> 15);
    twiddled_im    <= 18'(weighted_im >>> 15);
    twiddled_re_up <= ~weighted_re[32] & (&weighted_re[14:0]);
    twiddled_im_up <= ~weighted_im[32] & (&weighted_im[14:0]);
    twiddled_tag   <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddled_valid <= 1'b0;
    end else begin
      twiddled_valid <= partial_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  assign out_valid        = twiddled_valid;
  assign out_point[15:0]  = saturate(19'(twiddled_re), twiddled_re_up);
  assign out_point[31:16] = saturate(19'(twiddled_im), twiddled_im_up);
  assign out_word         = twiddled_tag.word;
  assign out_position     = twiddled_tag.position;
  assign out_block_end    = twiddled_tag.block_end;
  assign out_final        = twiddled_tag.final_slot;

  // The last slot is stored FIRST_STORE + slots - 1 cycles after the last
  // input, which is BFLY_LATENCY for radix 5.
  always_ff @(posedge clk) begin
    if (!rst && out_valid && out_final) begin
      assert (start[FIRST_STORE + int'(slot_count) - 2])
        else $error("butterfly result out of step with BFLY_LATENCY");
    end
  end

endmodule
