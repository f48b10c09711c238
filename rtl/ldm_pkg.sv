// ============================================================================
// ldm_pkg.sv : shared constants, types and tables
// ============================================================================

package ldm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int POINTS_PER_CYCLE = 2;
  localparam int LAYERS           = 4;
  localparam int MAX_POINTS       = 1920;
  localparam int QUEUE_ENTRIES    = 8;
  localparam int BFLY_LATENCY     = 12;
  localparam int SB_RD_LATENCY    = 3;
  localparam int SIZES            = 42;

  // radix codes in a plan
  localparam logic [1:0] RADIX2 = 2'd0;
  localparam logic [1:0] RADIX3 = 2'd1;
  localparam logic [1:0] RADIX4 = 2'd2;
  localparam logic [1:0] RADIX5 = 2'd3;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        reserved;
    logic [30:0] c_init;
    logic [5:0]  n_cb;
    logic [1:0]  qm_code;
    logic [3:0]  n_sym;
    logic [8:0]  start_prb;
    logic [7:0]  n_prb;
    logic        last;
    logic [1:0]  layer;
  } desc_t;

  // one layer symbol, from the sequencer to the engine and the back end
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  size_idx;
    logic [10:0] n_points;
    logic [1:0]  qm_code;
    logic [5:0]  n_cb;
    logic [3:0]  n_sym;
    logic [3:0]  sym;
    logic [30:0] c_init;
    logic        half;
    logic [18:0] err_sum;
    logic [16:0] in_max;
  } job_t;

  // what the writer needs of a descriptor set
  typedef struct packed {
    logic [3:0]       active;
    logic [3:0][8:0]  start_prb;
    logic [3:0][10:0] n_points;
    logic [3:0][3:0]  n_sym;
    logic [3:0]       n_sym_slot;
    logic [11:0]      len;
    logic [3:0]       slot;
  } set_t;

  // configuration image, apb_clk to core_clk
  typedef struct packed {
    logic [17:0] ecc_inject;
    logic [4:0]  err_mask;
    logic        enable;
  } cfg_t;

  // per-size facts
  typedef struct packed {
    logic [10:0] n_points;
    logic [2:0]  stages;
    logic [11:0] plan;       // radix code of stage q in bits 2q+1:2q, stage 0 first
    logic [31:0] step;       // round(2^32 / N)
    logic [17:0] sqrt_n;     // round(4096 sqrt(N))
  } size_t;

  // ---------------------------------------------------------------------------
  // Size table
  // ---------------------------------------------------------------------------
  function automatic logic [6:0] size_lookup(input logic [7:0] n_prb);
    // bit 6 set: not an allowed size
    case (n_prb)
      8'd1:    size_lookup = 7'd0;
      8'd2:    size_lookup = 7'd1;
      8'd3:    size_lookup = 7'd2;
      8'd4:    size_lookup = 7'd3;
      8'd5:    size_lookup = 7'd4;
      8'd6:    size_lookup = 7'd5;
      8'd8:    size_lookup = 7'd6;
      8'd9:    size_lookup = 7'd7;
      8'd10:   size_lookup = 7'd8;
      8'd12:   size_lookup = 7'd9;
      8'd15:   size_lookup = 7'd10;
      8'd16:   size_lookup = 7'd11;
      8'd18:   size_lookup = 7'd12;
      8'd20:   size_lookup = 7'd13;
      8'd24:   size_lookup = 7'd14;
      8'd25:   size_lookup = 7'd15;
      8'd27:   size_lookup = 7'd16;
      8'd30:   size_lookup = 7'd17;
      8'd32:   size_lookup = 7'd18;
      8'd36:   size_lookup = 7'd19;
      8'd40:   size_lookup = 7'd20;
      8'd45:   size_lookup = 7'd21;
      8'd48:   size_lookup = 7'd22;
      8'd50:   size_lookup = 7'd23;
      8'd54:   size_lookup = 7'd24;
      8'd60:   size_lookup = 7'd25;
      8'd64:   size_lookup = 7'd26;
      8'd72:   size_lookup = 7'd27;
      8'd75:   size_lookup = 7'd28;
      8'd80:   size_lookup = 7'd29;
      8'd81:   size_lookup = 7'd30;
      8'd90:   size_lookup = 7'd31;
      8'd96:   size_lookup = 7'd32;
      8'd100:  size_lookup = 7'd33;
      8'd108:  size_lookup = 7'd34;
      8'd120:  size_lookup = 7'd35;
      8'd125:  size_lookup = 7'd36;
      8'd128:  size_lookup = 7'd37;
      8'd135:  size_lookup = 7'd38;
      8'd144:  size_lookup = 7'd39;
      8'd150:  size_lookup = 7'd40;
      8'd160:  size_lookup = 7'd41;
      default: size_lookup = 7'd64;
    endcase
  endfunction

  function automatic size_t size_info(input logic [5:0] idx);
    //                          N         stages  plan       step            sqrt_n
    case (idx)
      6'd0:    size_info = '{11'd12,   3'd2, 12'd9,    32'd357913941, 18'd14189};
      6'd1:    size_info = '{11'd24,   3'd3, 12'd9,    32'd178956971, 18'd20066};
      6'd2:    size_info = '{11'd36,   3'd3, 12'd37,   32'd119304647, 18'd24576};
      6'd3:    size_info = '{11'd48,   3'd3, 12'd41,   32'd89478485,  18'd28378};
      6'd4:    size_info = '{11'd60,   3'd3, 12'd39,   32'd71582788,  18'd31727};
      6'd5:    size_info = '{11'd72,   3'd4, 12'd37,   32'd59652324,  18'd34756};
      6'd6:    size_info = '{11'd96,   3'd4, 12'd41,   32'd44739243,  18'd40132};
      6'd7:    size_info = '{11'd108,  3'd4, 12'd149,  32'd39768216,  18'd42567};
      6'd8:    size_info = '{11'd120,  3'd4, 12'd39,   32'd35791394,  18'd44869};
      6'd9:    size_info = '{11'd144,  3'd4, 12'd165,  32'd29826162,  18'd49152};
      6'd10:   size_info = '{11'd180,  3'd4, 12'd151,  32'd23860929,  18'd54954};
      6'd11:   size_info = '{11'd192,  3'd4, 12'd169,  32'd22369621,  18'd56756};
      6'd12:   size_info = '{11'd216,  3'd5, 12'd149,  32'd19884108,  18'd60199};
      6'd13:   size_info = '{11'd240,  3'd4, 12'd167,  32'd17895697,  18'd63455};
      6'd14:   size_info = '{11'd288,  3'd5, 12'd165,  32'd14913081,  18'd69511};
      6'd15:   size_info = '{11'd300,  3'd4, 12'd159,  32'd14316558,  18'd70945};
      6'd16:   size_info = '{11'd324,  3'd5, 12'd597,  32'd13256072,  18'd73728};
      6'd17:   size_info = '{11'd360,  3'd5, 12'd151,  32'd11930465,  18'd77716};
      6'd18:   size_info = '{11'd384,  3'd5, 12'd169,  32'd11184811,  18'd80265};
      6'd19:   size_info = '{11'd432,  3'd5, 12'd661,  32'd9942054,   18'd85134};
      6'd20:   size_info = '{11'd480,  3'd5, 12'd167,  32'd8947849,   18'd89739};
      6'd21:   size_info = '{11'd540,  3'd5, 12'd599,  32'd7953643,   18'd95182};
      6'd22:   size_info = '{11'd576,  3'd5, 12'd677,  32'd7456540,   18'd98304};
      6'd23:   size_info = '{11'd600,  3'd5, 12'd159,  32'd7158279,   18'd100331};
      6'd24:   size_info = '{11'd648,  3'd6, 12'd597,  32'd6628036,   18'd104267};
      6'd25:   size_info = '{11'd720,  3'd5, 12'd663,  32'd5965232,   18'd109907};
      6'd26:   size_info = '{11'd768,  3'd5, 12'd681,  32'd5592405,   18'd113512};
      6'd27:   size_info = '{11'd864,  3'd6, 12'd661,  32'd4971027,   18'd120397};
      6'd28:   size_info = '{11'd900,  3'd5, 12'd607,  32'd4772186,   18'd122880};
      6'd29:   size_info = '{11'd960,  3'd5, 12'd679,  32'd4473924,   18'd126910};
      6'd30:   size_info = '{11'd972,  3'd6, 12'd2389, 32'd4418691,   18'd127701};
      6'd31:   size_info = '{11'd1080, 3'd6, 12'd599,  32'd3976822,   18'd134608};
      6'd32:   size_info = '{11'd1152, 3'd6, 12'd677,  32'd3728270,   18'd139023};
      6'd33:   size_info = '{11'd1200, 3'd5, 12'd671,  32'd3579139,   18'd141890};
      6'd34:   size_info = '{11'd1296, 3'd6, 12'd2645, 32'd3314018,   18'd147456};
      6'd35:   size_info = '{11'd1440, 3'd6, 12'd663,  32'd2982616,   18'd155432};
      6'd36:   size_info = '{11'd1500, 3'd5, 12'd639,  32'd2863312,   18'd158637};
      6'd37:   size_info = '{11'd1536, 3'd6, 12'd681,  32'd2796203,   18'd160530};
      6'd38:   size_info = '{11'd1620, 3'd6, 12'd2391, 32'd2651214,   18'd164861};
      6'd39:   size_info = '{11'd1728, 3'd6, 12'd2709, 32'd2485513,   18'd170268};
      6'd40:   size_info = '{11'd1800, 3'd6, 12'd607,  32'd2386093,   18'd173779};
      default: size_info = '{11'd1920, 3'd6, 12'd679,  32'd2236962,   18'd179478};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // SECDED (39,32)
  // ---------------------------------------------------------------------------
  // Hamming position of data bit i: the (i+1)-th integer from 3 up that is
  // not a power of two
  function automatic logic [5:0] secded_position(input int unsigned bit_index);
    int unsigned position;
    int unsigned count;
    position = 2;
    count    = 0;
    while (count <= bit_index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position[5:0];
  endfunction

  function automatic logic [5:0] secded_check(input logic [31:0] data);
    logic [5:0] check;
    logic [5:0] position;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      position = secded_position(i);
      for (int j = 0; j < 6; j++) begin
        if (position[j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [38:0] secded_encode(input logic [31:0] data);
    logic [37:0] word;
    word = {secded_check(data), data};
    return {^word, word};
  endfunction

  // {parity, syndrome} of a stored word
  function automatic logic [6:0] secded_syndrome(input logic [38:0] word);
    return {^word, secded_check(word[31:0]) ^ word[37:32]};
  endfunction

  // Returns {uncorrectable, corrected}. The 32 data positions fill 3 to 38,
  // so with odd parity a syndrome above 38 is the only uncorrectable case.
  function automatic logic [1:0] secded_flags(input logic [6:0] syndrome);
    logic uncorrectable;
    uncorrectable = syndrome[6] ? syndrome[5:0] > 6'd38 : syndrome[5:0] != 6'd0;
    return {uncorrectable, syndrome[6] & ~uncorrectable};
  endfunction

  // Returns {uncorrectable, corrected, data}. The syndrome is decoded in two
  // 3-bit halves, which keeps the load on each syndrome bit low.
  function automatic logic [33:0] secded_decode(input logic [38:0] word);
    logic [6:0]  syndrome;
    logic [1:0]  flags;
    logic [7:0]  low;
    logic [7:0]  high;
    logic [5:0]  position;
    logic [31:0] flip;
    syndrome = secded_syndrome(word);
    flags    = secded_flags(syndrome);
    low      = 8'd1 << syndrome[2:0];
    high     = 8'd1 << syndrome[5:3];
    for (int i = 0; i < 32; i++) begin
      position = secded_position(i);
      flip[i]  = syndrome[6] & low[position[2:0]] & high[position[5:3]];
    end
    return {flags, (word[31:0] ^ flip) & {32{~flags[1]}}};
  endfunction

endpackage
