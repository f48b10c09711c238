// ============================================================================
// ldm_scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module ldm_scan_shift_tb;

  localparam int  CHAINS      = 17;
  localparam int  APB_CHAIN   = 16;
  localparam int  EXTRA       = 256;
  localparam int  CYCLES_MAX  = 16384;
  localparam real HALF_PERIOD = 5.0;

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
  // Clocks
  // ---------------------------------------------------------------------------
  // Both clocks shift at 100 MHz and in phase. No chain mixes the clocks, so
  // each chain sees one clock only.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      apb_clk = ~apb_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------
  logic [31:0] lengths [CHAINS];
  string       length_file;
  int unsigned seed;
  int          longest;
  int          cycles;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN_SHIFT ERROR no +lengths file given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h1D4F_2A07;
    end
    $readmemh(length_file, lengths);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = longest + EXTRA;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  logic [CHAINS-1:0] sent     [CYCLES_MAX];
  logic [CHAINS-1:0] received [CYCLES_MAX];
  logic [31:0]       random;

  // xorshift32 for the pattern, one step per cycle
  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    core_rst_n  = 1'b1;
    apb_rst_n   = 1'b1;
    eq_valid    = 1'b0;
    eq_first    = 1'b0;
    eq_data     = '0;
    llr_ready   = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    #1;
    if (cycles > CYCLES_MAX) begin
      $display("SCAN_SHIFT ERROR %0d cycles needed, the bench holds %0d", cycles, CYCLES_MAX);
      $finish;
    end
    random = (seed == 0) ? 32'h1 : seed;

    // Inputs change and outputs are sampled on the falling edge, so scan_out
    // holds the state left by the previous rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      received[cycle] = scan_out;
      random          = next_random(random);
      sent[cycle]     = random[CHAINS-1:0];
      scan_in         = sent[cycle];
    end
    @(negedge core_clk);

    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // Each flop's QN inverts, so a chain of odd length returns the pattern
  // inverted. The bit sent before rising edge t leaves the chain before
  // rising edge t + length.
  task automatic report();
    int    passed;
    int    failed;
    int    compared;
    int    errors;
    int    length;
    logic  invert;
    string clock;
    string result;

    passed = 0;
    failed = 0;
    $display("chain  clock     length  inverted  compared  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length  = lengths[chain];
      invert  = length[0];
      clock   = (chain == APB_CHAIN) ? "apb_clk " : "core_clk";
      compared = 0;
      errors  = 0;
      if (length > 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          compared++;
          if (received[cycle][chain] !== (sent[cycle - length][chain] ^ invert)) begin
            errors++;
          end
        end
      end
      if (length > 0 && errors == 0 && compared >= EXTRA) begin
        result = "PASS";
        passed++;
      end else begin
        result = "FAIL";
        failed++;
      end
      $display("%5d  %s  %6d  %s  %8d  %6d  %s", chain, clock, length,
               invert ? "yes     " : "no      ", compared, errors, result);
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $display("SCAN_SHIFT %s", (failed == 0) ? "PASS" : "FAIL");
  endtask

endmodule
