// ============================================================================
// ldm_reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ldm_reset_x_tb;

  localparam real CORE_HIGH     = 0.444;
  localparam real CORE_LOW      = 0.445;
  localparam real APB_HALF      = 2.5;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  CHECK_CYCLES  = 200;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         eq_valid;
  logic         eq_ready;
  logic         eq_first;
  logic [3:0]   eq_slot;
  logic [159:0] eq_data;
  logic         llr_valid;
  logic         llr_ready;
  logic [127:0] llr_data;
  logic [17:0]  llr_addr;
  logic [1:0]   llr_layer;
  logic [15:0]  llr_mask;
  logic         llr_last;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic [3:0]   desc_slot;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  ldm dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_first    (eq_first),
    .eq_slot     (eq_slot),
    .eq_data     (eq_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_addr    (llr_addr),
    .llr_layer   (llr_layer),
    .llr_mask    (llr_mask),
    .llr_last    (llr_last),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .desc_slot   (desc_slot),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever begin
      #(APB_HALF);
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    eq_valid    = 1'b0;
    eq_first    = 1'b0;
    eq_slot     = 4'd0;
    eq_data     = '0;
    llr_ready   = 1'b1;
    desc_valid  = 1'b0;
    desc_data   = '0;
    desc_slot   = 4'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"eq_ready", "desc_ready", "llr_valid", "llr_last",
                             "llr_mask", "llr_layer", "apb_pready", "apb_pslverr"};
  int    unknown_count [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    last_unknown  [OUTPUTS];
  int    core_checked;
  int    apb_checked;

  task automatic note(input int index, input logic unknown, input int cycle);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index]++;
      last_unknown[index] = cycle;
    end
  endtask

  // Resets are released on a falling edge, and outputs are sampled halfway
  // through the low phase, before the next rising edge.
  task automatic check_core;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      #(CORE_LOW / 2.0);
      note(0, ^eq_ready === 1'bx, cycle);
      note(1, ^desc_ready === 1'bx, cycle);
      note(2, ^llr_valid === 1'bx, cycle);
      note(3, ^llr_last === 1'bx, cycle);
      note(4, ^llr_mask === 1'bx, cycle);
      note(5, ^llr_layer === 1'bx, cycle);
      core_checked++;
    end
  endtask

  task automatic check_apb;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge apb_clk);
      #(APB_HALF / 2.0);
      note(6, ^apb_pready === 1'bx, cycle);
      note(7, ^apb_pslverr === 1'bx, cycle);
      apb_checked++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  int failed;

  initial begin
    core_checked = 0;
    apb_checked  = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end

    fork
      check_core();
      check_apb();
    join

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("%-12s unknown in %0d of %0d cycles, first %0d and last %0d after release",
                 names[index], unknown_count[index], CHECK_CYCLES,
                 first_unknown[index], last_unknown[index]);
      end else begin
        $display("%-12s known in all %0d cycles", names[index], CHECK_CYCLES);
      end
    end

    if (failed == 0 && core_checked == CHECK_CYCLES && apb_checked == CHECK_CYCLES) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish(0);
  end

endmodule
