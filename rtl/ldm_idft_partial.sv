// ============================================================================
// ldm_idft_partial.sv : Booth partial-product rows of one product
// ============================================================================

module ldm_idft_partial #(
  parameter int DIGITS = 8,
  parameter int IN_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic signed [IN_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]          negative,
  input  logic [DIGITS-1:0]          single,
  input  logic [DIGITS-1:0]          double,
  output logic [DIGITS:0][WIDTH-1:0] rows
);

  localparam int ROW_WIDTH = IN_WIDTH + 1;

  if (2 * DIGITS - 2 >= IN_WIDTH) begin : g_width_check
    $error("ldm_idft_partial needs a multiplicand wider than its last digit position");
  end

  // Each row is kept as its value plus 2^IN_WIDTH, which is never negative,
  // so no row is sign-extended. The last row takes back those offsets.
  function automatic logic [WIDTH-1:0] offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (IN_WIDTH + 2 * k));
    end
    return total;
  endfunction

  logic signed [ROW_WIDTH-1:0] extended;

  assign extended = ROW_WIDTH'(multiplicand);

  // The +1 of each negated row sits in the free low bits of the next row,
  // and the last one in the offset row.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] term;
    logic [WIDTH-1:0]     carry_in;

    assign magnitude = double[k] ? (extended <<< 1) : (single[k] ? extended : '0);
    assign term      = (magnitude ^ {ROW_WIDTH{negative[k]}}) ^ (ROW_WIDTH'(1) << IN_WIDTH);

    if (k == 0) begin : g_first
      assign carry_in = '0;
    end else begin : g_next
      assign carry_in = WIDTH'(negative[k-1]) << (2 * k - 2);
    end

    assign rows[k] = (WIDTH'(term) << (2 * k)) | carry_in;
  end

  assign rows[DIGITS] = offsets() | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
