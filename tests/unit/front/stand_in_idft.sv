// ============================================================================
// stand_in_idft.sv : engine stand-in that reads stage 1
// ============================================================================

// Takes one job at a time, reads its layer symbol through the stage-1 port
// and keeps the words for the testbench. gap sets idle cycles after a job.
module ldm_idft
  import ldm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        job_valid,
  output logic        job_ready,
  input  job_t        job,
  output logic        stage1_active,
  output logic        stage1_done,
  output logic        sb_rd_en,
  output logic [1:0]  sb_rd_layer,
  output logic        sb_rd_half,
  output logic [9:0]  sb_rd_pair,
  input  logic        sb_rd_valid,
  input  logic [31:0] sb_rd_re0,
  input  logic [31:0] sb_rd_re1,
  output logic        weight_start,
  output job_t        weight_job,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [31:0] drain_re0,
  output logic [31:0] drain_re1,
  output logic        drain_first,
  output logic        drain_last,
  output job_t        drain_job,
  output logic [4:0]  drain_exp,
  output logic        busy
);

  typedef enum logic [2:0] {IDLE, SETUP, START, WARN, READ, RETURN, GAP} state_t;

  state_t      state;
  job_t        current;
  logic [9:0]  returned;
  logic [7:0]  gap_left;
  logic [31:0] words [MAX_POINTS];
  logic [3:0]  valid_history;
  int          gap = 0;
  int          latency_errors = 0;

  assign job_ready     = (state == IDLE) & ~rst;
  assign stage1_active = (state == WARN) | (state == READ) | (state == RETURN);
  assign sb_rd_en      = state == READ;
  assign sb_rd_layer   = current.layer;
  assign sb_rd_half    = current.half;
  assign busy          = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      stage1_done <= 1'b0;
      returned    <= '0;
    end else begin
      stage1_done <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            current <= job;
            state   <= SETUP;
          end
        end
        SETUP: begin
          state <= START;
        end
        START: begin
          state <= WARN;
        end
        WARN: begin
          sb_rd_pair <= '0;
          returned   <= '0;
          state      <= READ;
        end
        READ: begin
          sb_rd_pair <= sb_rd_pair + 10'd1;
          if (sb_rd_pair == 10'(current.n_points / 2 - 1)) begin
            state <= RETURN;
          end
        end
        RETURN: begin
          if (sb_rd_valid && returned == 10'(current.n_points / 2 - 1)) begin
            stage1_done <= 1'b1;
            gap_left    <= 8'(gap);
            state       <= GAP;
          end
        end
        GAP: begin
          gap_left <= gap_left - 8'd1;
          if (gap_left == 8'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (sb_rd_valid) begin
        returned <= returned + 10'd1;
        words[2 * returned]     <= sb_rd_re0;
        words[2 * returned + 1] <= sb_rd_re1;
      end
    end
  end

  // read data returns exactly SB_RD_LATENCY cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[2:0], sb_rd_en};
      if (sb_rd_valid != valid_history[SB_RD_LATENCY - 1]) begin
        latency_errors <= latency_errors + 1;
      end
    end
  end

  // As in the engine, weight_start comes while busy and a cycle ahead of
  // stage1_active, which the registered gate enables rely on.
  assign weight_start = state == START;
  assign weight_job   = '0;
  assign drain_valid  = 1'b0;
  assign drain_re0    = '0;
  assign drain_re1    = '0;
  assign drain_first  = 1'b0;
  assign drain_last   = 1'b0;
  assign drain_job    = '0;
  assign drain_exp    = '0;

endmodule
