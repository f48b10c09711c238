// ============================================================================
// ldm_idft_writer.sv : output word assembly and stage maximum
// ============================================================================

module ldm_idft_writer (
  input  logic             clk,
  input  logic             rst,

  // start in the cycle that loads the stage settings
  input  logic             start,
  input  logic [7:0]       segment_words,

  // results of the two cores, even and odd points of a word
  input  logic [1:0]       result_valid,
  input  logic [1:0][31:0] result_point,
  input  logic [1:0][2:0]  result_word,
  input  logic [1:0][1:0]  result_position,
  input  logic [1:0]       result_block_end,
  input  logic [1:0]       result_final,

  // work-buffer write, its data registered here
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data,
  output logic             write_done,

  // largest |I| or |Q| stored since start, as an OR of magnitudes
  output logic [14:0]      magnitude
);

  // ---------------------------------------------------------------------------
  // Assembly buffer
  // ---------------------------------------------------------------------------
  logic [7:0][31:0] assembly [5];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (result_valid[lane]) begin
        assembly[result_word[lane]][2*result_position[lane]+lane] <= result_point[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word writes
  // ---------------------------------------------------------------------------
  // A word is copied out in the cycle after its last point arrives. The next
  // block reaches the same word at least one cycle later.
  logic       capture_valid;
  logic [2:0] next_word;
  logic [2:0] capture_word;
  logic       capture_final;
  logic [7:0] block;
  logic [7:0] segment_base [5];
  logic       block_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= |result_block_end;
    end
  end

  // a core holds result_block_end and result_final low unless its result is
  // valid
  assign next_word = result_block_end[0] ? result_word[0] : result_word[1];

  always_ff @(posedge clk) begin
    capture_word  <= next_word;
    capture_final <= result_block_end[0] ? result_final[0] : result_final[1];
  end

  always_ff @(posedge clk) begin
    segment_base[0] <= '0;
    segment_base[1] <= segment_words;
    segment_base[2] <= segment_words << 1;
    segment_base[3] <= (segment_words << 1) + segment_words;
    segment_base[4] <= segment_words << 2;
  end

  // The last block is flagged from the next block number a cycle ahead, so
  // that write_done, which starts the drain, comes straight from registers.
  // segment_words is valid from the cycle after start, long before the first
  // block is done.
  logic [7:0] next_block;
  logic       last_block;

  assign block_done    = capture_valid & capture_final;
  assign write_valid   = capture_valid;
  assign write_address = segment_base[capture_word] + block;
  assign write_done    = block_done & last_block;

  always_comb begin
    next_block = block;
    if (start) begin
      next_block = '0;
    end else if (block_done) begin
      next_block = block + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    block      <= next_block;
    last_block <= (next_block == segment_words - 8'd1);
  end

  // Each point of the word has its own one-hot copy of the word select, so
  // that no select drives more than 32 multiplexer inputs. The copies carry
  // keep, because Yosys merges equal registers otherwise.
  for (genvar point = 0; point < 8; point++) begin : g_capture
    logic [4:0] select;

    (* keep *) always_ff @(posedge clk) begin
      for (int w = 0; w < 5; w++) begin
        select[w] <= (next_word == 3'(w));
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid) begin
        write_data[32*point+:32] <= ({32{select[0]}} & assembly[0][point])
                                  | ({32{select[1]}} & assembly[1][point])
                                  | ({32{select[2]}} & assembly[2][point])
                                  | ({32{select[3]}} & assembly[3][point])
                                  | ({32{select[4]}} & assembly[4][point]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage maximum
  // ---------------------------------------------------------------------------
  // bits(max) equals bits(OR) over all magnitudes, so an OR is kept
  logic [1:0]       sample_valid;
  logic [1:0][31:0] sample;
  logic [1:0][14:0] sample_magnitude;

  function automatic logic [14:0] absolute(input logic signed [15:0] value);
    logic [15:0] positive;
    positive = value[15] ? -value : value;
    return positive[14:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= result_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (result_valid[lane]) begin
        sample[lane] <= result_point[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_sample
    assign sample_magnitude[lane] = sample_valid[lane]
                                  ? absolute(sample[lane][15:0]) | absolute(sample[lane][31:16])
                                  : '0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude | sample_magnitude[0] | sample_magnitude[1];
    end
  end

endmodule
