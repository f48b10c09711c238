// ============================================================================
// ldm_idft_partial.sv : Booth products reduced to carry-save rows
// ============================================================================

module ldm_idft_partial #(
  parameter int               DIGITS   = 8,
  parameter int               IN_WIDTH = 16,
  parameter int               PRODUCTS = 1,
  parameter int               ADDENDS  = 0,
  parameter int               WIDTH    = 32,
  parameter int               OUTPUTS  = 2,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [PRODUCTS-1:0][IN_WIDTH-1:0]                  multiplicand,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                    negative,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                    single,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                    double,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1)-1:0][WIDTH-1:0]  addends,
  output logic [OUTPUTS-1:0][WIDTH-1:0]                      result
);

  localparam int ROW_WIDTH = IN_WIDTH + 1;
  localparam int ROWS      = PRODUCTS * DIGITS + ADDENDS + 1;

  if (2 * DIGITS - 2 >= IN_WIDTH) begin : g_width_check
    $error("ldm_idft_partial needs a multiplicand wider than its last digit position");
  end

  if (PRODUCTS > 2) begin : g_product_check
    $error("ldm_idft_partial takes one or two products");
  end

  // Rows, reduction and result stay in one module, so that synthesis sees
  // the constant bits of every row and folds them into the counters.

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  // Each Booth row is kept as its value plus 2^IN_WIDTH, which is never
  // negative, so no row is sign-extended. The constant row takes back those
  // offsets and holds CONSTANT.
  function automatic logic [WIDTH-1:0] offsets();
    logic [WIDTH-1:0] total;
    total = CONSTANT;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        total = total - (WIDTH'(1) << (IN_WIDTH + 2 * k));
      end
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [PRODUCTS-1:0]        last_negative;

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic signed [ROW_WIDTH-1:0] extended;

    assign extended         = ROW_WIDTH'($signed(multiplicand[p]));
    assign last_negative[p] = negative[p][DIGITS-1];

    // The +1 of each negated row sits in the free low bits of the next row,
    // and the last one in the constant row.
    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] term;
      logic [WIDTH-1:0]     carry_in;

      assign magnitude = double[p][k] ? (extended <<< 1) : (single[p][k] ? extended : '0);
      assign term      = (magnitude ^ {ROW_WIDTH{negative[p][k]}}) ^ (ROW_WIDTH'(1) << IN_WIDTH);

      if (k == 0) begin : g_first
        assign carry_in = '0;
      end else begin : g_next
        assign carry_in = WIDTH'(negative[p][k-1]) << (2 * k - 2);
      end

      assign rows[p*DIGITS+k] = (WIDTH'(term) << (2 * k)) | carry_in;
    end
  end

  for (genvar a = 0; a < ADDENDS; a++) begin : g_addend
    assign rows[PRODUCTS*DIGITS+a] = addends[a];
  end

  // The +1 of the last row of each product belongs at bit 2 DIGITS - 2.
  // Two of them are written as their two-bit sum into the constant row,
  // whose bits there must be free.
  localparam logic [WIDTH-1:0] OFFSETS = offsets();

  logic [1:0] last_count;

  if (PRODUCTS == 2) begin : g_two_products
    assign last_count = {&last_negative, ^last_negative};
  end else begin : g_one_product
    assign last_count = {1'b0, last_negative[0]};
  end

  if (OFFSETS[2*DIGITS-2+:2] != 2'b00) begin : g_constant_check
    $error("ldm_idft_partial needs CONSTANT bits 2 DIGITS - 2 and up clear");
  end

  assign rows[ROWS-1] = OFFSETS | (WIDTH'(last_count) << (2 * DIGITS - 2));

  // ---------------------------------------------------------------------------
  // Reduction
  // ---------------------------------------------------------------------------
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > OUTPUTS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] addend [COUNT];

    if (level == 0) begin : g_input
      for (genvar i = 0; i < COUNT; i++) begin : g_row
        assign addend[i] = rows[i];
      end
    end else begin : g_reduce
      localparam int IN_ROWS = rows_after(level - 1);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a             = g_level[level-1].addend[3*g];
        assign b             = g_level[level-1].addend[3*g+1];
        assign c             = g_level[level-1].addend[3*g+2];
        assign addend[2*g]   = a ^ b ^ c;
        assign addend[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar i = 3 * GROUPS; i < IN_ROWS; i++) begin : g_pass
        assign addend[i-GROUPS] = g_level[level-1].addend[i];
      end
    end
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    if (i < rows_after(LEVELS)) begin : g_row
      assign result[i] = g_level[LEVELS].addend[i];
    end else begin : g_zero
      assign result[i] = '0;
    end
  end

endmodule
