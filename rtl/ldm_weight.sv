// ============================================================================
// ldm_weight.sv : LLR gain and threshold step per layer symbol
// ============================================================================

module ldm_weight
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  job_t        job,

  output logic        gain_valid,
  input  logic        gain_pop,
  output logic [15:0] gain_mant,
  output logic [6:0]  gain_shift,
  output logic [13:0] gain_step,

  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // round(2^22 / (64 + i)), and 32768 at i = 64
  function automatic logic [16:0] seed(input logic [6:0] index);
    case (index)
      7'd0:    seed = 17'd65536;
      7'd1:    seed = 17'd64528;
      7'd2:    seed = 17'd63550;
      7'd3:    seed = 17'd62602;
      7'd4:    seed = 17'd61681;
      7'd5:    seed = 17'd60787;
      7'd6:    seed = 17'd59919;
      7'd7:    seed = 17'd59075;
      7'd8:    seed = 17'd58254;
      7'd9:    seed = 17'd57456;
      7'd10:   seed = 17'd56680;
      7'd11:   seed = 17'd55924;
      7'd12:   seed = 17'd55188;
      7'd13:   seed = 17'd54471;
      7'd14:   seed = 17'd53773;
      7'd15:   seed = 17'd53092;
      7'd16:   seed = 17'd52429;
      7'd17:   seed = 17'd51782;
      7'd18:   seed = 17'd51150;
      7'd19:   seed = 17'd50534;
      7'd20:   seed = 17'd49932;
      7'd21:   seed = 17'd49345;
      7'd22:   seed = 17'd48771;
      7'd23:   seed = 17'd48210;
      7'd24:   seed = 17'd47663;
      7'd25:   seed = 17'd47127;
      7'd26:   seed = 17'd46603;
      7'd27:   seed = 17'd46091;
      7'd28:   seed = 17'd45590;
      7'd29:   seed = 17'd45100;
      7'd30:   seed = 17'd44620;
      7'd31:   seed = 17'd44151;
      7'd32:   seed = 17'd43691;
      7'd33:   seed = 17'd43240;
      7'd34:   seed = 17'd42799;
      7'd35:   seed = 17'd42367;
      7'd36:   seed = 17'd41943;
      7'd37:   seed = 17'd41528;
      7'd38:   seed = 17'd41121;
      7'd39:   seed = 17'd40721;
      7'd40:   seed = 17'd40330;
      7'd41:   seed = 17'd39946;
      7'd42:   seed = 17'd39569;
      7'd43:   seed = 17'd39199;
      7'd44:   seed = 17'd38836;
      7'd45:   seed = 17'd38480;
      7'd46:   seed = 17'd38130;
      7'd47:   seed = 17'd37787;
      7'd48:   seed = 17'd37449;
      7'd49:   seed = 17'd37118;
      7'd50:   seed = 17'd36792;
      7'd51:   seed = 17'd36472;
      7'd52:   seed = 17'd36158;
      7'd53:   seed = 17'd35849;
      7'd54:   seed = 17'd35545;
      7'd55:   seed = 17'd35246;
      7'd56:   seed = 17'd34953;
      7'd57:   seed = 17'd34664;
      7'd58:   seed = 17'd34380;
      7'd59:   seed = 17'd34100;
      7'd60:   seed = 17'd33825;
      7'd61:   seed = 17'd33554;
      7'd62:   seed = 17'd33288;
      7'd63:   seed = 17'd33026;
      default: seed = 17'd32768;
    endcase
  endfunction

  // round(16384 A_m) and round(131072 A_m^2), m = qm_code + 1
  function automatic logic [13:0] amplitude(input logic [1:0] qm_code);
    case (qm_code)
      2'd0:    amplitude = 14'd11585;
      2'd1:    amplitude = 14'd5181;
      2'd2:    amplitude = 14'd2528;
      default: amplitude = 14'd1257;
    endcase
  endfunction

  function automatic logic [16:0] step_scale(input logic [1:0] qm_code);
    case (qm_code)
      2'd0:    step_scale = 17'd65536;
      2'd1:    step_scale = 17'd13107;
      2'd2:    step_scale = 17'd3121;
      default: step_scale = 17'd771;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------
  // An entry is taken at start and freed at gain_pop. The computation works
  // on the entries in order, so a start may arrive while the previous job is
  // still being computed.
  logic [1:0]       occupied;
  logic [1:0]       done;
  logic             head;
  logic             tail;
  logic             work;
  logic [1:0][18:0] entry_err_sum;
  logic [1:0][5:0]  entry_size;
  logic [1:0][1:0]  entry_qm_code;
  logic [1:0][15:0] entry_mant;
  logic [1:0][6:0]  entry_shift;
  logic [1:0][13:0] entry_step;

  logic             finish;
  logic [15:0]      result_mant;
  logic [6:0]       result_shift;
  logic [13:0]      result_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      done     <= '0;
      head     <= 1'b0;
      tail     <= 1'b0;
      work     <= 1'b0;
    end else begin
      if (start) begin
        occupied[tail] <= 1'b1;
        done[tail]     <= 1'b0;
        tail           <= ~tail;
      end

      if (finish) begin
        done[work] <= 1'b1;
        work       <= ~work;
      end

      if (gain_pop) begin
        occupied[head] <= 1'b0;
        head           <= ~head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_err_sum[tail] <= job.err_sum;
      entry_size[tail]    <= job.size_idx;
      entry_qm_code[tail] <= job.qm_code;
    end

    if (finish) begin
      entry_mant[work]  <= result_mant;
      entry_shift[work] <= result_shift;
      entry_step[work]  <= result_step;
    end
  end

  assign gain_valid = occupied[head] & done[head];
  assign gain_mant  = entry_mant[head];
  assign gain_shift = entry_shift[head];
  assign gain_step  = entry_step[head];

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // One shift-and-add multiplier serves every product. The narrow operand is
  // the multiplicand, so that the adder is 19 bits wide, and the wide operand
  // is shifted through the low half of the product register. An n-step
  // product ends at bit 35 - n. The state is also held one-hot in phase,
  // and the last multiply step in a register, so that the datapath selects
  // come straight from flops.
  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    SEED,
    SLOPE,
    MULTIPLY_FRACTION,
    ROUND_FRACTION,
    RECIPROCAL,
    MULTIPLY_SQRT,
    MULTIPLY_AMPLITUDE,
    MANTISSA,
    MULTIPLY_SIZE,
    MULTIPLY_STEP,
    SCALE_STEP,
    ROUND_STEP
  } state_t;

  localparam int STATES = 14;

  state_t             state;
  state_t             state_next;
  logic [STATES-1:0]  phase;
  logic [5:0]         count;
  logic               last_step;
  logic [18:0]        normal;
  logic [4:0]         exponent;
  logic [5:0]         size_idx;
  logic [1:0]         qm_code;
  logic [16:0]        base;
  logic [16:0]        base_after;
  logic [10:0]        size_points;
  logic [17:0]        size_sqrt;
  logic [11:0]        rounded;
  logic [16:0]        reciprocal;
  logic [17:0]        multiplicand;
  logic [53:0]        product;
  logic [18:0]        partial;
  logic [53:0]        stepped;
  logic [2:0]         msb_offset;
  size_t              size;

  assign size     = size_info(size_idx);
  assign partial  = product[53:35] + (product[0] ? {1'b0, multiplicand} : 19'd0);
  assign stepped  = {1'b0, partial, product[34:1]};
  assign finish   = phase[ROUND_STEP];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (occupied[work] && !done[work]) begin
          state_next = NORMALIZE;
        end
      end
      NORMALIZE: begin
        if (normal[18]) begin
          state_next = SEED;
        end
      end
      SEED: begin
        state_next = SLOPE;
      end
      SLOPE: begin
        state_next = MULTIPLY_FRACTION;
      end
      MULTIPLY_FRACTION: begin
        if (last_step) begin
          state_next = ROUND_FRACTION;
        end
      end
      ROUND_FRACTION: begin
        state_next = RECIPROCAL;
      end
      RECIPROCAL: begin
        state_next = MULTIPLY_SQRT;
      end
      MULTIPLY_SQRT: begin
        if (last_step) begin
          state_next = MULTIPLY_AMPLITUDE;
        end
      end
      MULTIPLY_AMPLITUDE: begin
        if (last_step) begin
          state_next = MANTISSA;
        end
      end
      MANTISSA: begin
        state_next = MULTIPLY_SIZE;
      end
      MULTIPLY_SIZE: begin
        if (last_step) begin
          state_next = MULTIPLY_STEP;
        end
      end
      MULTIPLY_STEP: begin
        if (last_step) begin
          state_next = SCALE_STEP;
        end
      end
      SCALE_STEP: begin
        if (count == 6'd0) begin
          state_next = ROUND_STEP;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= STATES'(1) << IDLE;
    end else begin
      state <= state_next;
      phase <= STATES'(1) << state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  // prod has 40 to 47 bits for every size, order and sum, so b = 40 + msb_offset
  always_comb begin
    msb_offset = 3'd0;
    for (int b = 41; b < 48; b++) begin
      if (product[b - 1]) begin
        msb_offset = 3'(b - 40);
      end
    end
  end

  // D = min(16383, (t + 1) / 2) with t = N DA R / 2^(21 + k)
  assign result_step = (product[25:0] >= 26'd32767) ? 14'd16383 : 14'((product[25:0] + 26'd1) >> 1);

  // The product register takes one of its sources through an AND-OR of
  // phase bits, not a priority chain.
  logic        stepping;
  logic        handover;
  logic [53:0] product_next;

  assign stepping = phase[MULTIPLY_FRACTION] | phase[MULTIPLY_AMPLITUDE]
                  | (~last_step & (phase[MULTIPLY_SQRT] | phase[MULTIPLY_SIZE] | phase[MULTIPLY_STEP]));
  assign handover = (phase[SCALE_STEP] & (count != 6'd0));

  always_comb begin
    product_next = ({54{stepping}}                           & stepped)
                 | ({54{phase[SLOPE]}}                       & {42'd0, normal[11:0]})
                 | ({54{phase[RECIPROCAL]}}                  & {36'd0, size_sqrt})
                 | ({54{phase[MULTIPLY_SQRT] & last_step}}   & {19'd0, stepped[51:17]})
                 | ({54{phase[MANTISSA]}}                    & {37'd0, step_scale(qm_code)})
                 | ({54{phase[MULTIPLY_SIZE] & last_step}}   & {26'd0, stepped[45:18]})
                 | ({54{phase[MULTIPLY_STEP] & last_step}}   & {28'd0, stepped[53:28]})
                 | ({54{handover}}                           & {1'b0, product[53:1]});
  end

  always_ff @(posedge clk) begin
    if (phase[SLOPE] || phase[RECIPROCAL] || phase[MANTISSA] || stepping || handover
        || ((phase[MULTIPLY_SQRT] || phase[MULTIPLY_SIZE] || phase[MULTIPLY_STEP]) && last_step)) begin
      product <= product_next;
    end
  end

  // a multiply step that loads count with n makes the step n - 1 cycles on
  // the last one
  always_ff @(posedge clk) begin
    unique case (1'b1)
      phase[IDLE]: begin
        normal   <= (entry_err_sum[work] == 19'd0) ? 19'd1 : entry_err_sum[work];
        exponent <= 5'd18;
        size_idx <= entry_size[work];
        qm_code  <= entry_qm_code[work];
      end

      // u = esum 2^(18 - k)
      phase[NORMALIZE]: begin
        if (!normal[18]) begin
          normal   <= {normal[17:0], 1'b0};
          exponent <= exponent - 5'd1;
        end
        size_points <= size.n_points;
        size_sqrt   <= size.sqrt_n;
      end

      // T0[i] and T0[i + 1]
      phase[SEED]: begin
        base       <= seed({1'b0, normal[17:12]});
        base_after <= seed({1'b0, normal[17:12]} + 7'd1);
      end

      phase[SLOPE]: begin
        multiplicand <= {8'd0, 10'(base - base_after)};
        count        <= 6'd12;
        last_step    <= 1'b0;
      end

      phase[MULTIPLY_FRACTION]: begin
        count     <= count - 6'd1;
        last_step <= (count == 6'd2);
      end

      phase[ROUND_FRACTION]: begin
        rounded <= 12'((product[44:23] + 22'd2048) >> 12);
      end

      phase[RECIPROCAL]: begin
        reciprocal   <= base - {5'd0, rounded};
        multiplicand <= {1'b0, base - {5'd0, rounded}};
        count        <= 6'd18;
        last_step    <= 1'b0;
      end

      phase[MULTIPLY_SQRT]: begin
        if (last_step) begin
          multiplicand <= {4'd0, amplitude(qm_code)};
          count        <= 6'd35;
          last_step    <= 1'b0;
        end else begin
          count     <= count - 6'd1;
          last_step <= (count == 6'd2);
        end
      end

      phase[MULTIPLY_AMPLITUDE]: begin
        count     <= count - 6'd1;
        last_step <= (count == 6'd2);
      end

      phase[MANTISSA]: begin
        result_mant  <= product[7'd39 + 7'(msb_offset) -: 16];
        result_shift <= 7'(7'd20 + {2'd0, exponent} - {4'd0, msb_offset});
        multiplicand <= {7'd0, size_points};
        count        <= 6'd17;
        last_step    <= 1'b0;
      end

      phase[MULTIPLY_SIZE]: begin
        if (last_step) begin
          multiplicand <= {1'b0, reciprocal};
          count        <= 6'd28;
          last_step    <= 1'b0;
        end else begin
          count     <= count - 6'd1;
          last_step <= (count == 6'd2);
        end
      end

      // N DA R ends at bit 7, so a shift of 28 + k leaves t
      phase[MULTIPLY_STEP]: begin
        if (last_step) begin
          count   <= {1'b0, exponent};
        end else begin
          count     <= count - 6'd1;
          last_step <= (count == 6'd2);
        end
      end

      phase[SCALE_STEP]: begin
        if (count != 6'd0) begin
          count   <= count - 6'd1;
        end
      end

      default: begin
      end
    endcase
  end

  assign busy = (state != IDLE) | (|occupied);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // at most two layer symbols are between stage 1 and their drain
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && (&occupied) && !gain_pop));
      assert (!(gain_pop && !gain_valid));
    end
  end

endmodule
