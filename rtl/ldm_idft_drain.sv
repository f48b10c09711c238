// ============================================================================
// ldm_idft_drain.sv : result drain in natural order, two points per transfer
// ============================================================================

module ldm_idft_drain
  import ldm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // start with the last stage's layout, latched here
  input  logic         start,
  input  job_t         start_job,
  input  logic [4:0]   start_exponent,
  input  logic [10:0]  segment_points,
  input  logic [7:0]   segment_words,
  input  logic [2:0]   segments,
  input  logic [9:0]   transfers,

  // work-buffer reads and the engine's read-data register
  output logic         read_valid,
  output logic [7:0]   read_address,
  output logic         head_load,
  input  logic [255:0] head,

  // drain port, with drain_valid low in reset
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [31:0]  drain_re0,
  output logic [31:0]  drain_re1,
  output logic         drain_first,
  output logic         drain_last,
  output job_t         drain_job,
  output logic [4:0]   drain_exp,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Word reads
  // ---------------------------------------------------------------------------
  // Segment s holds x[s G] to x[s G + G - 1] from word s S, and all of its
  // words but the last are full. The read address is held until the word is
  // taken, so the buffer output stays valid under back-pressure. A new
  // address reaches the buffer output three cycles after it is set.
  logic        active;
  logic [7:0]  words;
  logic [3:0]  last_count;
  logic [8:0]  words_left;
  logic [7:0]  word;
  logic [7:0]  segment_base;
  logic [1:0]  settle;
  logic        word_ready;
  logic [3:0]  word_count;
  logic        last_word;

  assign read_valid   = active & (words_left != '0);
  assign read_address = segment_base + word;
  assign word_ready   = read_valid & (settle == 2'd0);
  assign word_count   = last_word ? last_count : 4'd8;

  // ---------------------------------------------------------------------------
  // Point stream
  // ---------------------------------------------------------------------------
  // A point left over at the end of a word waits in carry, so that a pair
  // can span two words without a bubble.
  logic        sending;
  logic [3:0]  left;
  logic [2:0]  position;
  logic [2:0]  last_position;
  logic [31:0] carry;
  logic        carry_valid;
  logic [9:0]  remaining;
  logic        more;
  logic        first_pending;
  logic [31:0] head_point [8];
  logic        output_free;
  logic        send;
  logic [31:0] send0;
  logic [31:0] send1;
  logic [1:0]  used;
  logic [3:0]  left_after;
  logic        carry_kept;
  logic        take_carry;
  logic        exhausted;

  for (genvar j = 0; j < 8; j++) begin : g_point
    assign head_point[j] = head[32*j+:32];
  end

  assign output_free = ~sending | drain_ready;
  assign send        = output_free & more
                     & (carry_valid ? (left != 4'd0) : (left >= 4'd2));

  // The point selects are kept one-hot in registers of their own, set from
  // the next position and carry flag, so that the word multiplexers hang off
  // registers with 32 loads each instead of a decoder.
  logic [2:0] next_position;
  logic       next_carry_valid;
  logic [2:0] next_last_position;
  logic       select_carry;
  logic [7:0] select0;
  logic [7:0] select1;
  logic [7:0] select_last;

  always_comb begin
    next_position      = position;
    next_last_position = last_position;
    if (start) begin
      next_position = position;
    end else if (head_load) begin
      next_position      = '0;
      next_last_position = 3'(word_count - 4'd1);
    end else begin
      next_position = position + 3'(used);
    end
  end

  assign next_carry_valid = ~(rst | start) & (carry_kept | take_carry);

  // keep stops Yosys from merging select_carry into carry_valid
  (* keep *) always_ff @(posedge clk) begin
    select_carry <= next_carry_valid;
    for (int j = 0; j < 8; j++) begin
      select0[j]     <= ~next_carry_valid & (next_position == 3'(j));
      select1[j]     <= next_position + (next_carry_valid ? 3'd0 : 3'd1) == 3'(j);
      select_last[j] <= (next_last_position == 3'(j));
    end
  end

  always_comb begin
    send0 = select_carry ? carry : '0;
    send1 = '0;
    for (int j = 0; j < 8; j++) begin
      send0 = send0 | ({32{select0[j]}} & head_point[j]);
      send1 = send1 | ({32{select1[j]}} & head_point[j]);
    end
  end

  // The word is used up when at most one point is left, which then moves to
  // carry unless carry still holds one. Both follow from the count before
  // this cycle's transfer.
  assign used       = send ? (carry_valid ? 2'd1 : 2'd2) : 2'd0;
  assign left_after = left - 4'(used);
  assign carry_kept = carry_valid & ~send;

  always_comb begin
    if (!send) begin
      take_carry = (left == 4'd1) & ~carry_valid;
      exhausted  = (left == 4'd0) | take_carry;
    end else if (carry_valid) begin
      take_carry = (left == 4'd2);
      exhausted  = (left == 4'd1) | take_carry;
    end else begin
      take_carry = (left == 4'd3);
      exhausted  = (left == 4'd2) | take_carry;
    end
  end

  assign head_load = exhausted & word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      left          <= '0;
      carry_valid   <= 1'b0;
      sending       <= 1'b0;
      remaining     <= '0;
      more          <= 1'b0;
      words_left    <= '0;
      settle        <= '0;
      first_pending <= 1'b0;
    end else if (start) begin
      active        <= 1'b1;
      left          <= '0;
      carry_valid   <= 1'b0;
      remaining     <= transfers;
      more          <= 1'b1;
      words_left    <= (segments == 3'd2) ? {segment_words, 1'b0} : 9'({segment_words, 2'b0});
      settle        <= 2'd2;
      first_pending <= 1'b1;
    end else begin
      if (sending & drain_ready & drain_last) begin
        active <= 1'b0;
      end

      if (send) begin
        sending       <= 1'b1;
        remaining     <= remaining - 10'd1;
        more          <= (remaining != 10'd1);
        first_pending <= 1'b0;
      end else if (drain_ready) begin
        sending <= 1'b0;
      end

      carry_valid <= carry_kept | take_carry;

      if (head_load) begin
        left       <= word_count;
        words_left <= words_left - 9'd1;
        settle     <= 2'd2;
      end else begin
        left <= take_carry ? 4'd0 : left_after;
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
      end
    end
  end

  // last_word flags the last word of a segment, so that the word count
  // comes from registers. start is folded into the enable, so that synthesis
  // can gate these registers.
  always_ff @(posedge clk) begin
    if (start | head_load) begin
      if (start) begin
        words        <= segment_words;
        last_count   <= {1'b0, 3'(segment_points - 11'd1)} + 4'd1;
        word         <= '0;
        last_word    <= (segment_words == 8'd1);
        segment_base <= '0;
        drain_job    <= start_job;
        drain_exp    <= start_exponent;
      end else if (last_word) begin
        word         <= '0;
        last_word    <= (words == 8'd1);
        segment_base <= segment_base + words;
      end else begin
        word      <= word + 8'd1;
        last_word <= (word + 8'd2 == words);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start) begin
      if (head_load) begin
        position      <= '0;
        last_position <= 3'(word_count - 4'd1);
      end else begin
        position <= position + 3'(used);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_carry) begin
      carry <= '0;
      for (int j = 0; j < 8; j++) begin
        if (select_last[j]) begin
          carry <= head_point[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      drain_re0   <= send0;
      drain_re1   <= send1;
      drain_first <= first_pending;
      drain_last  <= (remaining == 10'd1);
    end
  end

  assign drain_valid = sending & ~rst;
  assign busy        = active;

endmodule
