// ============================================================================
// ldm_tb.sv : Glenboro-LDM top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module ldm_tb;

  // ---------------------------------------------------------------------------
  // Limits and register map
  // ---------------------------------------------------------------------------
  localparam int DESC_MAX    = 1024;
  localparam int BEAT_MAX    = 131072;
  localparam int SYMBOL_MAX  = 64;
  localparam int ERROR_LIMIT = 8;
  localparam int APB_WAITS   = 16;
  localparam int IMAGE_POLLS = 64;
  localparam int LAYERS      = 4;

  localparam real APB_HALF   = 2.5;
  localparam real APB_SAMPLE = 1.25;
  localparam real IDLE_NS    = 20000.0;
  localparam real RUN_NS     = 3000000.0;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAP         = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS      = 12'h010;
  localparam logic [11:0] ADDR_ERR_MASK    = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT  = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED    = 12'h01C;
  localparam logic [11:0] ADDR_CNT_CORR    = 12'h020;
  localparam logic [11:0] ADDR_CNT_UNCORR  = 12'h024;
  localparam logic [11:0] ADDR_CNT_DISCARD = 12'h028;
  localparam logic [11:0] ADDR_CNT_REJECT  = 12'h02C;
  localparam logic [11:0] ADDR_CNT_SLOTS   = 12'h030;

  localparam logic [31:0] ID_VALUE         = 32'h4C44_4D01;
  localparam logic [31:0] ECC_INJECT_BITS  = 32'h0003_3F3F;

  // counters in meta order
  localparam int COUNTERS = 5;
  localparam int CORR     = 0;
  localparam int UNCORR   = 1;
  localparam int DISCARD  = 2;
  localparam int REJECT   = 3;
  localparam int SLOTS    = 4;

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
  // Clocks
  // ---------------------------------------------------------------------------
  real    core_period;
  real    core_high;
  real    core_low;
  real    core_sample;
  longint cycle_count;
  longint last_transfer;
  real    last_rise;
  int     fall_edges;
  int     rise_edges;

  // Inputs change on falling edges and are sampled a quarter cycle before
  // the rising edge, so no check depends on the order of same-time events.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.889;
    end
    core_high   = $floor(core_period * 500.0) / 1000.0;
    core_low    = core_period - core_high;
    core_sample = $floor(core_low * 500.0) / 1000.0;
    core_clk    = 1'b0;
    last_rise   = 0.0;
    fall_edges  = 0;
    rise_edges  = 0;
    forever begin
      #(core_low);
      last_rise  = $realtime;
      fall_edges = fall_edges + 1;
      rise_edges = rise_edges + 1;
      core_clk   = 1'b1;
      #(core_high);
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
    cycle_count   = 0;
    last_transfer = 0;
  end

  always @(posedge core_clk) begin
    cycle_count <= cycle_count + 1;
  end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  string        case_name;
  logic [31:0]  meta      [16];
  logic [63:0]  desc_mem  [DESC_MAX];
  logic [160:0] beat_mem  [BEAT_MAX];
  logic [167:0] llr_mem   [BEAT_MAX];
  logic [160:0] rest_mem  [BEAT_MAX];
  int           beat_slot [BEAT_MAX];
  int           set_end   [DESC_MAX];
  int           desc_total;
  int           beat_total;
  int           llr_total;
  int           set_total;
  int           slot0_start;
  int           slot0_end;
  int           slot0_llr_end;

  // slot numbers, and where each slot starts in eq.hex and llr.hex
  int           slot_counter;
  int           slot_total;
  int           stray_beat;
  int           desc_set    [DESC_MAX];
  logic [3:0]   set_number  [DESC_MAX];
  logic [3:0]   slot_number [DESC_MAX];
  int           slot_begin  [DESC_MAX + 1];
  int           llr_begin   [DESC_MAX + 1];

  // ---------------------------------------------------------------------------
  // Stream state
  // ---------------------------------------------------------------------------
  string       test_name;
  bit          streams_on;
  bit          presenting_rest;
  bit          late_mode;
  bit          late_beat_taken;
  bit          back_pressure;
  bit          monitors_on;
  bit          core_reset_check;
  bit          apb_reset_check;
  bit          first_cycle_check;
  bit          free_beats;
  bit          vary_numbers;
  bit          llr_hold;
  logic [4:0]  error_mask;
  logic [31:0] lfsr;
  int          desc_next;
  int          desc_stop;
  int          beat_next;
  int          beat_stop;
  int          llr_next;
  int          llr_stop;
  int          rest_next;
  int          rest_total;
  int          error_count;

  // layer starts as seen at the LLR port
  int          symbol_count;
  int          symbol_layers [SYMBOL_MAX];
  longint      layer_start   [SYMBOL_MAX][LAYERS];
  int          previous_layer;
  real         load_start_ns;
  real         load_end_ns;

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  function automatic void fail(input string reason);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string reason);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $finish;
  endfunction

  initial begin
    #(RUN_NS);
    fatal($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, RUN_NS));
  end

  // ---------------------------------------------------------------------------
  // Descriptor source
  // ---------------------------------------------------------------------------
  function automatic bit desc_allowed();
    if (!streams_on || desc_next >= desc_stop) begin
      return 1'b0;
    end
    if (late_mode && !late_beat_taken && set_total > 0 && desc_next < set_end[0]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A set takes the number sent with its last descriptor, so the others
  // may carry another one.
  function automatic logic [3:0] desc_number(input int index);
    logic [3:0] number;
    number = set_number[desc_set[index]];
    if (vary_numbers && !desc_mem[index][2]) begin
      number = number + 4'd8;
    end
    return number;
  endfunction

  always begin
    @(negedge core_clk);
    if (desc_allowed()) begin
      desc_valid = 1'b1;
      desc_data  = desc_mem[desc_next];
      desc_slot  = desc_number(desc_next);
    end else begin
      desc_valid = 1'b0;
      desc_data  = '0;
      desc_slot  = 4'(slot_counter + 9);
    end

    #(core_sample);
    if (desc_valid && desc_ready) begin
      desc_next     = desc_next + 1;
      last_transfer = cycle_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer source
  // ---------------------------------------------------------------------------
  // A slot's beats wait for its whole descriptor set, except the first beat
  // of slot 0 in a late case. Beats left over from a slot cut by a core reset
  // go first and wait for nothing.
  function automatic bit beat_allowed();
    int slot;
    if (!streams_on || beat_next >= beat_stop) begin
      return 1'b0;
    end
    slot = beat_slot[beat_next];
    if (slot < 0 || slot >= set_total) begin
      return 1'b1;
    end
    if (late_mode && slot == 0 && beat_next == slot0_start) begin
      return 1'b1;
    end
    return free_beats || desc_next >= set_end[slot];
  endfunction

  // eq_slot is read only with eq_first. Other beats carry numbers of later
  // slots, which would drop the waiting set if they were compared.
  function automatic logic [3:0] beat_number(input int index);
    int slot;
    slot = beat_slot[index];
    if (slot < 0) begin
      return 4'(slot_counter + index % 7);
    end
    if (!beat_mem[index][160]) begin
      return slot_number[slot] + 4'(1 + index % 7);
    end
    if (index == stray_beat && slot + 1 < slot_total) begin
      return slot_number[slot + 1];
    end
    return slot_number[slot];
  endfunction

  // Idle gaps after some beats (+eq_gap=N, up to N - 1 cycles) let the
  // writer's clock gate close and open again within a slot.
  int          eq_gap      = 0;
  int          eq_gap_left = 0;
  logic        eq_holding  = 1'b0;
  logic [31:0] eq_gap_seed = 32'h2468_ACE1;

  initial begin
    void'($value$plusargs("eq_gap=%d", eq_gap));
  end

  always begin
    @(negedge core_clk);
    presenting_rest = streams_on && rest_next < rest_total;
    if (eq_gap_left > 0 && !eq_holding) begin
      eq_gap_left     = eq_gap_left - 1;
      presenting_rest = 1'b0;
      eq_valid        = 1'b0;
      eq_first        = 1'b0;
      eq_data         = '0;
    end else if (presenting_rest) begin
      eq_valid = 1'b1;
      eq_first = rest_mem[rest_next][160];
      eq_slot  = 4'(slot_counter + 3 + rest_next % 5);
      eq_data  = rest_mem[rest_next][159:0];
    end else if (beat_allowed()) begin
      eq_valid = 1'b1;
      eq_first = beat_mem[beat_next][160];
      eq_slot  = beat_number(beat_next);
      eq_data  = beat_mem[beat_next][159:0];
    end else begin
      eq_valid = 1'b0;
      eq_first = 1'b0;
      eq_data  = '0;
    end

    eq_holding = eq_valid;
    #(core_sample);
    if (eq_valid && eq_ready) begin
      last_transfer = cycle_count;
      eq_holding    = 1'b0;
      if (eq_gap > 0) begin
        eq_gap_seed = eq_gap_seed ^ (eq_gap_seed << 13);
        eq_gap_seed = eq_gap_seed ^ (eq_gap_seed >> 17);
        eq_gap_seed = eq_gap_seed ^ (eq_gap_seed << 5);
        eq_gap_left = (eq_gap_seed % 100 < 30) ? int'((eq_gap_seed >> 8) % eq_gap) : 0;
      end
    end
    if (eq_valid && eq_ready && presenting_rest) begin
      rest_next = rest_next + 1;
    end else if (eq_valid && eq_ready) begin
      if (late_mode && beat_next == slot0_start) begin
        late_beat_taken = 1'b1;
      end
      beat_next = beat_next + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // LLR sink and port checks
  // ---------------------------------------------------------------------------
  function automatic void check_llr_beat(input logic [167:0] expected);
    logic [127:0] lanes;
    for (int lane = 0; lane < 16; lane++) begin
      lanes[8*lane +: 8] = {8{expected[146 + lane]}};
    end
    if (llr_last !== expected[164]
        || llr_layer !== expected[163:162]
        || llr_mask !== expected[161:146]
        || llr_addr !== expected[145:128]
        || (llr_data & lanes) !== (expected[127:0] & lanes)) begin
      fail($sformatf("case %s LLR beat %0d: got last %0d layer %0d mask %04h addr %05h data %032h",
                     case_name, llr_next, llr_last, llr_layer, llr_mask, llr_addr, llr_data & lanes));
      $display("    expected last %0d layer %0d mask %04h addr %05h data %032h",
               expected[164], expected[163:162], expected[161:146], expected[145:128], expected[127:0] & lanes);
    end
  endfunction

  function automatic void record_layer_start();
    if (llr_next != 0 && int'(llr_layer) == previous_layer) begin
      return;
    end
    if (symbol_count == 0 || int'(llr_layer) <= previous_layer) begin
      symbol_count = symbol_count + 1;
    end
    previous_layer = int'(llr_layer);
    if (symbol_count <= SYMBOL_MAX && symbol_layers[symbol_count - 1] < LAYERS) begin
      layer_start[symbol_count - 1][symbol_layers[symbol_count - 1]] = cycle_count;
      symbol_layers[symbol_count - 1] = symbol_layers[symbol_count - 1] + 1;
    end
  endfunction

  function automatic logic next_llr_ready();
    if (llr_hold) begin
      return 1'b0;
    end
    if (!back_pressure) begin
      return 1'b1;
    end
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return (lfsr % 10) >= 3;
  endfunction

  always begin
    @(negedge core_clk);
    llr_ready = next_llr_ready();

    #(core_sample);
    core_reset_check = monitors_on && !core_rst_n && fall_edges >= 3;
    release_check();
    if (core_reset_check && (eq_ready || desc_ready || llr_valid)) begin
      fail($sformatf("core reset asserted but eq_ready %0d desc_ready %0d llr_valid %0d",
                     eq_ready, desc_ready, llr_valid));
    end

    if (first_cycle_check) begin
      first_cycle_check = 1'b0;
      if (!eq_valid || !desc_valid) begin
        fail($sformatf("first cycle after the core reset: desc_valid %0d eq_valid %0d, %0d descriptors taken",
                       desc_valid, eq_valid, desc_next));
      end
      if (eq_ready || desc_ready || llr_valid) begin
        fail($sformatf("first cycle after the core reset: eq_ready %0d desc_ready %0d llr_valid %0d",
                       eq_ready, desc_ready, llr_valid));
      end
    end

    // a beat during a core reset is reported above
    if (monitors_on && !core_reset_check && llr_valid && llr_ready) begin
      if (llr_next >= llr_stop) begin
        fail($sformatf("case %s: unexpected LLR beat after %0d beats (layer %0d addr %05h mask %04h)",
                       case_name, llr_next, llr_layer, llr_addr, llr_mask));
      end else begin
        check_llr_beat(llr_mem[llr_next]);
        record_layer_start();
        load_end_ns   = $realtime;
        last_transfer = cycle_count;
        llr_next      = llr_next + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset at the ports
  // ---------------------------------------------------------------------------
  // The equalizer, the controller and the HARQ combiner stay out of the core
  // reset, so the handshake outputs may change only on rising edges of
  // core_clk. They are low from the third edge after core_rst_n falls.
  always @(eq_ready or desc_ready or llr_valid) begin
    if (monitors_on && $realtime != last_rise) begin
      fail($sformatf("eq_ready %0d desc_ready %0d llr_valid %0d changed %0.3f ns after a rising edge of core_clk",
                     eq_ready, desc_ready, llr_valid, $realtime - last_rise));
    end
  end

  always @(negedge core_rst_n) begin
    fall_edges = 0;
  end

  always @(posedge core_rst_n) begin
    rise_edges = 0;
  end

  // The first eq_ beat after a core reset transfers on the seventh rising
  // edge after core_rst_n rises, and none of the outputs rises before it.
  function automatic void release_check();
    if (!monitors_on || !core_rst_n || rise_edges > 6) begin
      return;
    end
    if (rise_edges < 6 && (eq_ready || desc_ready || llr_valid)) begin
      fail($sformatf("before edge %0d after core_rst_n rose: eq_ready %0d desc_ready %0d llr_valid %0d",
                     rise_edges + 1, eq_ready, desc_ready, llr_valid));
    end
    if (rise_edges == 6 && !eq_ready) begin
      fail("eq_ready low before the seventh rising edge after core_rst_n rose");
    end
  endfunction

  always begin
    @(negedge apb_clk);
    #(APB_SAMPLE);
    if (apb_reset_check && apb_pready) begin
      fail("apb_pready high while apb_rst_n is asserted");
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  function automatic bit core_register(input logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_ERRORS || address >= ADDR_CNT_CORR;
  endfunction

  // Starts the setup phase at once, so the caller sets the first cycle.
  task automatic apb_transfer(input  logic        write,
                              input  logic [11:0] address,
                              input  logic [31:0] wdata,
                              input  int          max_waits,
                              output logic [31:0] rdata,
                              output logic        slverr);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);

    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits       = 0;
    #(APB_SAMPLE);
    while (!apb_pready) begin
      if (waits >= max_waits) begin
        fatal($sformatf("APB access (pwrite %0d) of %03h: no pready after %0d wait cycles", write, address, waits));
      end
      waits = waits + 1;
      @(negedge apb_clk);
      #(APB_SAMPLE);
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;

    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        slverr);
    @(negedge apb_clk);
    apb_transfer(write, address, wdata, core_register(address) ? APB_WAITS : 0, rdata, slverr);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, data, rdata, slverr);
    if (slverr) begin
      fail($sformatf("APB write of %03h completed with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (slverr) begin
      fail($sformatf("APB read of %03h completed with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("APB read of %03h gave %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic apb_expect_error(input logic [11:0] address);
    logic [31:0] data;
    logic        slverr;
    apb_access(1'b0, address, '0, data, slverr);
    if (!slverr || data !== '0) begin
      fail($sformatf("APB read of %03h gave pslverr %0d data %08h, expected pslverr and 0", address, slverr, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register steps
  // ---------------------------------------------------------------------------
  task automatic check_identity();
    logic [31:0] cap;
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_read(ADDR_CAP, cap);
    if (cap[2:0] < 1 || cap[2:0] > 4 || cap[6:4] != 3 || cap[11:8] != 4 || cap[26:16] != 1920
        || cap[31:27] != 0 || cap[15:12] != 0 || cap[7] != 0 || cap[3] != 0) begin
      fail($sformatf("CAP reads %08h", cap));
    end
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ERR_MASK, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0000_0001, 32'h0);
    apb_expect_error(ADDR_UNMAPPED);
  endtask

  task automatic wait_image();
    logic [31:0] data;
    logic        slverr;
    for (int poll = 0; poll < IMAGE_POLLS; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, data, slverr);
      if (!slverr && data[0] == 1'b0 && data[3] == 1'b1) begin
        return;
      end
    end
    fatal($sformatf("STATUS.image_taken not set after %0d reads (STATUS %08h)", IMAGE_POLLS, data));
  endtask

  task automatic enable_block(input int writes);
    repeat (writes) begin
      apb_write(ADDR_CTRL, 32'h1);
      apb_write(ADDR_ERR_MASK, {27'h0, error_mask});
    end
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);
    apb_expect(ADDR_ERR_MASK, 32'hFFFF_FFFF, {27'h0, error_mask});
    wait_image();
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    apb_read(ADDR_CNT_CORR, values[CORR]);
    apb_read(ADDR_CNT_UNCORR, values[UNCORR]);
    apb_read(ADDR_CNT_DISCARD, values[DISCARD]);
    apb_read(ADDR_CNT_REJECT, values[REJECT]);
    apb_read(ADDR_CNT_SLOTS, values[SLOTS]);
  endtask

  function automatic logic [31:0] counter_after(input int index, input logic [31:0] baseline, input longint events);
    longint sum;
    sum = longint'(baseline) + events;
    case (index)
      DISCARD: return (sum > 64'hFF_FFFF) ? 32'hFF_FFFF : sum[31:0];
      SLOTS:   return {16'h0, sum[15:0]};
      default: return (sum > 64'hFFFF) ? 32'hFFFF : sum[31:0];
    endcase
  endfunction

  // counters and error flags
  task automatic check_counters(input logic [31:0] baseline [COUNTERS], input longint events [COUNTERS],
                                input bit framing, output logic [31:0] counts [COUNTERS]);
    string       names [COUNTERS];
    logic [31:0] flags;
    logic [4:0]  expected_flags;
    names = '{"CNT_CORR", "CNT_UNCORR", "CNT_DISCARD", "CNT_REJECT", "CNT_SLOTS"};
    read_counters(counts);
    for (int index = 0; index < COUNTERS; index++) begin
      if (counts[index] !== counter_after(index, baseline[index], events[index])) begin
        fail($sformatf("case %s: %s reads %0d, expected %0d", case_name, names[index], counts[index],
                       counter_after(index, baseline[index], events[index])));
      end
    end

    expected_flags[0] = events[REJECT] != 0;
    expected_flags[1] = events[CORR] != 0;
    expected_flags[2] = events[UNCORR] != 0;
    expected_flags[3] = events[DISCARD] != 0;
    expected_flags[4] = framing;
    expected_flags    = expected_flags & ~error_mask;
    apb_read(ADDR_ERRORS, flags);
    if (flags !== {27'h0, expected_flags}) begin
      fail($sformatf("case %s: ERRORS reads %02h, expected %02h", case_name, flags, expected_flags));
    end
    clear_errors();
  endtask

  task automatic clear_errors();
    logic [31:0] flags;
    apb_write(ADDR_ERRORS, 32'h1F);
    for (int poll = 0; poll < IMAGE_POLLS; poll++) begin
      apb_read(ADDR_ERRORS, flags);
      if (flags == '0) begin
        return;
      end
    end
    fail($sformatf("ERRORS still reads %02h after a write of 1F", flags));
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  // The last entry that each file must fill is preset to ones first, so a
  // missing or short file is caught.
  task automatic load_case(input string name);
    string path;
    int    slot;
    int    lasts;
    case_name = name;
    path      = {"tests/cases/", name, "/"};
    meta[15]  = '1;
    $readmemh({path, "meta.hex"}, meta);
    if (meta[15] !== 32'h0) begin
      fatal($sformatf("cannot read %smeta.hex", path));
    end
    desc_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    llr_total  = int'(meta[2]);
    if (desc_total < 1 || desc_total > DESC_MAX || beat_total < 1 || beat_total > BEAT_MAX
        || llr_total < 1 || llr_total > BEAT_MAX) begin
      fatal($sformatf("case %s: sizes %0d, %0d and %0d outside the bench's arrays",
                      name, desc_total, beat_total, llr_total));
    end

    desc_mem[desc_total - 1] = '1;
    beat_mem[beat_total - 1] = '1;
    llr_mem[llr_total - 1]   = '1;
    $readmemh({path, "desc.hex"}, desc_mem);
    $readmemh({path, "eq.hex"}, beat_mem);
    $readmemh({path, "llr.hex"}, llr_mem);
    if (desc_mem[desc_total - 1] === '1 || beat_mem[beat_total - 1] === '1 || llr_mem[llr_total - 1] === '1) begin
      fatal($sformatf("case %s: desc.hex, eq.hex or llr.hex missing or short", name));
    end

    set_total = 0;
    for (int index = 0; index < desc_total; index++) begin
      desc_set[index] = set_total;
      if (desc_mem[index][2]) begin
        set_end[set_total] = index + 1;
        set_total          = set_total + 1;
      end
    end

    slot        = -1;
    slot0_start = 0;
    slot0_end   = beat_total;
    for (int index = 0; index < beat_total; index++) begin
      if (beat_mem[index][160]) begin
        slot = slot + 1;
        slot_begin[slot] = index;
        if (slot == 0) begin
          slot0_start = index;
        end
        if (slot == 1) begin
          slot0_end = index;
        end
      end
      beat_slot[index] = slot;
    end

    lasts         = 0;
    slot0_llr_end = llr_total;
    for (int index = 0; index < llr_total; index++) begin
      if (llr_mem[index][164]) begin
        lasts = lasts + 1;
        if (set_total > 0 && lasts == set_end[0]) begin
          slot0_llr_end = index + 1;
          break;
        end
      end
    end

    // set s and slot s carry the same number, counted on from the last case
    slot_total             = slot + 1;
    slot_begin[slot_total] = beat_total;
    stray_beat             = -1;
    number_case(slot_counter);
    slot_counter = slot_counter + slot_total;
  endtask

  function automatic void number_case(input int first);
    for (int index = 0; index < set_total || index < slot_total; index++) begin
      set_number[index]  = 4'(first + index);
      slot_number[index] = 4'(first + index);
    end
  endfunction

  // Keeps the expected LLR beats of the slots in keep. The model wrote every
  // slot with its own set, and a rejected set has no beats.
  function automatic void keep_slots(input logic [63:0] keep, input logic [63:0] rejected);
    int source;
    int target;
    int layers;
    int lasts;
    source = 0;
    target = 0;
    for (int slot = 0; slot < slot_total; slot++) begin
      layers          = rejected[slot] ? 0 : set_end[slot] - (slot == 0 ? 0 : set_end[slot - 1]);
      lasts           = 0;
      llr_begin[slot] = target;
      while (lasts < layers && source < llr_total) begin
        lasts = lasts + int'(llr_mem[source][164]);
        if (keep[slot]) begin
          llr_mem[target] = llr_mem[source];
          target          = target + 1;
        end
        source = source + 1;
      end
    end
    llr_begin[slot_total] = target;
    if (source != llr_total) begin
      fatal($sformatf("case %s: %0d of %0d LLR beats matched to slots", case_name, source, llr_total));
    end
    llr_total = target;
  endfunction

  // twice the transform and port time
  function automatic longint case_budget();
    longint cycles;
    int     prbs;
    int     symbols;
    cycles = 20000 + 2 * longint'(beat_total) + 2 * longint'(rest_total) + 3 * longint'(llr_total);
    for (int index = 0; index < desc_total; index++) begin
      prbs    = int'(desc_mem[index][10:3]);
      symbols = int'(desc_mem[index][23:20]);
      cycles  = cycles + 2 * symbols * (36 * prbs + 300);
    end
    return cycles;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------------------
  task automatic core_step();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic start_streams(input int desc_limit, input int beat_limit, input int llr_limit);
    core_step();
    desc_next       = 0;
    desc_stop       = desc_limit;
    beat_next       = 0;
    beat_stop       = beat_limit;
    llr_next        = 0;
    llr_stop        = llr_limit;
    rest_next       = 0;
    rest_total      = 0;
    late_beat_taken = 1'b0;
    symbol_count    = 0;
    previous_layer  = 0;
    for (int symbol = 0; symbol < SYMBOL_MAX; symbol++) begin
      symbol_layers[symbol] = 0;
    end
    load_start_ns = $realtime;
    streams_on    = 1'b1;
  endtask

  task automatic wait_streams();
    longint budget;
    longint start;
    budget = case_budget();
    start  = cycle_count;
    while (desc_next < desc_stop || beat_next < beat_stop || llr_next < llr_stop || rest_next < rest_total) begin
      repeat (8) begin
        core_step();
      end
      if (cycle_count - start > budget) begin
        $display("    descriptors %0d of %0d, eq beats %0d of %0d, LLR beats %0d of %0d, last transfer in cycle %0d",
                 desc_next, desc_stop, beat_next, beat_stop, llr_next, llr_stop, last_transfer);
        fatal($sformatf("watchdog: case %s passed %0d cycles", case_name, budget));
      end
    end
    repeat (64) begin
      core_step();
    end
    streams_on = 1'b0;
  endtask

  task automatic wait_beat(input int target);
    longint budget;
    longint start;
    budget = case_budget();
    start  = cycle_count;
    while (beat_next < target) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles waiting for eq beat %0d, at beat %0d",
                        case_name, budget, target, beat_next));
      end
    end
  endtask

  task automatic send_sets(input int descriptors);
    longint budget;
    longint start;
    budget    = case_budget();
    start     = cycle_count;
    desc_stop = descriptors;
    while (desc_next < descriptors) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles waiting for descriptor %0d, at descriptor %0d",
                        case_name, budget, descriptors, desc_next));
      end
    end
  endtask

  task automatic send_beats(input int beats);
    beat_stop = beats;
    wait_beat(beats);
  endtask

  task automatic wait_llrs(input int beats);
    longint budget;
    longint start;
    budget = case_budget();
    start  = cycle_count;
    while (llr_next < beats) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles waiting for LLR beat %0d, at beat %0d",
                        case_name, budget, beats, llr_next));
      end
    end
  endtask

  task automatic wait_desc_ready();
    longint budget;
    longint start;
    budget = case_budget();
    start  = cycle_count;
    while (!desc_ready) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles waiting for desc_ready", case_name, budget));
      end
    end
  endtask

  task automatic wait_llr_valid();
    longint budget;
    longint start;
    budget = case_budget();
    start  = cycle_count;
    while (!llr_valid) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles waiting for llr_valid", case_name, budget));
      end
    end
  endtask

  // With no set held and no slot in flight the queue has eight free entries,
  // so it takes eight descriptors at once and then holds desc_ready low.
  task automatic fill_queue(input int descriptors);
    if (descriptors - desc_next != 8) begin
      fatal($sformatf("case %s: %0d descriptors to fill the queue", case_name, descriptors - desc_next));
    end
    desc_stop = descriptors;
    repeat (24) begin
      core_step();
    end
    if (desc_next != descriptors) begin
      fail($sformatf("case %s: the empty queue took %0d of 8 descriptors", case_name, 8 - descriptors + desc_next));
    end
    repeat (8) begin
      if (desc_ready) begin
        fail($sformatf("case %s: desc_ready high with eight entries held", case_name));
        break;
      end
      core_step();
    end
  endtask

  // core_rst_n falls offset ns after a rising edge of core_clk
  task automatic core_reset_fall(input real offset);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    fall_edges = 0;
  endtask

  task automatic core_reset_release(input int edges);
    while (fall_edges < edges) begin
      core_step();
    end
    core_rst_n = 1'b1;
    rise_edges = 0;
  endtask

  task automatic check_after_reset(input longint discards, input longint slots);
    logic [31:0] zero   [COUNTERS];
    logic [31:0] counts [COUNTERS];
    longint      events [COUNTERS];
    for (int index = 0; index < COUNTERS; index++) begin
      zero[index]   = '0;
      events[index] = 0;
    end
    events[DISCARD] = discards;
    events[SLOTS]   = slots;
    check_counters(zero, events, 1'b0, counts);
    report_case(counts);
  endtask

  function automatic void meta_events(output longint events [COUNTERS]);
    events[CORR]    = longint'(meta[3]);
    events[UNCORR]  = longint'(meta[4]);
    events[DISCARD] = longint'(meta[5]);
    events[REJECT]  = longint'(meta[6]);
    events[SLOTS]   = longint'(meta[7]);
  endfunction

  task automatic report_case(input logic [31:0] counts [COUNTERS]);
    $display("case %-11s descriptors %0d, eq beats %0d, LLR beats %0d compared; %s",
             case_name, desc_next, beat_next, llr_next,
             $sformatf("corr %0d uncorr %0d discard %0d reject %0d slots %0d",
                       counts[CORR], counts[UNCORR], counts[DISCARD], counts[REJECT], counts[SLOTS]));
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  task automatic run_case(input string name, input bit late, input bit stray_first);
    logic [31:0] baseline [COUNTERS];
    logic [31:0] counts   [COUNTERS];
    longint      events   [COUNTERS];
    int          stray;
    load_case(name);

    // stray eq_first inside slot 1
    if (stray_first) begin
      stray = slot0_end;
      while (stray < beat_total && beat_slot[stray] == 1) begin
        stray = stray + 1;
      end
      stray = (slot0_end + stray) / 2;
      beat_mem[stray][160] = 1'b1;
      stray_beat           = stray;
      $display("case %-11s eq_first added on beat %0d inside slot 1", name, stray);
    end

    // configuration
    clear_errors();
    read_counters(baseline);
    apb_write(ADDR_ECC_INJECT, meta[8]);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, meta[8] & ECC_INJECT_BITS);
    enable_block(1);

    // traffic
    late_mode = late;
    start_streams(desc_total, beat_total, llr_total);
    wait_streams();
    late_mode = 1'b0;

    // counters
    meta_events(events);
    check_counters(baseline, events, stray_first, counts);
    report_case(counts);
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs
  // ---------------------------------------------------------------------------
  task automatic run_core_reset(input int writes);
    logic [31:0] zero   [COUNTERS];
    logic [31:0] counts [COUNTERS];
    longint      events [COUNTERS];
    logic [31:0] data;
    logic        slverr;
    int          slot_beats;
    int          rest;
    longint      budget;
    longint      start;

    load_case("traffic");
    enable_block(writes);
    start_streams(desc_total, beat_total, llr_total);

    // reset point
    slot_beats = slot0_end - slot0_start;
    budget     = case_budget();
    start      = cycle_count;
    while (llr_next < 4 && beat_next < slot0_start + slot_beats / 2) begin
      core_step();
      if (cycle_count - start > budget) begin
        fatal($sformatf("watchdog: case %s passed %0d cycles before the core reset point", case_name, budget));
      end
    end
    $display("case %-11s core reset after %0d eq beats and %0d LLR beats compared", case_name, beat_next, llr_next);

    // Beats still transfer on the first three edges after the fall. The beat
    // on the port then stays there as the first of the slot's rest, and case
    // check is queued behind it with its first descriptor presented.
    core_rst_n = 1'b0;
    repeat (3) begin
      core_step();
    end
    rest = slot0_end - beat_next;
    for (int index = 0; index < rest; index++) begin
      rest_mem[index] = beat_mem[beat_next + index];
    end
    load_case("check");
    rest_next  = 0;
    rest_total = rest;
    desc_next  = 0;
    desc_stop  = desc_total;
    beat_next  = 0;
    beat_stop  = beat_total;
    llr_next   = 0;
    llr_stop   = 0;

    // registers during the reset
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_expect(ADDR_CAP, 32'h07FF_0FF0, 32'h0780_0430);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);
    apb_expect(ADDR_ERR_MASK, 32'hFFFF_FFFF, 32'h0);
    apb_expect(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0);
    apb_access(1'b0, ADDR_STATUS, '0, data, slverr);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h during the core reset, core_reset clear", data));
    end
    apb_expect_error(ADDR_CNT_SLOTS);

    // release, with an APB access in the first apb_clk cycle
    @(negedge apb_clk);
    core_step();
    core_rst_n        = 1'b1;
    core_reset_check  = 1'b0;
    first_cycle_check = 1'b1;
    llr_stop          = llr_total;
    apb_transfer(1'b0, ADDR_CTRL, '0, 0, data, slverr);
    if (slverr || data !== 32'h1) begin
      fail($sformatf("CTRL read in the first apb_clk cycle after the core reset: pslverr %0d data %08h",
                     slverr, data));
    end

    // counters cleared by the reset
    wait_streams();
    for (int index = 0; index < COUNTERS; index++) begin
      zero[index] = '0;
    end
    meta_events(events);
    events[DISCARD] = events[DISCARD] + longint'(rest);
    check_counters(zero, events, 1'b0, counts);
    $display("case %-11s %0d beats of the interrupted slot discarded after the core reset", "traffic", rest);
    report_case(counts);
  endtask

  task automatic run_apb_reset(input int writes);
    logic [31:0] baseline [COUNTERS];
    logic [31:0] data;
    logic        slverr;
    int          slot_beats;

    load_case("check");
    clear_errors();
    enable_block(writes);
    start_streams(set_total > 0 ? set_end[0] : desc_total, slot0_end, slot0_llr_end);

    // reset point
    slot_beats = slot0_end - slot0_start;
    wait_beat(slot0_start + slot_beats / 2);
    $display("case %-11s APB reset after %0d eq beats and %0d LLR beats compared", case_name, beat_next, llr_next);

    // APB reset, then an access in the first apb_clk cycle
    @(negedge apb_clk);
    apb_rst_n       = 1'b0;
    apb_reset_check = 1'b1;
    repeat (4) begin
      @(negedge apb_clk);
    end
    apb_reset_check = 1'b0;
    apb_rst_n       = 1'b1;
    apb_transfer(1'b0, ADDR_CTRL, '0, APB_WAITS, data, slverr);
    if (slverr || data !== 32'h0) begin
      fail($sformatf("CTRL read in the first apb_clk cycle after the APB reset: pslverr %0d data %08h",
                     slverr, data));
    end

    wait_streams();
    $display("case %-11s first slot across the APB reset: %0d LLR beats compared", case_name, llr_next);

    // disabled from the slot boundary
    repeat (64) begin
      @(posedge apb_clk);
    end
    repeat (64) begin
      core_step();
      if (desc_ready) begin
        fail("desc_ready high after the APB reset image was taken at the slot boundary");
        break;
      end
    end
    read_counters(baseline);
    if (baseline[SLOTS] !== 32'd1) begin
      fail($sformatf("CNT_SLOTS reads %0d after the first slot, expected 1", baseline[SLOTS]));
    end

    run_case("check", 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Slot pairing cases
  // ---------------------------------------------------------------------------
  // Slot B arrives while the block is disabled, by a CTRL write or by an APB
  // reset alone, and is dropped with its set. Slot C then meets its own set.
  // Sets F to I carry another number on every descriptor but the last.
  task automatic run_pairing(input bit apb_reset);
    logic [31:0] baseline [COUNTERS];
    logic [31:0] counts   [COUNTERS];
    longint      events   [COUNTERS];
    logic [31:0] data;
    logic        slverr;

    load_case("pairing");
    case_name = apb_reset ? "apb_alone" : "disable";
    keep_slots(64'hFD, 64'h20);
    clear_errors();
    read_counters(baseline);
    apb_write(ADDR_ECC_INJECT, meta[8]);
    enable_block(1);
    vary_numbers = 1'b1;
    free_beats   = 1'b1;
    start_streams(0, 0, llr_total);

    // set A and slot A, and set B while slot A streams
    send_sets(set_end[0]);
    beat_stop = slot_begin[1];
    wait_beat(slot_begin[0] + 4);
    send_sets(set_end[1]);

    // disabled from the end of slot A
    if (apb_reset) begin
      @(negedge apb_clk);
      apb_rst_n       = 1'b0;
      apb_reset_check = 1'b1;
      repeat (6) begin
        @(negedge apb_clk);
      end
      apb_reset_check = 1'b0;
      apb_rst_n       = 1'b1;
      apb_transfer(1'b0, ADDR_CTRL, '0, APB_WAITS, data, slverr);
      if (slverr || data !== 32'h0) begin
        fail($sformatf("CTRL read in the first apb_clk cycle after the APB reset: pslverr %0d data %08h",
                       slverr, data));
      end
    end else begin
      apb_write(ADDR_CTRL, 32'h0);
    end
    if (beat_next >= slot_begin[1]) begin
      fail($sformatf("case %s: slot A ended before the block was disabled", case_name));
    end
    $display("case %-11s disabled at eq beat %0d of slot A's %0d, slots %0d to %0d", case_name,
             beat_next - slot_begin[0], slot_begin[1] - slot_begin[0], slot_number[0], slot_number[slot_total - 1]);
    wait_beat(slot_begin[1]);
    wait_llrs(llr_begin[1]);
    repeat (16) begin
      if (desc_ready) begin
        fail($sformatf("case %s: desc_ready high after slot A with the block disabled", case_name));
        break;
      end
      core_step();
    end

    // slot B is discarded and drops set B
    send_beats(slot_begin[2]);
    repeat (32) begin
      core_step();
    end

    // enabled again, sets C, F and G fill the queue before slot C
    enable_block(1);
    wait_desc_ready();
    fill_queue(set_end[4]);
    send_beats(slot_begin[5]);

    // rejected set R and its slot, then sets H and I fill the queue
    wait_llrs(llr_begin[5]);
    send_sets(set_end[5]);
    send_beats(slot_begin[6]);
    repeat (32) begin
      core_step();
    end
    fill_queue(set_end[7]);
    beat_stop = beat_total;
    wait_streams();
    vary_numbers = 1'b0;
    free_beats   = 1'b0;

    meta_events(events);
    events[DISCARD] = events[DISCARD] + longint'(slot_begin[2] - slot_begin[1]);
    events[SLOTS]   = events[SLOTS] - 1;
    check_counters(baseline, events, 1'b0, counts);
    report_case(counts);
  endtask

  // A core reset alone in slot A loses set B. Slot B is discarded, and slots
  // C, D and E, each sent 20 cycles after its set, meet their own sets.
  task automatic run_core_alone();
    int rest;

    load_case("recovery");
    case_name = "core_alone";
    keep_slots(64'h1D, 64'h0);
    enable_block(1);
    free_beats = 1'b1;
    start_streams(0, 0, llr_total);
    send_sets(set_end[0]);
    beat_stop = slot_begin[1];
    wait_beat(slot_begin[0] + 40);

    // set B is offered as core_rst_n falls and is taken on the next edge
    core_reset_fall(0.3);
    desc_stop = set_end[1];
    while (fall_edges < 3) begin
      core_step();
    end
    if (desc_next != set_end[1]) begin
      fail($sformatf("case %s: set B not taken on the edges after core_rst_n fell", case_name));
    end
    llr_next = llr_begin[2];
    rest     = slot_begin[1] - beat_next;
    $display("case %-11s core reset after %0d eq beats of slot A, slots %0d to %0d", case_name,
             beat_next - slot_begin[0], slot_number[0], slot_number[slot_total - 1]);
    core_reset_release(8);

    // slot A's rest, then slot B once the image is taken
    wait_beat(slot_begin[1]);
    wait_image();
    send_beats(slot_begin[2]);
    for (int slot = 2; slot < 5; slot++) begin
      send_sets(set_end[slot]);
      repeat (20) begin
        core_step();
      end
      send_beats(slot_begin[slot + 1]);
    end
    wait_streams();
    free_beats = 1'b0;
    check_after_reset(longint'(rest + slot_begin[2] - slot_begin[1]), 3);
  endtask

  // The controller sends sets two slots ahead, so a core reset in slot X
  // loses the sets of X + 1 and X + 2, and those slots find the set of X + 3.
  task automatic run_core_ahead();
    int rest;

    load_case("recovery");
    case_name = "core_ahead";
    keep_slots(64'h19, 64'h0);
    enable_block(1);
    free_beats = 1'b1;
    start_streams(0, 0, llr_total);
    send_sets(set_end[2]);
    beat_stop = slot_begin[1];
    wait_beat(slot_begin[0] + 40);

    // fall late in the low phase, after the bench samples the ports
    core_reset_fall(core_high + 0.3);
    while (fall_edges < 3) begin
      core_step();
    end
    llr_next = llr_begin[3];
    rest     = slot_begin[1] - beat_next;
    $display("case %-11s core reset after %0d eq beats of slot X, slots %0d to %0d", case_name,
             beat_next - slot_begin[0], slot_number[0], slot_number[slot_total - 1]);
    core_reset_release(8);

    // slot s goes once the set of slot s + 2 is taken
    wait_beat(slot_begin[1]);
    for (int slot = 1; slot < 5; slot++) begin
      send_sets(set_end[slot + 2 < 5 ? slot + 2 : 4]);
      send_beats(slot_begin[slot + 1]);
    end
    wait_streams();
    free_beats = 1'b0;
    check_after_reset(longint'(rest + slot_begin[3] - slot_begin[1]), 2);
  endtask

  // core_rst_n falls while an LLR beat waits for llr_ready, stray eq_ beats
  // are discarded and the sets of slots 1 to 5 are sent. Those sets are lost,
  // so slots 1 to 5 are discarded and slots 6 to 8 meet their own sets.
  task automatic run_core_ports();
    int rest;
    int taken;
    int strays;

    load_case("numbers");
    case_name = "core_ports";
    keep_slots(64'h1C0, 64'h0);
    enable_block(1);
    free_beats = 1'b1;
    start_streams(0, 0, llr_total);
    llr_hold = 1'b1;
    send_sets(set_end[0]);
    send_beats(slot_begin[1]);
    wait_llr_valid();

    for (int index = 0; index < 40; index++) begin
      rest_mem[index] = {1'b0, beat_mem[index][159:0]};
    end
    rest_next  = 0;
    rest_total = 40;
    desc_stop  = set_end[7];
    while (desc_next < set_end[1]) begin
      core_step();
    end

    // Set 2 and a stray beat transfer on the edge before the fall, and every
    // port may still transfer on the three edges after it.
    core_reset_fall(0.15);
    taken  = desc_next;
    strays = rest_next;
    for (int rise = 1; rise <= 3; rise++) begin
      if (!eq_ready || !desc_ready || !llr_valid) begin
        fail($sformatf("case %s: before edge %0d after core_rst_n fell: eq_ready %0d desc_ready %0d llr_valid %0d",
                       case_name, rise, eq_ready, desc_ready, llr_valid));
      end
      core_step();
    end
    if (taken != set_end[2] || desc_next - taken != 3 || rest_next - strays != 3) begin
      fail($sformatf("case %s: %0d descriptors and %0d eq_ beats taken on edges 1 to 3, %0d descriptors before",
                     case_name, desc_next - taken, rest_next - strays, taken));
    end
    rest     = rest_total - rest_next;
    llr_hold = 1'b0;
    $display("case %-11s core reset with %0d stray beats left and sets 1 to %0d lost, slots %0d to %0d",
             case_name, rest, desc_next - 1, slot_number[0], slot_number[slot_total - 1]);
    core_reset_release(8);

    // the remaining sets go first, then slots 1 to 8
    wait_image();
    send_sets(desc_total);
    beat_stop = beat_total;
    wait_streams();
    free_beats = 1'b0;
    check_after_reset(longint'(rest + slot_begin[6] - slot_begin[1]), 3);
  endtask

  // Seven slots come before their sets, and the eighth drops those seven
  // sets in a row. Then eight sets are sent ahead and lost in a core reset
  // between slots, so the ninth set is eight slots ahead of the next slot.
  task automatic run_numbers();
    logic [31:0] baseline [COUNTERS];
    logic [31:0] counts   [COUNTERS];
    longint      events   [COUNTERS];

    load_case("numbers");
    case_name = "numbers";
    keep_slots(64'h80, 64'h0);
    clear_errors();
    read_counters(baseline);
    enable_block(1);
    free_beats = 1'b1;
    start_streams(0, 0, llr_total);
    $display("case %-11s slots %0d to %0d before their sets", case_name, slot_number[0], slot_number[6]);
    send_beats(slot_begin[7]);
    repeat (16) begin
      core_step();
    end
    fill_queue(set_end[7]);
    send_beats(slot_begin[8]);
    wait_streams();
    slot_counter = slot_counter - 1;
    for (int index = 0; index < COUNTERS; index++) begin
      events[index] = 0;
    end
    events[DISCARD] = longint'(slot_begin[7]);
    events[SLOTS]   = 1;
    check_counters(baseline, events, 1'b0, counts);
    report_case(counts);

    load_case("numbers");
    keep_slots(64'h100, 64'h0);
    start_streams(0, 0, llr_total);
    $display("case %-11s sets %0d to %0d lost between slots, then set %0d", case_name, set_number[0],
             set_number[7], set_number[8]);
    fill_queue(set_end[7]);
    core_reset_fall(core_high + 0.1);
    core_reset_release(8);
    wait_image();
    send_sets(desc_total);
    beat_stop = beat_total;
    wait_streams();
    free_beats = 1'b0;
    check_after_reset(longint'(slot_begin[8]), 1);
  endtask

  task automatic run_workload();
    logic [31:0] cap;
    longint      layer_cycles;
    longint      symbol_cycles;
    longint      bound;
    int          first_symbol;
    real         idle_start_ns;
    real         idle_end_ns;

    run_case("workload", 1'b0, 1'b0);

    // Layer distance is the first-beat spacing of consecutive layers within
    // one symbol, taken from the second symbol on (steady state) when the
    // case has more than one.
    first_symbol  = symbol_count > 1 ? 1 : 0;
    layer_cycles  = 0;
    symbol_cycles = 0;
    for (int symbol = first_symbol; symbol < symbol_count && symbol < SYMBOL_MAX; symbol++) begin
      for (int layer = 1; layer < symbol_layers[symbol]; layer++) begin
        if (layer_start[symbol][layer] - layer_start[symbol][layer - 1] > layer_cycles) begin
          layer_cycles = layer_start[symbol][layer] - layer_start[symbol][layer - 1];
        end
      end
    end
    for (int symbol = 1; symbol < symbol_count && symbol < SYMBOL_MAX; symbol++) begin
      if (layer_start[symbol][0] - layer_start[symbol - 1][0] > symbol_cycles) begin
        symbol_cycles = layer_start[symbol][0] - layer_start[symbol - 1][0];
      end
    end
    apb_read(ADDR_CAP, cap);

    // bounds
    if (symbol_count < 2 || symbol_layers[0] < 2) begin
      fail($sformatf("case workload: %0d symbols with %0d layers seen, too few to measure",
                     symbol_count, symbol_layers[0]));
    end
    bound = 11600 / (cap[2:0] == 3'd0 ? 1 : longint'(cap[2:0])) + 200;
    if (layer_cycles > bound) begin
      fail($sformatf("layer_cycles %0d above the bound of %0d", layer_cycles, bound));
    end
    if (symbol_cycles > 40000) begin
      fail($sformatf("symbol_cycles %0d above 40000", symbol_cycles));
    end

    // idle window
    repeat (200) begin
      core_step();
    end
    idle_start_ns = $ceil($realtime);
    #(IDLE_NS + 1.0);
    core_step();
    idle_end_ns = $floor($realtime);

    // figures
    $display("FIGURE layer_cycles %0d", layer_cycles);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE points_per_cycle %0d", cap[2:0]);
    $display("FIGURE load_start_ns %0d", longint'($floor(load_start_ns)));
    $display("FIGURE load_end_ns %0d", longint'($ceil(load_end_ns)));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    core_rst_n        = 1'b0;
    apb_rst_n         = 1'b0;
    eq_valid          = 1'b0;
    eq_first          = 1'b0;
    eq_data           = '0;
    desc_valid        = 1'b0;
    desc_data         = '0;
    llr_ready         = 1'b1;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    streams_on        = 1'b0;
    monitors_on       = 1'b0;
    back_pressure     = 1'b0;
    late_mode         = 1'b0;
    core_reset_check  = 1'b0;
    apb_reset_check   = 1'b0;
    first_cycle_check = 1'b0;
    free_beats        = 1'b0;
    vary_numbers      = 1'b0;
    llr_hold          = 1'b0;
    slot_counter      = 0;
    stray_beat        = -1;
    slot_total        = 0;
    eq_slot           = '0;
    desc_slot         = '0;
    presenting_rest   = 1'b0;
    late_beat_taken   = 1'b0;
    desc_next         = 0;
    desc_stop         = 0;
    beat_next         = 0;
    beat_stop         = 0;
    llr_next          = 0;
    llr_stop          = 0;
    rest_next         = 0;
    rest_total        = 0;
    symbol_count      = 0;
    previous_layer    = 0;
    error_mask        = '0;
    error_count       = 0;
    lfsr              = 32'h1357_9BDF;
    case_name         = "none";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // reset both domains
    repeat (8) begin
      @(negedge apb_clk);
    end
    apb_rst_n = 1'b1;
    core_step();
    core_rst_n = 1'b1;
    repeat (8) begin
      @(negedge apb_clk);
    end
    monitors_on = 1'b1;
    check_identity();

    // The first slot number puts a wrap from 15 to 0 inside each pairing case.
    slot_counter = test_name == "core_reset_even" ? 11 : 12;

    // runs
    case (test_name)
      "workload":        run_workload();
      "sizes":           begin
        run_case("sizes", 1'b0, 1'b0);
        run_case("gains", 1'b0, 1'b0);
      end
      "codeblocks":      run_case("codeblocks", 1'b0, 1'b0);
      "slots":           run_case("slots", 1'b0, 1'b1);
      "backpressure":    begin
        back_pressure = 1'b1;
        run_case("slots", 1'b0, 1'b0);
      end
      "core_reset_even": begin
        run_core_reset(2);
        run_core_alone();
        run_core_ports();
      end
      "core_reset_odd":  begin
        run_core_reset(3);
        run_core_ahead();
        run_numbers();
      end
      "apb_reset_even":  begin
        run_apb_reset(2);
        run_pairing(1'b1);
      end
      "apb_reset_odd":   begin
        run_apb_reset(3);
        run_pairing(1'b0);
      end
      "reject":          begin
        run_case("reject", 1'b0, 1'b0);
        error_mask = 5'b01000;
        run_case("late", 1'b1, 1'b0);
      end
      "ecc":             begin
        run_case("ecc_single", 1'b0, 1'b0);
        run_case("ecc_double", 1'b0, 1'b0);
      end
      "overflow":        begin
        run_case("overflow", 1'b0, 1'b0);
        run_case("rounding", 1'b0, 1'b0);
      end
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
