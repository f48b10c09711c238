// ============================================================================
// ldm_bfly_latency_tb.sv : butterfly latency of every radix
// ============================================================================

`timescale 1ns/1ps

module ldm_bfly_latency_tb;

  import ldm_pkg::*;

  localparam int LATENCY_MAX = 12;
  localparam int TIMEOUT     = 40;

  // ---------------------------------------------------------------------------
  // Core under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst;
  logic [1:0]  radix;
  logic        last_stage;
  logic [2:0]  shift;
  logic        in_valid;
  logic [2:0]  in_index;
  logic        in_final;
  logic [63:0] in_points;
  logic        out_valid;
  logic [31:0] out_point;
  logic [2:0]  out_word;
  logic [1:0]  out_position;
  logic        out_block_end;
  logic        out_final;

  ldm_butterfly #(
    .LANE (0)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .radix         (radix),
    .last_stage    (last_stage),
    .shift         (shift),
    .in_valid      (in_valid),
    .in_index      (in_index),
    .in_final      (in_final),
    .in_position   (2'd0),
    .in_block_end  (1'b0),
    .in_points     (in_points),
    .twiddle_re    (16'sd23170),
    .twiddle_im    (16'sd23170),
    .out_valid     (out_valid),
    .out_point     (out_point),
    .out_word      (out_word),
    .out_position  (out_position),
    .out_block_end (out_block_end),
    .out_final     (out_final)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers and result monitor
  // ---------------------------------------------------------------------------
  // The bench's input registers stand for the engine's. Edges are numbered,
  // the last input of a butterfly counts from the edge that registers it,
  // and a result counts as stored on the edge that samples it, as the
  // engine's assembly buffer does.
  logic        next_valid;
  logic [2:0]  next_index;
  logic        next_final;
  logic [63:0] next_points;
  int          edge_number;
  int          registered_edge;
  int          stored_edge;
  int          results;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;

    in_valid  <= next_valid;
    in_index  <= next_index;
    in_final  <= next_final;
    in_points <= next_points;
    if (next_valid && next_final) begin
      registered_edge <= edge_number;
      stored_edge     <= -1;
      results         <= 0;
    end

    if (out_valid) begin
      results <= results + 1;
      if (out_final) begin
        stored_edge <= edge_number;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One butterfly
  // ---------------------------------------------------------------------------
  int failures;

  task automatic butterfly(input logic [1:0] code, input logic last, input int points,
                           input string name);
    int inputs;
    int latency;

    inputs = last ? points / 2 : points;

    @(negedge clk);
    radix      = code;
    last_stage = last;
    repeat (4) @(negedge clk);

    for (int index = 0; index < inputs; index++) begin
      next_valid  = 1'b1;
      next_index  = 3'(index);
      next_final  = (index == inputs - 1);
      next_points = {16'(-300 * index), 16'(1000 + index), 16'(700 - index), 16'(100 * index + 5)};
      @(negedge clk);
    end
    next_valid = 1'b0;
    next_final = 1'b0;

    for (int wait_edges = 0; wait_edges < TIMEOUT && stored_edge < 0; wait_edges++) begin
      @(negedge clk);
    end

    latency = stored_edge - registered_edge;
    if (stored_edge < 0) begin
      $display("%-16s no final result within %0d cycles", name, TIMEOUT);
      failures++;
    end else if (results != points) begin
      $display("%-16s %0d results for %0d outputs", name, results, points);
      failures++;
    end else if (latency > LATENCY_MAX) begin
      $display("%-16s %0d cycles, above %0d", name, latency, LATENCY_MAX);
      failures++;
    end else begin
      $display("%-16s %0d cycles", name, latency);
    end

    repeat (4) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    edge_number     = 0;
    registered_edge = 0;
    stored_edge     = -1;
    results         = 0;
    failures        = 0;
    rst             = 1'b1;
    radix           = RADIX2;
    last_stage      = 1'b0;
    shift           = 3'd0;
    next_valid      = 1'b0;
    next_index      = 3'd0;
    next_final      = 1'b0;
    next_points     = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    butterfly(RADIX5, 1'b0, 5, "radix 5");
    butterfly(RADIX3, 1'b0, 3, "radix 3");
    butterfly(RADIX4, 1'b0, 4, "radix 4");
    butterfly(RADIX4, 1'b1, 4, "radix 4, last");
    butterfly(RADIX2, 1'b1, 2, "radix 2, last");

    if (failures == 0) begin
      $display("BFLY_LATENCY PASS");
    end else begin
      $display("BFLY_LATENCY FAIL");
    end
    $finish;
  end

endmodule
