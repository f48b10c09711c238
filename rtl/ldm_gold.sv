// ============================================================================
// ldm_gold.sv : PUSCH Gold sequence with a window per layer
// ============================================================================

module ldm_gold
  import ldm_pkg::*;
(
  input  logic        clk,

  input  logic        capture,
  input  logic [30:0] c_init,
  input  logic        restart,
  input  logic [1:0]  layer,
  input  logic [1:0]  qm_code,

  input  logic        advance,
  input  logic        last,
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

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------
  // The window of a job's first transfer comes from the start state or from
  // the layer's saved state, and every later one from the running state.
  // The source and the order are held one-hot, with a copy for each half of
  // x1 and x2 and one for the lanes, so that no select drives more than
  // about 16 bits.
  localparam int SOURCES = 2 + LAYERS;

  logic [1:0]                   job_layer;
  logic [SOURCES-1:0]           source_next;
  logic [3:0][SOURCES-1:0]      source;
  logic [4:0][3:0]              order;

  always_comb begin
    if (capture && restart) begin
      source_next = SOURCES'(2);
    end else if (capture) begin
      source_next = SOURCES'(4) << layer;
    end else begin
      source_next = SOURCES'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      x2_start_held <= x2_start;
      job_layer     <= layer;
    end
  end

  // Synthesis would merge the copies, which have the same inputs.
  (* keep *)
  always_ff @(posedge clk) begin
    if (capture || advance) begin
      for (int c = 0; c < 4; c++) begin
        source[c] <= source_next;
      end
    end

    if (capture) begin
      for (int c = 0; c < 5; c++) begin
        order[c] <= 4'(1) << qm_code;
      end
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
    logic [SOURCES-1:0] from1;
    logic [SOURCES-1:0] from2;
    logic [30:0]        saved1;
    logic [30:0]        saved2;
    for (int t = 0; t < 31; t++) begin
      from1        = (t < 16) ? source[0] : source[1];
      from2        = (t < 16) ? source[2] : source[3];
      x1_window[t] = (from1[0] & x1_state[t]) | (from1[1] & X1_START[t]);
      x2_window[t] = (from2[0] & x2_state[t]) | (from2[1] & x2_start_held[t]);
      for (int l = 0; l < LAYERS; l++) begin
        saved1        = x1_saved[l];
        saved2        = x2_saved[l];
        x1_window[t] |= from1[2 + l] & saved1[t];
        x2_window[t] |= from2[2 + l] & saved2[t];
      end
    end
  end

  // 16 bits past the window
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      x1_ahead[j] = x1_window[j + 3] ^ x1_window[j];
      x2_ahead[j] = x2_window[j + 3] ^ x2_window[j + 2] ^ x2_window[j + 1] ^ x2_window[j];
    end
  end

  // moved on by 4, 8, 12 or 16 bits
  always_comb begin
    logic [3:0] order1;
    logic [3:0] order2;
    for (int t = 0; t < 31; t++) begin
      order1     = (t < 16) ? order[0] : order[1];
      order2     = (t < 16) ? order[2] : order[3];
      x1_next[t] = 1'b0;
      x2_next[t] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (t + 4 * (q + 1) < 31) begin
          x1_next[t] |= order1[q] & x1_window[t + 4 * (q + 1)];
          x2_next[t] |= order2[q] & x2_window[t + 4 * (q + 1)];
        end else begin
          x1_next[t] |= order1[q] & x1_ahead[t + 4 * (q + 1) - 31];
          x2_next[t] |= order2[q] & x2_ahead[t + 4 * (q + 1) - 31];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x1_state <= x1_next;
      x2_state <= x2_next;
    end

    if (advance && last) begin
      x1_saved[job_layer] <= x1_next;
      x2_saved[job_layer] <= x2_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // the odd point's bits follow the even point's Qm
  assign sequence_bits = x1_window[15:0] ^ x2_window[15:0];

  always_comb begin
    flip[7:0]  = sequence_bits[7:0];
    flip[15:8] = '0;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 2 * (q + 1); b++) begin
        flip[8 + b] |= order[4][q] & sequence_bits[2 * (q + 1) + b];
      end
    end
  end

endmodule
