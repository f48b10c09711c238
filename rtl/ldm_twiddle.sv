// ============================================================================
// ldm_twiddle.sv : twiddle generator from phase step and index
// ============================================================================

module ldm_twiddle #(
  parameter int LATENCY = 6
) (
  input  logic               clk,
  input  logic [10:0]        index,
  input  logic [31:0]        step,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  if (LATENCY != 6) begin : g_latency_check
    $error("ldm_twiddle has a latency of 6 cycles");
  end

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------
  // The multiply cycle reduces the rows to three and the next cycle adds
  // them, so that both hold about the same depth. Half an index step in the
  // constant row rounds the phase to the nearest index.
  logic [5:0]       index_negative;
  logic [5:0]       index_single;
  logic [5:0]       index_double;
  logic [2:0][31:0] phase_terms;
  logic [2:0][31:0] phase_rows;
  logic [1:0][31:0] phase_pair;
  logic [15:0]      turn;

  ldm_idft_booth #(
    .DIGITS (6)
  ) u_index_booth (
    .value    ({1'b0, index}),
    .negative (index_negative),
    .single   (index_single),
    .double   (index_double)
  );

  ldm_idft_partial #(
    .DIGITS   (6),
    .IN_WIDTH (32),
    .WIDTH    (32),
    .OUTPUTS  (3),
    .CONSTANT (32'h0000_8000)
  ) u_phase_partial (
    .multiplicand (step),
    .negative     (index_negative),
    .single       (index_single),
    .double       (index_double),
    .addends      ('0),
    .result       (phase_terms)
  );

  always_ff @(posedge clk) begin
    phase_rows <= phase_terms;
  end

  assign phase_pair[0] = phase_rows[0] ^ phase_rows[1] ^ phase_rows[2];
  assign phase_pair[1] = ((phase_rows[0] & phase_rows[1]) | (phase_rows[0] & phase_rows[2])
                        | (phase_rows[1] & phase_rows[2])) << 1;

  always_ff @(posedge clk) begin
    turn <= 16'((phase_pair[0] + phase_pair[1]) >> 16);
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  logic [29:0] coarse;
  logic [10:0] fine;
  logic [4:0]  fine_negative;
  logic [4:0]  fine_single;
  logic [4:0]  fine_double;
  logic [14:0] coarse_re;
  logic [14:0] coarse_im;
  logic [1:0]  fine_deficit;
  logic [1:0][4:0] sine_negative;
  logic [1:0][4:0] sine_single;
  logic [1:0][4:0] sine_double;
  logic [1:0]  quadrant;

  // tables written by tests/unit/idft/twiddle_tables.py
  always_comb begin
    case (turn[13:7])
      7'd0:    coarse = {15'd32767, 15'd0};
      7'd1:    coarse = {15'd32765, 15'd402};
      7'd2:    coarse = {15'd32757, 15'd804};
      7'd3:    coarse = {15'd32745, 15'd1206};
      7'd4:    coarse = {15'd32728, 15'd1608};
      7'd5:    coarse = {15'd32705, 15'd2009};
      7'd6:    coarse = {15'd32678, 15'd2410};
      7'd7:    coarse = {15'd32646, 15'd2811};
      7'd8:    coarse = {15'd32609, 15'd3212};
      7'd9:    coarse = {15'd32567, 15'd3612};
      7'd10:   coarse = {15'd32521, 15'd4011};
      7'd11:   coarse = {15'd32469, 15'd4410};
      7'd12:   coarse = {15'd32412, 15'd4808};
      7'd13:   coarse = {15'd32351, 15'd5205};
      7'd14:   coarse = {15'd32285, 15'd5602};
      7'd15:   coarse = {15'd32213, 15'd5998};
      7'd16:   coarse = {15'd32137, 15'd6393};
      7'd17:   coarse = {15'd32057, 15'd6786};
      7'd18:   coarse = {15'd31971, 15'd7179};
      7'd19:   coarse = {15'd31880, 15'd7571};
      7'd20:   coarse = {15'd31785, 15'd7962};
      7'd21:   coarse = {15'd31685, 15'd8351};
      7'd22:   coarse = {15'd31580, 15'd8739};
      7'd23:   coarse = {15'd31470, 15'd9126};
      7'd24:   coarse = {15'd31356, 15'd9512};
      7'd25:   coarse = {15'd31237, 15'd9896};
      7'd26:   coarse = {15'd31113, 15'd10278};
      7'd27:   coarse = {15'd30985, 15'd10659};
      7'd28:   coarse = {15'd30852, 15'd11039};
      7'd29:   coarse = {15'd30714, 15'd11417};
      7'd30:   coarse = {15'd30571, 15'd11793};
      7'd31:   coarse = {15'd30424, 15'd12167};
      7'd32:   coarse = {15'd30273, 15'd12539};
      7'd33:   coarse = {15'd30117, 15'd12910};
      7'd34:   coarse = {15'd29956, 15'd13279};
      7'd35:   coarse = {15'd29791, 15'd13645};
      7'd36:   coarse = {15'd29621, 15'd14010};
      7'd37:   coarse = {15'd29447, 15'd14372};
      7'd38:   coarse = {15'd29268, 15'd14732};
      7'd39:   coarse = {15'd29085, 15'd15090};
      7'd40:   coarse = {15'd28898, 15'd15446};
      7'd41:   coarse = {15'd28706, 15'd15800};
      7'd42:   coarse = {15'd28510, 15'd16151};
      7'd43:   coarse = {15'd28310, 15'd16499};
      7'd44:   coarse = {15'd28105, 15'd16846};
      7'd45:   coarse = {15'd27896, 15'd17189};
      7'd46:   coarse = {15'd27683, 15'd17530};
      7'd47:   coarse = {15'd27466, 15'd17869};
      7'd48:   coarse = {15'd27245, 15'd18204};
      7'd49:   coarse = {15'd27019, 15'd18537};
      7'd50:   coarse = {15'd26790, 15'd18868};
      7'd51:   coarse = {15'd26556, 15'd19195};
      7'd52:   coarse = {15'd26319, 15'd19519};
      7'd53:   coarse = {15'd26077, 15'd19841};
      7'd54:   coarse = {15'd25832, 15'd20159};
      7'd55:   coarse = {15'd25582, 15'd20475};
      7'd56:   coarse = {15'd25329, 15'd20787};
      7'd57:   coarse = {15'd25072, 15'd21096};
      7'd58:   coarse = {15'd24811, 15'd21403};
      7'd59:   coarse = {15'd24547, 15'd21705};
      7'd60:   coarse = {15'd24279, 15'd22005};
      7'd61:   coarse = {15'd24007, 15'd22301};
      7'd62:   coarse = {15'd23731, 15'd22594};
      7'd63:   coarse = {15'd23452, 15'd22884};
      7'd64:   coarse = {15'd23170, 15'd23170};
      7'd65:   coarse = {15'd22884, 15'd23452};
      7'd66:   coarse = {15'd22594, 15'd23731};
      7'd67:   coarse = {15'd22301, 15'd24007};
      7'd68:   coarse = {15'd22005, 15'd24279};
      7'd69:   coarse = {15'd21705, 15'd24547};
      7'd70:   coarse = {15'd21403, 15'd24811};
      7'd71:   coarse = {15'd21096, 15'd25072};
      7'd72:   coarse = {15'd20787, 15'd25329};
      7'd73:   coarse = {15'd20475, 15'd25582};
      7'd74:   coarse = {15'd20159, 15'd25832};
      7'd75:   coarse = {15'd19841, 15'd26077};
      7'd76:   coarse = {15'd19519, 15'd26319};
      7'd77:   coarse = {15'd19195, 15'd26556};
      7'd78:   coarse = {15'd18868, 15'd26790};
      7'd79:   coarse = {15'd18537, 15'd27019};
      7'd80:   coarse = {15'd18204, 15'd27245};
      7'd81:   coarse = {15'd17869, 15'd27466};
      7'd82:   coarse = {15'd17530, 15'd27683};
      7'd83:   coarse = {15'd17189, 15'd27896};
      7'd84:   coarse = {15'd16846, 15'd28105};
      7'd85:   coarse = {15'd16499, 15'd28310};
      7'd86:   coarse = {15'd16151, 15'd28510};
      7'd87:   coarse = {15'd15800, 15'd28706};
      7'd88:   coarse = {15'd15446, 15'd28898};
      7'd89:   coarse = {15'd15090, 15'd29085};
      7'd90:   coarse = {15'd14732, 15'd29268};
      7'd91:   coarse = {15'd14372, 15'd29447};
      7'd92:   coarse = {15'd14010, 15'd29621};
      7'd93:   coarse = {15'd13645, 15'd29791};
      7'd94:   coarse = {15'd13279, 15'd29956};
      7'd95:   coarse = {15'd12910, 15'd30117};
      7'd96:   coarse = {15'd12539, 15'd30273};
      7'd97:   coarse = {15'd12167, 15'd30424};
      7'd98:   coarse = {15'd11793, 15'd30571};
      7'd99:   coarse = {15'd11417, 15'd30714};
      7'd100:  coarse = {15'd11039, 15'd30852};
      7'd101:  coarse = {15'd10659, 15'd30985};
      7'd102:  coarse = {15'd10278, 15'd31113};
      7'd103:  coarse = {15'd9896, 15'd31237};
      7'd104:  coarse = {15'd9512, 15'd31356};
      7'd105:  coarse = {15'd9126, 15'd31470};
      7'd106:  coarse = {15'd8739, 15'd31580};
      7'd107:  coarse = {15'd8351, 15'd31685};
      7'd108:  coarse = {15'd7962, 15'd31785};
      7'd109:  coarse = {15'd7571, 15'd31880};
      7'd110:  coarse = {15'd7179, 15'd31971};
      7'd111:  coarse = {15'd6786, 15'd32057};
      7'd112:  coarse = {15'd6393, 15'd32137};
      7'd113:  coarse = {15'd5998, 15'd32213};
      7'd114:  coarse = {15'd5602, 15'd32285};
      7'd115:  coarse = {15'd5205, 15'd32351};
      7'd116:  coarse = {15'd4808, 15'd32412};
      7'd117:  coarse = {15'd4410, 15'd32469};
      7'd118:  coarse = {15'd4011, 15'd32521};
      7'd119:  coarse = {15'd3612, 15'd32567};
      7'd120:  coarse = {15'd3212, 15'd32609};
      7'd121:  coarse = {15'd2811, 15'd32646};
      7'd122:  coarse = {15'd2410, 15'd32678};
      7'd123:  coarse = {15'd2009, 15'd32705};
      7'd124:  coarse = {15'd1608, 15'd32728};
      7'd125:  coarse = {15'd1206, 15'd32745};
      7'd126:  coarse = {15'd804, 15'd32757};
      7'd127:  coarse = {15'd402, 15'd32765};
      default: coarse = '0;
    endcase
  end

  always_comb begin
    case (turn[6:0])
      7'd0:    fine = {2'd0, 9'd0};
      7'd1:    fine = {2'd0, 9'd3};
      7'd2:    fine = {2'd0, 9'd6};
      7'd3:    fine = {2'd0, 9'd9};
      7'd4:    fine = {2'd0, 9'd13};
      7'd5:    fine = {2'd0, 9'd16};
      7'd6:    fine = {2'd0, 9'd19};
      7'd7:    fine = {2'd0, 9'd22};
      7'd8:    fine = {2'd0, 9'd25};
      7'd9:    fine = {2'd0, 9'd28};
      7'd10:   fine = {2'd0, 9'd31};
      7'd11:   fine = {2'd0, 9'd35};
      7'd12:   fine = {2'd0, 9'd38};
      7'd13:   fine = {2'd0, 9'd41};
      7'd14:   fine = {2'd0, 9'd44};
      7'd15:   fine = {2'd0, 9'd47};
      7'd16:   fine = {2'd0, 9'd50};
      7'd17:   fine = {2'd0, 9'd53};
      7'd18:   fine = {2'd0, 9'd57};
      7'd19:   fine = {2'd0, 9'd60};
      7'd20:   fine = {2'd0, 9'd63};
      7'd21:   fine = {2'd0, 9'd66};
      7'd22:   fine = {2'd0, 9'd69};
      7'd23:   fine = {2'd0, 9'd72};
      7'd24:   fine = {2'd0, 9'd75};
      7'd25:   fine = {2'd0, 9'd79};
      7'd26:   fine = {2'd0, 9'd82};
      7'd27:   fine = {2'd0, 9'd85};
      7'd28:   fine = {2'd0, 9'd88};
      7'd29:   fine = {2'd0, 9'd91};
      7'd30:   fine = {2'd0, 9'd94};
      7'd31:   fine = {2'd0, 9'd97};
      7'd32:   fine = {2'd0, 9'd101};
      7'd33:   fine = {2'd0, 9'd104};
      7'd34:   fine = {2'd0, 9'd107};
      7'd35:   fine = {2'd0, 9'd110};
      7'd36:   fine = {2'd0, 9'd113};
      7'd37:   fine = {2'd0, 9'd116};
      7'd38:   fine = {2'd0, 9'd119};
      7'd39:   fine = {2'd0, 9'd123};
      7'd40:   fine = {2'd0, 9'd126};
      7'd41:   fine = {2'd0, 9'd129};
      7'd42:   fine = {2'd0, 9'd132};
      7'd43:   fine = {2'd0, 9'd135};
      7'd44:   fine = {2'd0, 9'd138};
      7'd45:   fine = {2'd0, 9'd141};
      7'd46:   fine = {2'd0, 9'd145};
      7'd47:   fine = {2'd0, 9'd148};
      7'd48:   fine = {2'd0, 9'd151};
      7'd49:   fine = {2'd0, 9'd154};
      7'd50:   fine = {2'd0, 9'd157};
      7'd51:   fine = {2'd0, 9'd160};
      7'd52:   fine = {2'd0, 9'd163};
      7'd53:   fine = {2'd0, 9'd166};
      7'd54:   fine = {2'd0, 9'd170};
      7'd55:   fine = {2'd0, 9'd173};
      7'd56:   fine = {2'd0, 9'd176};
      7'd57:   fine = {2'd0, 9'd179};
      7'd58:   fine = {2'd1, 9'd182};
      7'd59:   fine = {2'd1, 9'd185};
      7'd60:   fine = {2'd1, 9'd188};
      7'd61:   fine = {2'd1, 9'd192};
      7'd62:   fine = {2'd1, 9'd195};
      7'd63:   fine = {2'd1, 9'd198};
      7'd64:   fine = {2'd1, 9'd201};
      7'd65:   fine = {2'd1, 9'd204};
      7'd66:   fine = {2'd1, 9'd207};
      7'd67:   fine = {2'd1, 9'd210};
      7'd68:   fine = {2'd1, 9'd214};
      7'd69:   fine = {2'd1, 9'd217};
      7'd70:   fine = {2'd1, 9'd220};
      7'd71:   fine = {2'd1, 9'd223};
      7'd72:   fine = {2'd1, 9'd226};
      7'd73:   fine = {2'd1, 9'd229};
      7'd74:   fine = {2'd1, 9'd232};
      7'd75:   fine = {2'd1, 9'd236};
      7'd76:   fine = {2'd1, 9'd239};
      7'd77:   fine = {2'd1, 9'd242};
      7'd78:   fine = {2'd1, 9'd245};
      7'd79:   fine = {2'd1, 9'd248};
      7'd80:   fine = {2'd1, 9'd251};
      7'd81:   fine = {2'd1, 9'd254};
      7'd82:   fine = {2'd1, 9'd258};
      7'd83:   fine = {2'd1, 9'd261};
      7'd84:   fine = {2'd1, 9'd264};
      7'd85:   fine = {2'd1, 9'd267};
      7'd86:   fine = {2'd1, 9'd270};
      7'd87:   fine = {2'd1, 9'd273};
      7'd88:   fine = {2'd1, 9'd276};
      7'd89:   fine = {2'd1, 9'd280};
      7'd90:   fine = {2'd1, 9'd283};
      7'd91:   fine = {2'd1, 9'd286};
      7'd92:   fine = {2'd1, 9'd289};
      7'd93:   fine = {2'd1, 9'd292};
      7'd94:   fine = {2'd1, 9'd295};
      7'd95:   fine = {2'd1, 9'd298};
      7'd96:   fine = {2'd1, 9'd302};
      7'd97:   fine = {2'd1, 9'd305};
      7'd98:   fine = {2'd1, 9'd308};
      7'd99:   fine = {2'd1, 9'd311};
      7'd100:  fine = {2'd2, 9'd314};
      7'd101:  fine = {2'd2, 9'd317};
      7'd102:  fine = {2'd2, 9'd320};
      7'd103:  fine = {2'd2, 9'd324};
      7'd104:  fine = {2'd2, 9'd327};
      7'd105:  fine = {2'd2, 9'd330};
      7'd106:  fine = {2'd2, 9'd333};
      7'd107:  fine = {2'd2, 9'd336};
      7'd108:  fine = {2'd2, 9'd339};
      7'd109:  fine = {2'd2, 9'd342};
      7'd110:  fine = {2'd2, 9'd346};
      7'd111:  fine = {2'd2, 9'd349};
      7'd112:  fine = {2'd2, 9'd352};
      7'd113:  fine = {2'd2, 9'd355};
      7'd114:  fine = {2'd2, 9'd358};
      7'd115:  fine = {2'd2, 9'd361};
      7'd116:  fine = {2'd2, 9'd364};
      7'd117:  fine = {2'd2, 9'd368};
      7'd118:  fine = {2'd2, 9'd371};
      7'd119:  fine = {2'd2, 9'd374};
      7'd120:  fine = {2'd2, 9'd377};
      7'd121:  fine = {2'd2, 9'd380};
      7'd122:  fine = {2'd2, 9'd383};
      7'd123:  fine = {2'd2, 9'd386};
      7'd124:  fine = {2'd2, 9'd390};
      7'd125:  fine = {2'd2, 9'd393};
      7'd126:  fine = {2'd2, 9'd396};
      7'd127:  fine = {2'd2, 9'd399};
      default: fine = '0;
    endcase
  end

  ldm_idft_booth #(
    .DIGITS (5)
  ) u_sine_booth (
    .value    ({1'b0, fine[8:0]}),
    .negative (fine_negative),
    .single   (fine_single),
    .double   (fine_double)
  );

  always_ff @(posedge clk) begin
    coarse_re     <= coarse[29:15];
    coarse_im     <= coarse[14:0];
    fine_deficit  <= fine[10:9];
    quadrant      <= turn[15:14];
  end

  // Each product has its own copy of the sine digits. The real product
  // subtracts, so its copy holds the sign digits inverted.
  for (genvar part = 0; part < 2; part++) begin : g_sine
    (* keep *) always_ff @(posedge clk) begin
      sine_negative[part] <= (part == 0) ? ~fine_negative : fine_negative;
      sine_single[part]   <= fine_single;
      sine_double[part]   <= fine_double;
    end
  end

  // ---------------------------------------------------------------------------
  // Coarse times fine
  // ---------------------------------------------------------------------------
  // The fine cosine is 32767 less a deficit of 0 to 2, so its products are
  // a shift, a complement and a small multiple. The shift and the complement
  // do not overlap and share one row. The constant row carries the rounding
  // half, the +1 of the two complemented rows and their upper ones.
  localparam logic [31:0] PRODUCT_CONSTANT = 32'd16386 + (32'h1_FFFF << 15) + (32'hFFFF << 16);

  logic [15:0]       deficit_re;
  logic [15:0]       deficit_im;
  logic [1:0][31:0]  product_re_terms;
  logic [1:0][31:0]  product_im_terms;
  logic [31:0]       product_re_sum;
  logic [31:0]       product_re_carry;
  logic [31:0]       product_im_sum;
  logic [31:0]       product_im_carry;
  logic [1:0]        product_quadrant;

  always_comb begin
    deficit_re = '0;
    deficit_im = '0;
    if (fine_deficit[0]) begin
      deficit_re = 16'(coarse_re);
      deficit_im = 16'(coarse_im);
    end
    if (fine_deficit[1]) begin
      deficit_re = 16'(coarse_re) << 1;
      deficit_im = 16'(coarse_im) << 1;
    end
  end

  // imaginary coarse times sine, negated by its digits
  ldm_idft_partial #(
    .DIGITS   (5),
    .IN_WIDTH (16),
    .ADDENDS  (2),
    .WIDTH    (32),
    .CONSTANT (PRODUCT_CONSTANT)
  ) u_cross_re_partial (
    .multiplicand ({1'b0, coarse_im}),
    .negative     (sine_negative[0]),
    .single       (sine_single[0]),
    .double       (sine_double[0]),
    .addends      ({{16'd0, ~deficit_re}, {2'b0, coarse_re, ~coarse_re}}),
    .result       (product_re_terms)
  );

  ldm_idft_partial #(
    .DIGITS   (5),
    .IN_WIDTH (16),
    .ADDENDS  (2),
    .WIDTH    (32),
    .CONSTANT (PRODUCT_CONSTANT)
  ) u_cross_im_partial (
    .multiplicand ({1'b0, coarse_re}),
    .negative     (sine_negative[1]),
    .single       (sine_single[1]),
    .double       (sine_double[1]),
    .addends      ({{16'd0, ~deficit_im}, {2'b0, coarse_im, ~coarse_im}}),
    .result       (product_im_terms)
  );

  always_ff @(posedge clk) begin
    product_re_sum   <= product_re_terms[0];
    product_re_carry <= product_re_terms[1];
    product_im_sum   <= product_im_terms[0];
    product_im_carry <= product_im_terms[1];
    product_quadrant <= quadrant;
  end

  // ---------------------------------------------------------------------------
  // Rounding and quadrant
  // ---------------------------------------------------------------------------
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic [1:0]         first_quadrant;

  // both products are positive, so rounding away from zero is rounding up
  always_ff @(posedge clk) begin
    first_re       <= 16'((product_re_sum + product_re_carry) >> 15);
    first_im       <= 16'((product_im_sum + product_im_carry) >> 15);
    first_quadrant <= product_quadrant;
  end

  always_ff @(posedge clk) begin
    case (first_quadrant)
      2'd0: begin
        twiddle_re <= first_re;
        twiddle_im <= first_im;
      end
      2'd1: begin
        twiddle_re <= -first_im;
        twiddle_im <= first_re;
      end
      2'd2: begin
        twiddle_re <= -first_re;
        twiddle_im <= -first_im;
      end
      default: begin
        twiddle_re <= first_im;
        twiddle_im <= -first_re;
      end
    endcase
  end

endmodule
