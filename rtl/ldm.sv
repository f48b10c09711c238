// ============================================================================
// ldm.sv : Glenboro-LDM layer demapper, top level
// ============================================================================

module ldm
  import ldm_pkg::*;
(
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // equalizer stream, west
  input  logic         eq_valid,
  output logic         eq_ready,
  input  logic         eq_first,
  input  logic [3:0]   eq_slot,
  input  logic [159:0] eq_data,

  // LLR write port, east
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [127:0] llr_data,
  output logic [17:0]  llr_addr,
  output logic [1:0]   llr_layer,
  output logic [15:0]  llr_mask,
  output logic         llr_last,

  // slot descriptor, north
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic [3:0]   desc_slot,

  // APB, north
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst;
  logic apb_rst;

  ldm_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  ldm_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .test_mode   (test_mode),
    .rst         (apb_rst)
  );

  // Each unit takes a registered copy of the core reset, so that no reset
  // net spans the die. The copies are kept apart in synthesis, and every
  // unit leaves reset in the same cycle, one after core_rst.
  logic regs_core_rst;
  logic seq_rst;
  logic writer_rst;
  logic engine_rst;
  logic weight_rst;
  logic demap_rst;
  logic deint_rst;

  (* keep *) always_ff @(posedge core_clk) regs_core_rst <= core_rst;
  (* keep *) always_ff @(posedge core_clk) seq_rst       <= core_rst;
  (* keep *) always_ff @(posedge core_clk) writer_rst    <= core_rst;
  (* keep *) always_ff @(posedge core_clk) engine_rst    <= core_rst;
  (* keep *) always_ff @(posedge core_clk) weight_rst    <= core_rst;
  (* keep *) always_ff @(posedge core_clk) demap_rst     <= core_rst;
  (* keep *) always_ff @(posedge core_clk) deint_rst     <= core_rst;

  // Port copies hold eq_ready, desc_ready and llr_valid low in the same
  // cycles as the units' copies. The equalizer, controller and combiner are
  // not in the core's reset, so these outputs change only on clock edges.
  logic eq_port_rst;
  logic desc_port_rst;
  logic llr_port_rst;

  (* keep *) always_ff @(posedge core_clk) eq_port_rst   <= core_rst;
  (* keep *) always_ff @(posedge core_clk) desc_port_rst <= core_rst;
  (* keep *) always_ff @(posedge core_clk) llr_port_rst  <= core_rst;

  // ---------------------------------------------------------------------------
  // Unit clocks
  // ---------------------------------------------------------------------------
  logic seq_clk;
  logic writer_clk;
  logic engine_clk;
  logic back_clk;
  logic regs_clk;
  logic writer_busy;
  logic engine_busy;
  logic back_busy;
  logic regs_busy;
  logic job_valid;
  logic job_issue;
  logic stage1_active;
  logic weight_start;
  logic writer_enable_next;
  logic engine_enable_next;
  logic back_enable_next;
  logic writer_closed;
  logic engine_closed;
  logic back_closed;
  logic writer_enable;
  logic engine_enable;
  logic back_enable;
  logic eq_enable;

  // Each root gate takes ENA straight from a flop on core_clk, because the
  // gate sits at the root of the tree and an enable from the leaf registers
  // arrives there too late. The flop loads what the unit needs in the next
  // cycle, so a job about to issue and a stage 1 about to start open their
  // gates a cycle ahead. core_rst keeps a gate open in every cycle of the
  // unit's reset copy, which follows it by one cycle.
  assign writer_enable_next = core_rst | eq_valid | writer_busy | stage1_active | weight_start;
  assign engine_enable_next = core_rst | job_issue | job_valid | engine_busy;
  assign back_enable_next   = core_rst | engine_busy | back_busy;

  // The flops hold the inverted enables, because ASAP7 flops have only a QN
  // output. QN then drives ENA with no inverter between them.
  (* keep *) always_ff @(posedge core_clk) writer_closed <= ~writer_enable_next;
  (* keep *) always_ff @(posedge core_clk) engine_closed <= ~engine_enable_next;
  (* keep *) always_ff @(posedge core_clk) back_closed   <= ~back_enable_next;

  assign writer_enable = ~writer_closed;
  assign engine_enable = ~engine_closed;
  assign back_enable   = ~back_closed;

  // copy of the writer enable for eq_ready, at the west port
  (* keep *) always_ff @(posedge core_clk) eq_enable <= writer_enable_next;

  ldm_clock_gate u_seq_gate (
    .clk       (core_clk),
    .enable    (1'b1),
    .test_mode (test_mode),
    .gclk      (seq_clk)
  );

  ldm_clock_gate u_writer_gate (
    .clk       (core_clk),
    .enable    (writer_enable),
    .test_mode (test_mode),
    .gclk      (writer_clk)
  );

  ldm_clock_gate u_engine_gate (
    .clk       (core_clk),
    .enable    (engine_enable),
    .test_mode (test_mode),
    .gclk      (engine_clk)
  );

  ldm_clock_gate u_back_gate (
    .clk       (core_clk),
    .enable    (back_enable),
    .test_mode (test_mode),
    .gclk      (back_clk)
  );

  ldm_clock_gate u_regs_gate (
    .clk       (apb_clk),
    .enable    (1'b1),
    .test_mode (test_mode),
    .gclk      (regs_clk)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  cfg_t       cfg;
  logic       cfg_request;
  logic       cfg_taken;
  logic [1:0] ev_ecc_corr;
  logic [1:0] ev_ecc_uncorr;
  logic       ev_discard;
  logic       ev_framing;
  logic       ev_reject;
  logic       ev_slot_done;
  logic       slot_active;

  ldm_regs u_regs (
    .apb_clk       (regs_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_busy      (regs_busy),
    .core_clk      (seq_clk),
    .core_rst      (regs_core_rst),
    .cfg_request   (cfg_request),
    .cfg           (cfg),
    .cfg_taken     (cfg_taken),
    .core_busy     (writer_busy | engine_busy | back_busy),
    .slot_active   (slot_active),
    .ev_ecc_corr   (ev_ecc_corr),
    .ev_ecc_uncorr (ev_ecc_uncorr),
    .ev_discard    (ev_discard),
    .ev_framing    (ev_framing),
    .ev_reject     (ev_reject),
    .ev_slot_done  (ev_slot_done)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic             set_valid;
  logic             set_reject;
  set_t             set_info;
  logic             set_take;
  logic             set_drop;
  logic             half_next;
  logic [1:0]       half_free;
  logic             sym_start;
  logic             sym_done;
  logic [3:0][18:0] sym_err_sum;
  logic [3:0][16:0] sym_in_max;
  logic             slot_done;
  job_t             job;
  logic             job_ready;
  logic             stage1_done;
  logic             queue_desc_ready;

  ldm_sequencer u_sequencer (
    .clk          (seq_clk),
    .rst          (seq_rst),
    .cfg          (cfg),
    .desc_valid   (desc_valid),
    .desc_ready   (queue_desc_ready),
    .desc_data    (desc_data),
    .desc_slot    (desc_slot),
    .set_valid    (set_valid),
    .set_reject   (set_reject),
    .set_info     (set_info),
    .set_take     (set_take),
    .set_drop     (set_drop),
    .half_next    (half_next),
    .half_free    (half_free),
    .sym_start    (sym_start),
    .sym_done     (sym_done),
    .sym_err_sum  (sym_err_sum),
    .sym_in_max   (sym_in_max),
    .slot_done    (slot_done),
    .job_valid    (job_valid),
    .job_issue    (job_issue),
    .job_ready    (job_ready),
    .job          (job),
    .stage1_done  (stage1_done),
    .slot_active  (slot_active),
    .ev_reject    (ev_reject),
    .ev_slot_done (ev_slot_done)
  );

  // ---------------------------------------------------------------------------
  // Input writer and symbol buffers
  // ---------------------------------------------------------------------------
  logic [7:0]        sb_ce;
  logic [7:0]        sb_we;
  logic [7:0][10:0]  sb_addr;
  logic [7:0][38:0]  sb_wdata;
  logic [7:0][38:0]  sb_rdata;
  logic              sb_rd_en;
  logic [1:0]        sb_rd_layer;
  logic              sb_rd_half;
  logic [9:0]        sb_rd_pair;
  logic              sb_rd_valid;
  logic [31:0]       sb_rd_re0;
  logic [31:0]       sb_rd_re1;
  logic              writer_eq_ready;

  ldm_input_writer u_writer (
    .clk           (writer_clk),
    .rst           (writer_rst),
    .cfg           (cfg),
    .eq_valid      (eq_valid),
    .eq_ready      (writer_eq_ready),
    .eq_enable     (eq_enable),
    .eq_first      (eq_first),
    .eq_slot       (eq_slot),
    .eq_data       (eq_data),
    .set_valid     (set_valid),
    .set_reject    (set_reject),
    .set_info      (set_info),
    .set_take      (set_take),
    .set_drop      (set_drop),
    .half_next     (half_next),
    .half_free     (half_free),
    .sym_start     (sym_start),
    .sym_done      (sym_done),
    .sym_err_sum   (sym_err_sum),
    .sym_in_max    (sym_in_max),
    .slot_done     (slot_done),
    .cfg_request   (cfg_request),
    .cfg_taken     (cfg_taken),
    .busy          (writer_busy),
    .stage1_active (stage1_active),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_layer   (sb_rd_layer),
    .sb_rd_half    (sb_rd_half),
    .sb_rd_pair    (sb_rd_pair),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_re0     (sb_rd_re0),
    .sb_rd_re1     (sb_rd_re1),
    .sb_ce         (sb_ce),
    .sb_we         (sb_we),
    .sb_addr       (sb_addr),
    .sb_wdata      (sb_wdata),
    .sb_rdata      (sb_rdata),
    .ev_ecc_corr   (ev_ecc_corr),
    .ev_ecc_uncorr (ev_ecc_uncorr),
    .ev_discard    (ev_discard),
    .ev_framing    (ev_framing)
  );

  assign eq_ready   = writer_eq_ready & ~eq_port_rst;
  assign desc_ready = queue_desc_ready & ~desc_port_rst;

  // symbol buffer 2L + b is bank b of layer L
  for (genvar sb = 0; sb < 8; sb++) begin : g_sb
    ldm_sram_sb u_sram (
      .clk   (writer_clk),
      .ce    (sb_ce[sb]),
      .we    (sb_we[sb]),
      .addr  (sb_addr[sb]),
      .wdata (sb_wdata[sb]),
      .rdata (sb_rdata[sb])
    );
  end

  // ---------------------------------------------------------------------------
  // Inverse DFT engine
  // ---------------------------------------------------------------------------
  job_t        weight_job;
  logic        drain_valid;
  logic        drain_ready;
  logic [31:0] drain_re0;
  logic [31:0] drain_re1;
  logic        drain_first;
  logic        drain_last;
  job_t        drain_job;
  logic [4:0]  drain_exp;

  ldm_idft u_idft (
    .clk           (engine_clk),
    .rst           (engine_rst),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .stage1_active (stage1_active),
    .stage1_done   (stage1_done),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_layer   (sb_rd_layer),
    .sb_rd_half    (sb_rd_half),
    .sb_rd_pair    (sb_rd_pair),
    .sb_rd_valid   (sb_rd_valid),
    .sb_rd_re0     (sb_rd_re0),
    .sb_rd_re1     (sb_rd_re1),
    .weight_start  (weight_start),
    .weight_job    (weight_job),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_re0     (drain_re0),
    .drain_re1     (drain_re1),
    .drain_first   (drain_first),
    .drain_last    (drain_last),
    .drain_job     (drain_job),
    .drain_exp     (drain_exp),
    .busy          (engine_busy)
  );

  // ---------------------------------------------------------------------------
  // Weight unit, demapper and deinterleave writer
  // ---------------------------------------------------------------------------
  logic             gain_valid;
  logic             gain_pop;
  logic [15:0]      gain_mant;
  logic [6:0]       gain_shift;
  logic [13:0]      gain_step;
  logic             weight_busy;
  logic             demap_busy;
  logic             deint_busy;
  logic             deint_llr_valid;
  logic             llr_in_valid;
  logic             llr_in_ready;
  logic [15:0][7:0] llr_in;
  logic             llr_in_first;
  logic             llr_in_last;
  job_t             llr_in_job;

  ldm_weight u_weight (
    .clk        (back_clk),
    .rst        (weight_rst),
    .start      (weight_start),
    .job        (weight_job),
    .gain_valid (gain_valid),
    .gain_pop   (gain_pop),
    .gain_mant  (gain_mant),
    .gain_shift (gain_shift),
    .gain_step  (gain_step),
    .busy       (weight_busy)
  );

  ldm_demapper u_demapper (
    .clk          (back_clk),
    .rst          (demap_rst),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_re0    (drain_re0),
    .drain_re1    (drain_re1),
    .drain_first  (drain_first),
    .drain_last   (drain_last),
    .drain_job    (drain_job),
    .drain_exp    (drain_exp),
    .gain_valid   (gain_valid),
    .gain_pop     (gain_pop),
    .gain_mant    (gain_mant),
    .gain_shift   (gain_shift),
    .gain_step    (gain_step),
    .out_valid    (llr_in_valid),
    .out_ready    (llr_in_ready),
    .out_llr      (llr_in),
    .out_first    (llr_in_first),
    .out_last     (llr_in_last),
    .out_job      (llr_in_job),
    .busy         (demap_busy)
  );

  ldm_deinterleave u_deinterleave (
    .clk       (back_clk),
    .rst       (deint_rst),
    .in_valid  (llr_in_valid),
    .in_ready  (llr_in_ready),
    .in_llr    (llr_in),
    .in_first  (llr_in_first),
    .in_last   (llr_in_last),
    .in_job    (llr_in_job),
    .llr_valid (deint_llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_addr  (llr_addr),
    .llr_layer (llr_layer),
    .llr_mask  (llr_mask),
    .llr_last  (llr_last),
    .busy      (deint_busy)
  );

  assign back_busy = weight_busy | demap_busy | deint_busy;

  assign llr_valid = deint_llr_valid & ~llr_port_rst;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // No unit may need a clock edge while its gate is closed. The checks start
  // once core_rst_n is released, because the enable flops have no reset.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !test_mode) begin
      assert (writer_enable || !(eq_valid && eq_ready))
        else $error("eq_ beat accepted with the writer gate closed");
      assert (writer_enable || !(writer_rst || writer_busy || stage1_active))
        else $error("writer active with its gate closed");
      assert (engine_enable || !(engine_rst || engine_busy || job_valid))
        else $error("engine active with its gate closed");
      assert (back_enable || !(weight_rst || demap_rst || deint_rst || back_busy || weight_start || drain_valid))
        else $error("back end active with its gate closed");
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // chains are stitched by the flow, which rewires these outputs
  assign scan_out = '0;

endmodule
