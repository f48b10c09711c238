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

  // Halves of a complex value: index 0 is the real and 1 the imaginary part.
  // Most of the datapath below is written once per half.
  localparam int RE = 0;
  localparam int IM = 1;

  // ---------------------------------------------------------------------------
  // Types and functions
  // ---------------------------------------------------------------------------
  typedef logic [1:0][15:0] point_t;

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

  // ---------------------------------------------------------------------------
  // Stage settings
  // ---------------------------------------------------------------------------
  // The settings change only between stages, several cycles before the first
  // input, so they are registered here once more and copied for each group
  // of about 32 loads. Every copy sits in its own block with keep, because
  // Yosys merges equal registers otherwise.
  localparam int FOR_SUM_FIRST         = 0;
  localparam int FOR_DIFFERENCE_FIRST  = 1;
  localparam int FOR_SUM_SECOND        = 2;
  localparam int FOR_DIFFERENCE_SECOND = 3;
  localparam int FOR_OTHER             = 4;
  localparam int FOR_PORT              = 5;
  localparam int FOR_BASE              = 6;
  localparam int FOR_ROTATION          = 7;

  logic            is_radix2;
  logic            is_radix3;
  logic            is_radix4;
  logic            is_radix5;
  logic            last;
  logic [2:0]      slot_count;
  logic [1:0][7:0] radix5_copy;
  logic [1:0][1:0] radix3_copy;
  logic [1:0]      radix4_copy;
  logic [1:0][2:0] shift_copy;

  (* keep *) always_ff @(posedge clk) begin
    is_radix2 <= (radix == RADIX2);
    is_radix3 <= (radix == RADIX3);
    is_radix4 <= (radix == RADIX4);
    is_radix5 <= (radix == RADIX5);
    last      <= last_stage;
    case (radix)
      RADIX2:  slot_count <= 3'd2;
      RADIX3:  slot_count <= 3'd3;
      RADIX4:  slot_count <= 3'd4;
      default: slot_count <= 3'd5;
    endcase
  end

  for (genvar h = 0; h < 2; h++) begin : g_settings
    for (genvar use_index = 0; use_index < 8; use_index++) begin : g_radix5
      (* keep *) always_ff @(posedge clk) begin
        radix5_copy[h][use_index] <= (radix == RADIX5);
      end
    end

    for (genvar use_index = 0; use_index < 2; use_index++) begin : g_radix3
      (* keep *) always_ff @(posedge clk) begin
        radix3_copy[h][use_index] <= (radix == RADIX3);
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      radix4_copy[h] <= (radix == RADIX4);
    end

    (* keep *) always_ff @(posedge clk) begin
      shift_copy[h] <= shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Input latches
  // ---------------------------------------------------------------------------
  // Radix 5 takes its inputs in the order 1, 4, 2, 3, 0 and radix 3 in the
  // order 1, 2, 0, so that the sums that need the constant multiplier are
  // ready first. Radix 4 takes 0 to 3, in the last stage as two pairs, with
  // the first point of a pair on in_points[31:0].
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
  logic   latch0_load;
  logic   latch1_load;
  logic   latch2_load;
  logic   latch3_load;

  assign lane    = in_points[32*LANE+:32];
  assign first   = in_points[31:0];
  assign second  = in_points[63:32];
  assign arrive0 = in_valid & (in_index == 3'd0);
  assign arrive1 = in_valid & (in_index == 3'd1);
  assign arrive2 = in_valid & (in_index == 3'd2);
  assign arrive3 = in_valid & (in_index == 3'd3);
  assign arrive4 = in_valid & (in_index == 3'd4);

  assign latch0_load = arrive0;
  assign latch1_load = last ? (arrive0 & is_radix4) : ((arrive2 & is_radix5) | (arrive1 & is_radix4));
  assign latch2_load = last ? ((arrive1 & is_radix4) | (arrive0 & is_radix2))
                            : ((arrive4 & is_radix5) | (arrive2 & (is_radix3 | is_radix4)));
  assign latch3_load = last ? (arrive1 & is_radix4) : (arrive3 & is_radix4);

  // Lane 0 sees the first point of a pair as its own and lane 1 the second,
  // so each lane selects in two latches only. The last-stage flag has a copy
  // for each of them and each half word.
  for (genvar h = 0; h < 2; h++) begin : g_latch
    logic [1:0] last_copy;
    logic       latch2_first;

    for (genvar copy = 0; copy < 2; copy++) begin : g_last
      (* keep *) always_ff @(posedge clk) begin
        last_copy[copy] <= last_stage;
      end
    end

    assign latch2_first = last_copy[1] ? (arrive1 & is_radix4) : (LANE == 0);

    always_ff @(posedge clk) begin
      if (latch0_load) begin
        latch0[h] <= (LANE == 0 || last_copy[0]) ? first[h] : second[h];
      end
      if (latch1_load) begin
        latch1[h] <= (LANE == 1 || last_copy[0]) ? second[h] : first[h];
      end
      if (latch2_load) begin
        latch2[h] <= latch2_first ? first[h] : second[h];
      end
      if (latch3_load) begin
        latch3[h] <= (LANE == 1 || last_copy[1]) ? second[h] : first[h];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot timing
  // ---------------------------------------------------------------------------
  // start[k] is set k cycles after the last input of a butterfly. Output
  // slot i is summed in the cycle of start[2+i], and its controls are decoded
  // one cycle ahead.
  logic [BFLY_LATENCY-1:1] start;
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
  // Radix 5 forms (x1+x2+x3+x4, x1+x4-x2-x3, x1-x4+x2-x3, x2-x3) as x3
  // arrives, radix 3 forms (x1+x2, x1-x2) as x2 arrives, and radix 4 and 2
  // form (x0+x2, x0-x2, x1+x3, x1-x3) from the latches one cycle after the
  // last input.
  logic                   pair_load;
  logic                   sums_load;
  logic [1:0][16:0]       pair_sum;
  logic [1:0][16:0]       pair_difference;
  logic [1:0][17:0]       sum0;
  logic [1:0][17:0]       sum1;
  logic [1:0][17:0]       sum2;
  logic [1:0][17:0]       sum3;

  assign pair_load = arrive1 & is_radix5;
  assign sums_load = (arrive3 & is_radix5) | (arrive1 & is_radix3)
                   | (start[1] & (is_radix4 | is_radix2));

  for (genvar h = 0; h < 2; h++) begin : g_sums
    logic signed [16:0] sum_first;
    logic signed [16:0] difference_first;
    logic signed [15:0] sum_second;
    logic signed [15:0] difference_second;
    logic signed [15:0] other_second;
    logic signed [15:0] port_term;
    logic signed [15:0] last_first;
    logic signed [15:0] last_second;

    // x1 + x4 and x1 - x4 of radix 5
    always_ff @(posedge clk) begin
      if (pair_load) begin
        pair_sum[h]        <= 17'($signed(latch0[h])) + 17'($signed(lane[h]));
        pair_difference[h] <= 17'($signed(latch0[h])) - 17'($signed(lane[h]));
      end
    end

    assign sum_first         = radix5_copy[h][FOR_SUM_FIRST] ? pair_sum[h]
                                                             : 17'($signed(latch0[h]));
    assign difference_first  = radix5_copy[h][FOR_DIFFERENCE_FIRST] ? pair_difference[h]
                                                                    : 17'($signed(latch1[h]));
    assign sum_second        = radix5_copy[h][FOR_SUM_SECOND] ? latch1[h]
                                                              : (radix3_copy[h][0] ? lane[h]
                                                                                   : latch2[h]);
    assign difference_second = radix5_copy[h][FOR_DIFFERENCE_SECOND] ? latch1[h] : latch2[h];
    assign other_second      = radix5_copy[h][FOR_OTHER] ? latch1[h] : latch3[h];
    assign port_term         = radix5_copy[h][FOR_PORT] ? lane[h] : '0;
    assign last_first        = radix3_copy[h][1] ? latch0[h] : latch1[h];
    assign last_second       = radix4_copy[h] ? latch3[h] : lane[h];

    always_ff @(posedge clk) begin
      if (sums_load) begin
        sum0[h] <= 18'(add3(34'(sum_first), 34'(sum_second), 34'(port_term), 1'b0, 1'b0));
        sum1[h] <= 18'(add3(34'(sum_first), ~34'(difference_second), ~34'(port_term),
                            1'b1, 1'b1));
        sum2[h] <= 18'(add3(34'(difference_first), 34'(other_second), ~34'(port_term),
                            1'b1, 1'b0));
        sum3[h] <= 18'(last_first) - 18'(last_second);
      end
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
  //
  // 50425 is the only constant above 16 bits. The multiplier forms
  // -15111 B2 instead, and the rotation adds the missing -65536 B2, so
  // that every constant has eight Booth digits.
  //
  // The multiply cycle reduces the rows to two, and the next cycle adds
  // them.
  localparam logic [1:0] TO_P   = 2'd0;
  localparam logic [1:0] TO_Q1  = 2'd1;
  localparam logic [1:0] TO_Q23 = 2'd2;

  // operand of the multiply, one-hot
  localparam int FROM_PAIR = 0;
  localparam int FROM_SUM1 = 1;
  localparam int FROM_SUM2 = 2;
  localparam int FROM_SUM3 = 3;

  logic [15:0]            constant;
  logic [1:0]             destination;
  logic                   next_multiply;
  logic [3:0]             next_operand;
  logic [7:0]             next_constant_negative;
  logic [7:0]             next_constant_single;
  logic [7:0]             next_constant_double;
  logic                   multiply;
  logic [1:0]             multiply_destination;
  logic                   product_valid;
  logic [1:0]             product_destination;
  logic [1:0][1:0][33:0]  product_terms;
  logic [1:0][33:0]       product;
  logic [1:0][33:0]       product_p;
  logic [1:0][33:0]       product_q1;
  logic [1:0][33:0]       product_q23;

  // A group's inputs arrive on consecutive cycles, so each multiply is known
  // one cycle ahead and its operand select and constant come from registers.
  // radix 5: Q2, Q1, P, Q3 from x4 on; radix 3: 28378 (x1 - x2) with x0
  always_comb begin
    next_multiply = 1'b0;
    next_operand  = 4'b0100;
    constant      = 16'd19261;
    destination   = TO_Q1;
    if (is_radix5 & arrive1) begin
      next_multiply = 1'b1;
      next_operand  = 4'b0001;
      constant      = 16'd11903;
      destination   = TO_Q23;
    end else if (is_radix5 & arrive3) begin
      next_multiply = 1'b1;
    end else if (is_radix5 & in_valid & in_final) begin
      next_multiply = 1'b1;
      next_operand  = 4'b0010;
      constant      = 16'd18318;
      destination   = TO_P;
    end else if (is_radix5 & start[1]) begin
      next_multiply = 1'b1;
      next_operand  = 4'b1000;
      constant      = -16'sd15111;
      destination   = TO_Q23;
    end else if (is_radix3 & arrive1) begin
      next_multiply = 1'b1;
      next_operand  = 4'b1000;
      constant      = 16'd28378;
    end
  end

  ldm_idft_booth #(
    .DIGITS (8)
  ) u_constant_booth (
    .value    (constant),
    .negative (next_constant_negative),
    .single   (next_constant_single),
    .double   (next_constant_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply      <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply      <= next_multiply;
      product_valid <= multiply;
    end
  end

  always_ff @(posedge clk) begin
    multiply_destination <= destination;
    if (multiply) begin
      product_destination <= multiply_destination;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_constant
    logic [3:0]        operand_select;
    logic [7:0]        constant_negative;
    logic [7:0]        constant_single;
    logic [7:0]        constant_double;
    logic [17:0]       operand;
    logic [1:0][33:0]  terms;

    (* keep *) always_ff @(posedge clk) begin
      operand_select    <= next_operand;
      constant_negative <= next_constant_negative;
      constant_single   <= next_constant_single;
      constant_double   <= next_constant_double;
    end

    always_comb begin
      operand = '0;
      if (operand_select[FROM_PAIR]) begin
        operand = operand | 18'($signed(pair_difference[h]));
      end
      if (operand_select[FROM_SUM1]) begin
        operand = operand | sum1[h];
      end
      if (operand_select[FROM_SUM2]) begin
        operand = operand | sum2[h];
      end
      if (operand_select[FROM_SUM3]) begin
        operand = operand | sum3[h];
      end
    end

    ldm_idft_partial #(
      .DIGITS   (8),
      .IN_WIDTH (18),
      .WIDTH    (34),
      .OUTPUTS  (2)
    ) u_partial (
      .multiplicand (operand),
      .negative     (constant_negative),
      .single       (constant_single),
      .double       (constant_double),
      .addends      ('0),
      .result       (terms)
    );

    always_ff @(posedge clk) begin
      if (multiply) begin
        product_terms[h] <= terms;
      end
    end

    assign product[h] = product_terms[h][0] + product_terms[h][1];

    // Q2 is last used two cycles before Q3 arrives, so they share a register
    always_ff @(posedge clk) begin
      if (product_valid) begin
        case (product_destination)
          TO_P:    product_p[h]   <= product[h];
          TO_Q1:   product_q1[h]  <= product[h];
          default: product_q23[h] <= product[h];
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common terms
  // ---------------------------------------------------------------------------
  logic [33:0]      rounding;
  logic [1:0][33:0] base;
  logic [1:0][33:0] rotation;
  logic             rotation_load;

  // 2^(14 + shift) - 1, the half before the shift less one, and the mask of
  // the bits that the shift drops, both set for the stage
  logic [18:0] low_mask;

  always_ff @(posedge clk) begin
    rounding <= ~(34'h3_FFFF_FFFF << (14 + shift));
    low_mask <= ~(19'h7FFFF << (15 + shift));
  end

  assign rotation_load = start[2] | (start[4] & is_radix5);

  for (genvar h = 0; h < 2; h++) begin : g_common
    logic [33:0] sum_scaled;
    logic [33:0] rotation_term;
    logic [3:0]  rotation_subtract;
    logic [33:0] rotation_addend;
    logic [33:0] rotation_correction;

    // 32768 x0 - 8192 S for radix 5, 32768 x0 - 16384 (x1+x2) for radix 3
    assign sum_scaled = radix5_copy[h][FOR_BASE] ? (34'($signed(sum0[h])) <<< 13)
                                                 : (34'($signed(sum0[h])) <<< 14);

    always_ff @(posedge clk) begin
      if (start[1]) begin
        base[h] <= add3(34'($signed(latch2[h])) <<< 15, ~sum_scaled, rounding, 1'b1, 1'b0);
      end
    end

    // V = Q1 + Q2, then Q1 - Q3 for radix 5, and V = Q1 for radix 3. The
    // subtract flag has a copy for each half word of Q3 and of B2.
    for (genvar part = 0; part < 4; part++) begin : g_subtract
      (* keep *) always_ff @(posedge clk) begin
        rotation_subtract[part] <= start[3];
      end
    end

    // B2 still sits in sum3 at cycle 4, because the next butterfly's sums
    // are loaded at the end of that cycle
    assign rotation_term       = radix5_copy[h][FOR_ROTATION] ? product_q23[h] : '0;
    assign rotation_addend     = rotation_term
                               ^ {{17{rotation_subtract[1]}}, {17{rotation_subtract[0]}}};
    assign rotation_correction = {{17{rotation_subtract[3]}}, {17{rotation_subtract[2]}}}
                               & ~(34'($signed(sum3[h])) << 16);

    always_ff @(posedge clk) begin
      if (rotation_load) begin
        rotation[h] <= add3(product_q1[h], rotation_addend, rotation_correction,
                            rotation_subtract[0], rotation_subtract[0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output slots
  // ---------------------------------------------------------------------------
  // first term, one-hot
  localparam int FIRST_X0   = 0;
  localparam int FIRST_BASE = 1;
  localparam int FIRST_SUM0 = 2;
  localparam int FIRST_SUM1 = 3;

  // second term, one-hot, none when all are low
  localparam int SECOND_SUM0  = 0;
  localparam int SECOND_P     = 1;
  localparam int SECOND_SUM2  = 2;
  localparam int SECOND_JSUM3 = 3;

  logic [1:0] first_position;
  logic       first_block_end;
  logic [1:0] slot_position;
  logic       slot_block_end;
  logic [2:0] next_word;
  logic [3:0] next_first;
  logic [3:0] next_second;
  logic       next_second_negate;
  logic       next_rotation_used;
  logic       next_rotation_negate;
  logic [2:0] slot_word;
  logic       slot_final;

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

  //  radix  slot  first    second       third
  //  5      0     x0       +S           rounding
  //  5      1-4   base     +/-P         +/-jV
  //  3      0     x0       +S           rounding
  //  3      1-2   base     none         +/-jV
  //  4      0-3   a0, a1   +/-b0, jb1   rounding
  //  2      0-1   a0, a1   none         rounding
  always_comb begin
    next_first           = '0;
    next_second          = '0;
    next_second_negate   = 1'b0;
    next_rotation_used   = 1'b0;
    next_rotation_negate = 1'b0;
    if (is_radix5) begin
      if (next_index == 3'd0) begin
        next_first[FIRST_X0]    = 1'b1;
        next_second[SECOND_SUM0] = 1'b1;
      end else begin
        next_first[FIRST_BASE] = 1'b1;
        next_second[SECOND_P]  = 1'b1;
        next_second_negate     = (next_index == 3'd3) | (next_index == 3'd4);
        next_rotation_used     = 1'b1;
        next_rotation_negate   = (next_index == 3'd2) | (next_index == 3'd4);
      end
    end else if (is_radix3) begin
      if (next_index == 3'd0) begin
        next_first[FIRST_X0]     = 1'b1;
        next_second[SECOND_SUM0] = 1'b1;
      end else begin
        next_first[FIRST_BASE] = 1'b1;
        next_rotation_used     = 1'b1;
        next_rotation_negate   = next_index[1];
      end
    end else if (is_radix4) begin
      next_first[next_index[0] ? FIRST_SUM1 : FIRST_SUM0]       = 1'b1;
      next_second[next_index[0] ? SECOND_JSUM3 : SECOND_SUM2]   = 1'b1;
      next_second_negate = next_index[1];
    end else begin
      next_first[next_index[0] ? FIRST_SUM1 : FIRST_SUM0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    slot_word  <= next_word;
    slot_final <= (next_index == slot_count - 3'd1);
  end

  // The second term of the real half is j b1 = -b1.im for radix 4, so its
  // negation is the other way round there. The third term is j V, which is
  // -V.im for the real half and V.re for the imaginary half.
  logic [1:0]      next_second_negate_half;
  logic [1:0]      next_third_negate_half;
  logic            total_valid;
  logic [1:0][16:0] total_low;
  logic [1:0]       total_low_carry;
  logic [1:0][16:0] total_high_sum;
  logic [1:0][16:0] total_high_carry;
  tag_t             total_tag;

  assign next_second_negate_half[RE] = (next_second[SECOND_JSUM3] ^ next_second_negate)
                                     & (|next_second);
  assign next_second_negate_half[IM] = next_second_negate & (|next_second);
  assign next_third_negate_half[RE]  = next_rotation_used & ~next_rotation_negate;
  assign next_third_negate_half[IM]  = next_rotation_used & next_rotation_negate;

  for (genvar h = 0; h < 2; h++) begin : g_slot_sum
    logic [3:0]  first_select;
    logic [3:0]  second_select;
    logic        second_negate;
    logic [1:0]  rotation_used;
    logic        third_negate;
    logic [33:0] first_term;
    logic [33:0] second_value;
    logic [33:0] second_term;
    logic [33:0] third_term;
    logic [33:0] slot_sum;
    logic [33:0] slot_carry;
    logic [17:0] slot_low;

    for (genvar part = 0; part < 2; part++) begin : g_rotation_used
      (* keep *) always_ff @(posedge clk) begin
        rotation_used[part] <= next_rotation_used;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      first_select  <= next_first;
      second_select <= next_second;
      second_negate <= next_second_negate_half[h];
      third_negate  <= next_third_negate_half[h];
    end

    always_comb begin
      first_term = '0;
      if (first_select[FIRST_X0]) begin
        first_term = first_term | (34'($signed(latch2[h])) <<< 15);
      end
      if (first_select[FIRST_BASE]) begin
        first_term = first_term | base[h];
      end
      if (first_select[FIRST_SUM0]) begin
        first_term = first_term | scale(sum0[h]);
      end
      if (first_select[FIRST_SUM1]) begin
        first_term = first_term | scale(sum1[h]);
      end
    end

    // j times a value is (-im, re)
    always_comb begin
      second_value = '0;
      if (second_select[SECOND_SUM0]) begin
        second_value = second_value | scale(sum0[h]);
      end
      if (second_select[SECOND_P]) begin
        second_value = second_value | product_p[h];
      end
      if (second_select[SECOND_SUM2]) begin
        second_value = second_value | scale(sum2[h]);
      end
      if (second_select[SECOND_JSUM3]) begin
        second_value = second_value | scale(sum3[1-h]);
      end
    end

    assign second_term = second_value ^ {34{second_negate}};
    assign third_term  = {rotation_used[1] ? rotation[1-h][33:17] : rounding[33:17],
                          rotation_used[0] ? rotation[1-h][16:0] : rounding[16:0]}
                       ^ {34{third_negate}};

    // The +1 of each negated term enters as the free carry bit and carry-in.
    // The low 17 bits are added here and the high 17 bits in the next stage.
    assign slot_sum   = first_term ^ second_term ^ third_term;
    assign slot_carry = (((first_term & second_term) | (first_term & third_term)
                        | (second_term & third_term)) << 1) | 34'(second_negate);
    assign slot_low   = 18'((19'({slot_sum[16:0], third_negate})
                            + 19'({slot_carry[16:0], 1'b1})) >> 1);

    always_ff @(posedge clk) begin
      if (slot_valid) begin
        total_low[h]        <= slot_low[16:0];
        total_low_carry[h]  <= slot_low[17];
        total_high_sum[h]   <= slot_sum[33:17];
        total_high_carry[h] <= slot_carry[33:17];
      end
    end
  end

  // The tags move every cycle, so that an idle core shows the tag of an
  // empty slot rather than that of its last result.
  always_ff @(posedge clk) begin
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

  logic             shifted_valid;
  logic [1:0][18:0] shifted;
  logic [1:0]       shifted_up;
  tag_t             shifted_tag;
  logic             rounded_valid;
  point_t           rounded;
  tag_t             rounded_tag;

  for (genvar h = 0; h < 2; h++) begin : g_round
    logic [16:0]        total_high;
    logic signed [33:0] total;

    assign total_high = 17'(({total_high_sum[h], total_low_carry[h]}
                           + {total_high_carry[h], 1'b1}) >> 1);
    assign total      = {total_high, total_low[h]};

    always_ff @(posedge clk) begin
      if (total_valid) begin
        shifted[h]    <= 19'(total >>> (15 + shift_copy[h]));
        shifted_up[h] <= ~total[33] & ((total[18:0] & low_mask) == low_mask);
      end
    end

    always_ff @(posedge clk) begin
      if (shifted_valid) begin
        rounded[h] <= saturate(shifted[h], shifted_up[h]);
      end
    end
  end

  always_ff @(posedge clk) begin
    shifted_tag <= total_tag;
    rounded_tag <= shifted_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      shifted_valid <= total_valid;
      rounded_valid <= shifted_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle multiply
  // ---------------------------------------------------------------------------
  // re = yr wr - yi wi and im = yr wi + yi wr, each with 2^14 - 1 added. The
  // multiply cycle reduces the rows to three and the next one adds them. The
  // last stage multiplies by 32768, the single digit +2 at 4^7, which rounds
  // back to the input.
  localparam logic [32:0] TWIDDLE_ROUNDING = 33'h0_0000_3FFF;

  logic [7:0] twiddle_re_negative;
  logic [7:0] twiddle_re_single;
  logic [7:0] twiddle_re_double;
  logic [7:0] twiddle_im_negative;
  logic [7:0] twiddle_im_single;
  logic [7:0] twiddle_im_double;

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

  logic             partial_valid;
  tag_t             partial_tag;
  logic             twiddled_valid;
  logic [1:0][17:0] twiddled;
  tag_t             twiddled_tag;

  // Each half has its own copy of the digits of both twiddle parts. The real
  // half multiplies yi by -wi, so its copy holds the wi sign digits inverted.
  for (genvar h = 0; h < 2; h++) begin : g_twiddle
    logic [7:0]         weight_re_negative;
    logic [7:0]         weight_re_single;
    logic [7:0]         weight_re_double;
    logic [7:0]         weight_im_negative;
    logic [7:0]         weight_im_single;
    logic [7:0]         weight_im_double;
    logic [1:0][15:0]   multiplicand;
    logic [1:0][7:0]    negative;
    logic [1:0][7:0]    single;
    logic [1:0][7:0]    double;
    logic [2:0][32:0]   terms;
    logic [2:0][32:0]   partial;
    logic [1:0][32:0]   final_pair;
    logic signed [32:0] weighted;
    logic signed [32:0] weighted_up;

    logic [1:0]         weight_last;

    for (genvar part = 0; part < 2; part++) begin : g_last
      (* keep *) always_ff @(posedge clk) begin
        weight_last[part] <= last_stage;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (shifted_valid) begin
        if (weight_last[RE]) begin
          weight_re_negative <= '0;
          weight_re_single   <= '0;
          weight_re_double   <= 8'b1000_0000;
        end else begin
          weight_re_negative <= twiddle_re_negative;
          weight_re_single   <= twiddle_re_single;
          weight_re_double   <= twiddle_re_double;
        end
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (shifted_valid) begin
        if (weight_last[IM]) begin
          weight_im_negative <= (h == RE) ? '1 : '0;
          weight_im_single   <= '0;
          weight_im_double   <= '0;
        end else begin
          weight_im_negative <= (h == RE) ? ~twiddle_im_negative : twiddle_im_negative;
          weight_im_single   <= twiddle_im_single;
          weight_im_double   <= twiddle_im_double;
        end
      end
    end

    // product 0 takes yr and product 1 takes yi
    assign multiplicand = rounded;

    if (h == RE) begin : g_real
      assign negative = {weight_im_negative, weight_re_negative};
      assign single   = {weight_im_single, weight_re_single};
      assign double   = {weight_im_double, weight_re_double};
    end else begin : g_imaginary
      assign negative = {weight_re_negative, weight_im_negative};
      assign single   = {weight_re_single, weight_im_single};
      assign double   = {weight_re_double, weight_im_double};
    end

    ldm_idft_partial #(
      .DIGITS   (8),
      .IN_WIDTH (16),
      .PRODUCTS (2),
      .WIDTH    (33),
      .OUTPUTS  (3),
      .CONSTANT (TWIDDLE_ROUNDING)
    ) u_partial (
      .multiplicand (multiplicand),
      .negative     (negative),
      .single       (single),
      .double       (double),
      .addends      ('0),
      .result       (terms)
    );

    always_ff @(posedge clk) begin
      if (rounded_valid) begin
        partial <= terms;
      end
    end

    assign final_pair[0] = partial[0] ^ partial[1] ^ partial[2];
    assign final_pair[1] = ((partial[0] & partial[1]) | (partial[0] & partial[2])
                          | (partial[1] & partial[2])) << 1;

    // The round-up of a result that is not negative is the +1 of a second
    // sum, which keeps the increment off the path into the assembly buffer.
    assign weighted    = final_pair[0] + final_pair[1];
    assign weighted_up = final_pair[0] + final_pair[1] + 33'd1;

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        twiddled[h] <= weighted[32] ? 18'(weighted >>> 15) : 18'(weighted_up >>> 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_tag  <= rounded_tag;
    twiddled_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid  <= 1'b0;
      twiddled_valid <= 1'b0;
    end else begin
      partial_valid  <= rounded_valid;
      twiddled_valid <= partial_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return 16'(value);
    end
  endfunction

  assign out_valid        = twiddled_valid;
  assign out_point[15:0]  = clamp(twiddled[RE]);
  assign out_point[31:16] = clamp(twiddled[IM]);
  assign out_word         = twiddled_tag.word;
  assign out_position     = twiddled_tag.position;
  assign out_block_end    = twiddled_valid & twiddled_tag.block_end;
  assign out_final        = twiddled_valid & twiddled_tag.final_slot;

  // The last slot is stored FIRST_STORE + slots - 1 cycles after the last
  // input, which is BFLY_LATENCY for radix 5.
  always_ff @(posedge clk) begin
    if (!rst && out_valid && out_final) begin
      assert (start[FIRST_STORE + int'(slot_count) - 2])
        else $error("butterfly result out of step with BFLY_LATENCY");
    end
  end

endmodule
