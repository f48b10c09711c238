// ============================================================================
// ldm_gold.sv : PUSCH Gold sequence with a window per layer
// ============================================================================

module ldm_gold
  import ldm_pkg::*;
(
  input  logic        clk,

  input  logic        capture,
  input  logic [30:0] c_init,

  input  logic        advance,
  input  logic        first,
  input  logic        restart,
  input  logic        last,
  input  logic [1:0]  layer,
  input  logic [1:0]  qm_code,
  output logic [15:0] flip
);

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------
  // X1_START and x2_row are written by tests/unit/back/gold_advance.py
  localparam logic [30:0] X1_START = 31'h5e485840;

  function automatic logic [30:0] x2_row(input int unsigned row);
    case (row)
      0:       x2_row = 31'h0099110e;
      1:       x2_row = 31'h0132221c;
      2:       x2_row = 31'h02644438;
      3:       x2_row = 31'h04c88870;
      4:       x2_row = 31'h099110e0;
      5:       x2_row = 31'h132221c0;
      6:       x2_row = 31'h26444380;
      7:       x2_row = 31'h4c888700;
      8:       x2_row = 31'h19110e0f;
      9:       x2_row = 31'h32221c1e;
      10:      x2_row = 31'h6444383c;
      11:      x2_row = 31'h48887077;
      12:      x2_row = 31'h1110e0e1;
      13:      x2_row = 31'h2221c1c2;
      14:      x2_row = 31'h44438384;
      15:      x2_row = 31'h08870707;
      16:      x2_row = 31'h110e0e0e;
      17:      x2_row = 31'h221c1c1c;
      18:      x2_row = 31'h44383838;
      19:      x2_row = 31'h0870707f;
      20:      x2_row = 31'h10e0e0fe;
      21:      x2_row = 31'h21c1c1fc;
      22:      x2_row = 31'h438383f8;
      23:      x2_row = 31'h070707ff;
      24:      x2_row = 31'h0e0e0ffe;
      25:      x2_row = 31'h1c1c1ffc;
      26:      x2_row = 31'h38383ff8;
      27:      x2_row = 31'h70707ff0;
      28:      x2_row = 31'h60e0ffef;
      29:      x2_row = 31'h41c1ffd1;
      default: x2_row = 31'h0383ffad;
    endcase
  endfunction

  logic [30:0] x2_start;
  logic [30:0] x2_start_held;

  always_comb begin
    for (int t = 0; t < 31; t++) begin
      x2_start[t] = ^(c_init & x2_row(t));
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      x2_start_held <= x2_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Bit t of a window holds x(n + t) for the codeword's next bit n, so its
  // first 16 bits give the sequence of one transfer, which then moves it on
  // by 2 Qm bits. A layer's window is saved at its last transfer and taken
  // up again at its next symbol.
  logic [30:0]             x1_window;
  logic [30:0]             x2_window;
  logic [30:0]             x1_state;
  logic [30:0]             x2_state;
  logic [LAYERS-1:0][30:0] x1_saved;
  logic [LAYERS-1:0][30:0] x2_saved;
  logic [15:0]             x1_ahead;
  logic [15:0]             x2_ahead;
  logic [30:0]             x1_next;
  logic [30:0]             x2_next;
  logic [15:0]             sequence_bits;

  always_comb begin
    if (first && restart) begin
      x1_window = X1_START;
      x2_window = x2_start_held;
    end else if (first) begin
      x1_window = x1_saved[layer];
      x2_window = x2_saved[layer];
    end else begin
      x1_window = x1_state;
      x2_window = x2_state;
    end
  end

  // 16 bits past the window
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x1_ahead[j] = x1_window[j + 3] ^ x1_window[j];
      x2_ahead[j] = x2_window[j + 3] ^ x2_window[j + 2] ^ x2_window[j + 1] ^ x2_window[j];
    end
  end

  always_comb begin
    case (qm_code)
      2'd0:    x1_next = {x1_ahead[3:0],  x1_window[30:4]};
      2'd1:    x1_next = {x1_ahead[7:0],  x1_window[30:8]};
      2'd2:    x1_next = {x1_ahead[11:0], x1_window[30:12]};
      default: x1_next = {x1_ahead[15:0], x1_window[30:16]};
    endcase

    case (qm_code)
      2'd0:    x2_next = {x2_ahead[3:0],  x2_window[30:4]};
      2'd1:    x2_next = {x2_ahead[7:0],  x2_window[30:8]};
      2'd2:    x2_next = {x2_ahead[11:0], x2_window[30:12]};
      default: x2_next = {x2_ahead[15:0], x2_window[30:16]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x1_state <= x1_next;
      x2_state <= x2_next;
    end

    if (advance && last) begin
      x1_saved[layer] <= x1_next;
      x2_saved[layer] <= x2_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // the odd point's bits follow the even point's Qm
  assign sequence_bits = x1_window[15:0] ^ x2_window[15:0];

  always_comb begin
    flip[7:0] = sequence_bits[7:0];
    case (qm_code)
      2'd0:    flip[15:8] = {6'd0, sequence_bits[3:2]};
      2'd1:    flip[15:8] = {4'd0, sequence_bits[7:4]};
      2'd2:    flip[15:8] = {2'd0, sequence_bits[11:6]};
      default: flip[15:8] = sequence_bits[15:8];
    endcase
  end

endmodule
