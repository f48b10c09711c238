// ============================================================================
// ldm_idft_index.sv : twiddle indices of one stage, one per cycle
// ============================================================================

module ldm_idft_index
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // the first indices are on the outputs three cycles after start
  input  logic        start,

  // stage settings
  input  logic [1:0]  radix,
  input  logic [2:0]  radix_count,
  input  logic [10:0] points,
  input  logic [9:0]  half_points,
  input  logic [10:0] stride,
  input  logic [10:0] span,
  input  logic        twiddle_odd,
  input  logic [10:0] digit_step,
  input  logic [9:0]  digit_period,
  input  logic [10:0] slot_step,
  input  logic [10:0] slot_step3,
  input  logic [10:0] slot_step_minus2,

  // e = (k div r') r' f mod N for the butterflies m and m + 1
  output logic [10:0] index_lower,
  output logic [10:0] index_upper
);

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
  // Counters
  // ---------------------------------------------------------------------------
  // N is copied next to the adders that reduce by it. It is set with the
  // job, several cycles before the first start.
  logic [10:0] modulus;

  always_ff @(posedge clk) begin
    modulus <= points;
  end

  // With d = k div r' times r', e = d l + t d L(q-1). The digit term d l and
  // the slot term d L(q-1) are kept modulo N and grow each time d steps.
  logic        active;
  logic [9:0]  count;
  logic [2:0]  slot;
  logic [10:0] element;
  logic [9:0]  digit_count;
  logic [10:0] column;
  logic [10:0] digit_term;
  logic [10:0] digit_increment;
  logic [10:0] slot_term;
  logic [10:0] slot_term3;
  logic [10:0] slot_term_minus2;
  logic        slot_last;
  logic        digit_next;
  logic [2:0]  column_next;
  logic [2:0]  slot_next;
  logic [10:0] element_next;
  logic [9:0]  digit_count_next;

  // The three conditions are registered from the next counter values. The
  // column flag selects between a reset and a sum in about 70 registers,
  // so it has three copies (counters, digit term and slot terms).
  localparam int FOR_COUNTERS = 0;
  localparam int FOR_DIGIT    = 1;
  localparam int FOR_SLOTS    = 2;

  always_comb begin
    slot_next        = slot;
    element_next     = element;
    digit_count_next = digit_count;
    if (start) begin
      slot_next        = '0;
      element_next     = '0;
      digit_count_next = '0;
    end else if (active) begin
      slot_next = slot_last ? 3'd0 : slot + 3'd1;
      if (slot_last) begin
        if (column_next[FOR_COUNTERS]) begin
          element_next     = '0;
          digit_count_next = '0;
        end else begin
          element_next = element + 11'd2;
          if (digit_next) begin
            digit_count_next = '0;
          end else begin
            digit_count_next = digit_count + 10'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_last  <= (slot_next == radix_count - 3'd1);
    digit_next <= (digit_count_next == digit_period - 10'd1);
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_column
    (* keep *) always_ff @(posedge clk) begin
      column_next[copy] <= (element_next + 11'd2 == stride);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (count == half_points - 10'd1) begin
      active <= 1'b0;
    end
  end

  // start is folded into the enable, so that synthesis can gate these
  // registers
  always_ff @(posedge clk) begin
    if (start | active) begin
      if (start) begin
        count            <= '0;
        slot             <= '0;
        element          <= '0;
        digit_count      <= '0;
        column           <= '0;
        digit_term       <= '0;
        digit_increment  <= '0;
        slot_term        <= '0;
        slot_term3       <= '0;
        slot_term_minus2 <= '0;
      end else begin
        count       <= count + 10'd1;
        slot        <= slot_next;
        element     <= element_next;
        digit_count <= digit_count_next;

        if (slot_last) begin
          if (column_next[FOR_COUNTERS]) begin
            column          <= column + 11'd1;
            digit_increment <= modulo_add(digit_increment, digit_step, modulus);
          end

          if (column_next[FOR_DIGIT]) begin
            digit_term <= '0;
          end else if (digit_next) begin
            digit_term <= modulo_add(digit_term, digit_increment, modulus);
          end

          if (column_next[FOR_SLOTS]) begin
            slot_term        <= '0;
            slot_term3       <= '0;
            slot_term_minus2 <= '0;
          end else if (digit_next) begin
            slot_term        <= modulo_add(slot_term, slot_step, modulus);
            slot_term3       <= modulo_add(slot_term3, slot_step3, modulus);
            slot_term_minus2 <= modulo_add(slot_term_minus2, slot_step_minus2, modulus);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Indices
  // ---------------------------------------------------------------------------
  // radix 5 steps through the slots t = 0, 1, 4, 2, 3
  logic [10:0] slot_delta;
  logic [10:0] lower;
  logic [10:0] frequency;

  always_comb begin
    slot_delta = slot_term;
    if (radix == RADIX5) begin
      case (slot)
        3'd2:    slot_delta = slot_term3;
        3'd3:    slot_delta = slot_term_minus2;
        default: slot_delta = slot_term;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      lower     <= digit_term;
      frequency <= column;
    end else begin
      lower     <= modulo_add(lower, slot_delta, modulus);
      frequency <= frequency + span;
    end
  end

  // in the second-to-last stage r' is 1, so butterfly m + 1 has d + 1
  always_ff @(posedge clk) begin
    index_lower <= lower;
    index_upper <= twiddle_odd ? modulo_add(lower, frequency, modulus) : lower;
  end

endmodule
