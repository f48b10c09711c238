// ============================================================================
// ldm_regs.sv : APB register file and clock-domain crossings
// ============================================================================

module ldm_regs
  import ldm_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_busy,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_request,
  output cfg_t        cfg,
  output logic        cfg_taken,
  input  logic        core_busy,
  input  logic        slot_active,
  input  logic [1:0]  ev_ecc_corr,
  input  logic [1:0]  ev_ecc_uncorr,
  input  logic        ev_discard,
  input  logic        ev_framing,
  input  logic        ev_reject,
  input  logic        ev_slot_done
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAP         = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS      = 12'h010;
  localparam logic [11:0] ADDR_ERR_MASK    = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT  = 12'h018;
  localparam logic [11:0] ADDR_CNT_CORR    = 12'h020;
  localparam logic [11:0] ADDR_CNT_UNCORR  = 12'h024;
  localparam logic [11:0] ADDR_CNT_DISCARD = 12'h028;
  localparam logic [11:0] ADDR_CNT_REJECT  = 12'h02C;
  localparam logic [11:0] ADDR_CNT_SLOTS   = 12'h030;

  localparam logic [31:0] ID_VALUE  = 32'h4C44_4D01;
  localparam logic [31:0] CAP_VALUE = {5'd0, 11'(MAX_POINTS), 4'd0, 4'(QUEUE_ENTRIES / 2),
                                       1'b0, 3'(LAYERS - 1), 1'b0, 3'(POINTS_PER_CYCLE)};

  typedef struct packed {
    logic        image_taken;
    logic        slot_active;
    logic        busy;
    logic [4:0]  errors;
    logic [15:0] corr;
    logic [15:0] uncorr;
    logic [23:0] discard;
    logic [15:0] reject;
    logic [15:0] slots;
  } snapshot_t;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  // Each synchronizer is cleared by the reset of the domain that reads it and
  // then follows the level that the other domain drives. Each end waits for
  // that level, so a reset of either domain alone completes the four phases
  // instead of hiding a pending acknowledge.
  logic       cfg_req;
  logic       cfg_req_apb;
  logic       cfg_ack;
  logic       cfg_ack_core;
  logic       snap_req;
  logic       snap_req_core;
  logic       snap_ack;
  logic       snap_ack_apb;
  logic       core_in_reset;
  cfg_t       image;
  logic [4:0] clear_request;
  snapshot_t  snapshot;

  ldm_sync u_cfg_req_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .async_in (cfg_req),
    .sync_out (cfg_req_apb)
  );

  ldm_sync u_cfg_ack_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_core)
  );

  ldm_sync u_snap_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (snap_req),
    .sync_out (snap_req_core)
  );

  ldm_sync u_snap_ack_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .async_in (snap_ack),
    .sync_out (snap_ack_apb)
  );

  ldm_sync u_core_reset_sync (
    .clk      (apb_clk),
    .rst      (apb_rst),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  assign apb_busy = cfg_req_apb | cfg_ack | snap_req | snap_ack_apb;

  // ---------------------------------------------------------------------------
  // APB registers
  // ---------------------------------------------------------------------------
  logic        enable;
  logic [4:0]  err_mask;
  logic [5:0]  inject_a;
  logic [5:0]  inject_b;
  logic        flip_a;
  logic        flip_b;
  logic [17:0] ecc_inject;

  logic [11:0] address;
  logic        start;
  logic        access_done;
  logic        core_register;
  logic        mapped;
  logic [31:0] local_value;
  logic [31:0] core_value;
  logic [31:0] reset_value;
  logic        waiting;

  assign ecc_inject  = {flip_b, flip_a, 2'b00, inject_b, 2'b00, inject_a};
  assign address     = {apb_paddr[11:2], 2'b00};
  assign access_done = apb_psel & apb_penable & apb_pready;

  // A transfer starts in any selected cycle while the slave is idle, not only
  // in a setup cycle, so that an access whose setup fell in a reset completes.
  assign start = apb_psel & ~apb_pready & ~waiting;

  // address decode
  always_comb begin
    core_register = 1'b0;
    mapped        = 1'b1;
    local_value   = 32'd0;
    core_value    = 32'd0;
    case (address)
      ADDR_ID:          local_value = ID_VALUE;
      ADDR_CAP:         local_value = CAP_VALUE;
      ADDR_CTRL:        local_value = {31'd0, enable};
      ADDR_ERR_MASK:    local_value = {27'd0, err_mask};
      ADDR_ECC_INJECT:  local_value = {14'd0, ecc_inject};
      ADDR_STATUS: begin
        core_register = 1'b1;
        core_value    = {28'd0, snapshot.image_taken, snapshot.slot_active, snapshot.busy,
                         core_in_reset};
      end
      ADDR_ERRORS: begin
        core_register = 1'b1;
        core_value    = {27'd0, snapshot.errors};
      end
      ADDR_CNT_CORR: begin
        core_register = 1'b1;
        core_value    = {16'd0, snapshot.corr};
      end
      ADDR_CNT_UNCORR: begin
        core_register = 1'b1;
        core_value    = {16'd0, snapshot.uncorr};
      end
      ADDR_CNT_DISCARD: begin
        core_register = 1'b1;
        core_value    = {8'd0, snapshot.discard};
      end
      ADDR_CNT_REJECT: begin
        core_register = 1'b1;
        core_value    = {16'd0, snapshot.reject};
      end
      ADDR_CNT_SLOTS: begin
        core_register = 1'b1;
        core_value    = {16'd0, snapshot.slots};
      end
      default: mapped = 1'b0;
    endcase
  end

  // STATUS keeps its core_reset bit in an access that fails for a core reset
  assign reset_value = {31'd0, address == ADDR_STATUS};

  // transfer control
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      waiting     <= 1'b0;
      snap_req    <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      // local registers and unmapped addresses
      if (start && !core_register) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= ~mapped;
        apb_prdata  <= apb_pwrite ? 32'd0 : local_value;
      end

      // core registers
      if (start && core_register) begin
        if (core_in_reset) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= apb_pwrite ? 32'd0 : reset_value;
        end else begin
          waiting <= 1'b1;
        end
      end

      if (waiting) begin
        if (core_in_reset) begin
          waiting     <= 1'b0;
          snap_req    <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= apb_pwrite ? 32'd0 : reset_value;
        end else if (!snap_req && !snap_ack_apb) begin
          snap_req <= 1'b1;
        end else if (snap_req && snap_ack_apb) begin
          waiting    <= 1'b0;
          snap_req   <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : core_value;
        end
      end
    end
  end

  // clear request held with the snapshot request
  always_ff @(posedge apb_clk) begin
    if (waiting && !snap_req && !snap_ack_apb) begin
      clear_request <= (apb_pwrite && address == ADDR_ERRORS) ? apb_pwdata[4:0] : 5'd0;
    end
  end

  // writes
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      enable   <= 1'b0;
      err_mask <= 5'd0;
      inject_a <= 6'd0;
      inject_b <= 6'd0;
      flip_a   <= 1'b0;
      flip_b   <= 1'b0;
    end else if (access_done && apb_pwrite) begin
      case (address)
        ADDR_CTRL: begin
          enable <= apb_pwdata[0];
        end
        ADDR_ERR_MASK: begin
          err_mask <= apb_pwdata[4:0];
        end
        ADDR_ECC_INJECT: begin
          inject_a <= apb_pwdata[5:0];
          inject_b <= apb_pwdata[13:8];
          flip_a   <= apb_pwdata[16];
          flip_b   <= apb_pwdata[17];
        end
        default: begin
        end
      endcase
    end
  end

  // configuration image, acknowledge side
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_ack <= 1'b0;
    end else if (cfg_req_apb && !cfg_ack) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_apb && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // the image changes only as the acknowledge rises
  always_ff @(posedge apb_clk) begin
    if (!apb_rst && cfg_req_apb && !cfg_ack) begin
      image.ecc_inject <= ecc_inject;
      image.err_mask   <= err_mask;
      image.enable     <= enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: configuration
  // ---------------------------------------------------------------------------
  logic       image_taken;
  logic [4:0] ack_low_cycles;
  logic [5:0] settle_cycles;
  logic       settled;

  // For 63 cycles after its reset the core ignores the acknowledge. Both
  // resets rise together at power-up, and the APB side's synchronous reset
  // needs two apb_clk edges to reach its flops, so until then the
  // acknowledge is not yet defined.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_cycles <= '0;
    end else if (!settled) begin
      settle_cycles <= settle_cycles + 6'd1;
    end
  end

  assign settled = settle_cycles == 6'd63;

  // A request waits until the acknowledge has been low for 31 cycles. After a
  // short core reset the APB side may still hold the acknowledge of the
  // interrupted handshake, whose image would be stale, and 31 core cycles
  // cover its synchronizer and reply.
  always_ff @(posedge core_clk) begin
    if (core_rst || !settled || cfg_ack_core) begin
      ack_low_cycles <= '0;
    end else if (ack_low_cycles != 5'd31) begin
      ack_low_cycles <= ack_low_cycles + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_req     <= 1'b0;
      cfg         <= '0;
      cfg_taken   <= 1'b0;
      image_taken <= 1'b0;
    end else begin
      cfg_taken <= 1'b0;

      if (!cfg_req && ack_low_cycles == 5'd31 && cfg_request) begin
        cfg_req <= 1'b1;
      end

      // an image that arrives after the writer has started a slot is dropped
      if (cfg_req && cfg_ack_core) begin
        cfg_req <= 1'b0;
        if (cfg_request) begin
          cfg         <= image;
          cfg_taken   <= 1'b1;
          image_taken <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: errors, counters and snapshot
  // ---------------------------------------------------------------------------
  logic [4:0]  errors;
  logic [4:0]  error_events;
  logic [4:0]  error_clear;
  logic        snap_take;
  logic [15:0] count_corr;
  logic [15:0] count_uncorr;
  logic [23:0] count_discard;
  logic [15:0] count_reject;
  logic [15:0] count_slots;
  logic [16:0] sum_corr;
  logic [16:0] sum_uncorr;

  assign snap_take    = snap_req_core & ~snap_ack;
  assign error_events = {ev_framing, ev_discard, |ev_ecc_uncorr, |ev_ecc_corr, ev_reject}
                      & ~cfg.err_mask;
  assign error_clear  = snap_take ? clear_request : 5'd0;
  assign sum_corr     = {1'b0, count_corr} + {15'd0, ev_ecc_corr};
  assign sum_uncorr   = {1'b0, count_uncorr} + {15'd0, ev_ecc_uncorr};

  // an event in the cycle of a clear sets the flag again
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
    end
  end

  // saturating counters, slots wrap
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_corr    <= 16'd0;
      count_uncorr  <= 16'd0;
      count_discard <= 24'd0;
      count_reject  <= 16'd0;
      count_slots   <= 16'd0;
    end else begin
      count_corr   <= sum_corr[16] ? 16'hFFFF : sum_corr[15:0];
      count_uncorr <= sum_uncorr[16] ? 16'hFFFF : sum_uncorr[15:0];

      if (ev_discard && count_discard != 24'hFF_FFFF) begin
        count_discard <= count_discard + 24'd1;
      end

      if (ev_reject && count_reject != 16'hFFFF) begin
        count_reject <= count_reject + 16'd1;
      end

      if (ev_slot_done) begin
        count_slots <= count_slots + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_core && snap_ack) begin
      snap_ack <= 1'b0;
    end
  end

  // held for the APB side until the next request
  always_ff @(posedge core_clk) begin
    if (!core_rst && snap_take) begin
      snapshot.image_taken <= image_taken;
      snapshot.slot_active <= slot_active;
      snapshot.busy        <= core_busy;
      snapshot.errors      <= errors;
      snapshot.corr        <= count_corr;
      snapshot.uncorr      <= count_uncorr;
      snapshot.discard     <= count_discard;
      snapshot.reject      <= count_reject;
      snapshot.slots       <= count_slots;
    end
  end

endmodule
