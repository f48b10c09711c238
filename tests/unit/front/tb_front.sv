// ============================================================================
// tb_front.sv : writer, sequencer and register file in the top level
// ============================================================================

module tb_front;
  import ldm_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  logic         core_clk    = 1'b0;
  logic         apb_clk     = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         apb_rst_n   = 1'b0;
  logic         eq_valid    = 1'b0;
  logic         eq_ready;
  logic         eq_first    = 1'b0;
  logic [3:0]   eq_slot     = '0;
  logic [159:0] eq_data     = '0;
  logic         llr_valid;
  logic [127:0] llr_data;
  logic [17:0]  llr_addr;
  logic [1:0]   llr_layer;
  logic [15:0]  llr_mask;
  logic         llr_last;
  logic         desc_valid  = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data   = '0;
  logic [3:0]   desc_slot   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  always #2500 apb_clk = ~apb_clk;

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
    .llr_ready   (1'b1),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors      = 0;
  int core_cycle  = 0;
  int running_half;
  int expect_corr;
  int expect_uncorr;
  int expect_discard;
  int expect_reject;
  int expect_slots;
  int inject_mode = 0;
  int jobs_checked = 0;
  bit traffic_stop = 1'b0;
  int stall_cycles = 0;
  int half_waits   = 0;
  bit pause_in_stage1 = 1'b0;
  int stage1_cycles   = 0;
  int pause_cycles    = 0;
  int reset_edges     = 0;

  // slot numbers of the next set and the next slot
  int set_count  = 12;
  int slot_count = 12;

  // The ready outputs may still be high on the first three edges after
  // core_rst_n falls and are low from the fourth on.
  always @(posedge core_clk) begin
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
    if (core_rst_n == 1'b0 && reset_edges >= 3 && (eq_ready || desc_ready)) begin
      fail("a ready output is high from the fourth edge after core_rst_n fell");
    end
    core_cycle <= core_cycle + 1;
    stage1_cycles <= dut.stage1_active ? stage1_cycles + 1 : 0;
    if (eq_valid && !eq_ready && !dut.stage1_active) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (eq_valid && !eq_ready && !dut.stage1_active && dut.half_free != 2'b11) begin
      half_waits <= half_waits + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // one layer of a descriptor set
  typedef struct {
    int layer;
    int n_prb;
    int start_prb;
    int n_sym;
    int qm_code;
    int n_cb;
    int c_init;
  } layer_t;

  class job_expect;
    int          layer;
    int          size_idx;
    int          n_points;
    int          qm_code;
    int          n_cb;
    int          n_sym;
    int          sym;
    int          c_init;
    int          half;
    int          err_sum;
    int          in_max;
    logic [31:0] words[$];
  endclass

  job_expect expected[$];

  function automatic logic [63:0] pack(input layer_t d, input bit last, input bit reserved = 1'b0);
    desc_t word;
    word.reserved  = reserved;
    word.c_init    = 31'(d.c_init);
    word.n_cb      = 6'(d.n_cb);
    word.qm_code   = 2'(d.qm_code);
    word.n_sym     = 4'(d.n_sym);
    word.start_prb = 9'(d.start_prb);
    word.n_prb     = 8'(d.n_prb);
    word.last      = last;
    word.layer     = 2'(d.layer);
    return word;
  endfunction

  function automatic layer_t make(input int layer, input int n_prb, input int start_prb,
                                  input int n_sym, input int n_cb = 1);
    layer_t d;
    d.layer     = layer;
    d.n_prb     = n_prb;
    d.start_prb = start_prb;
    d.n_sym     = n_sym;
    d.qm_code   = (layer + n_prb) % 4;
    d.n_cb      = n_cb;
    d.c_init    = int'($urandom) & 32'h7FFF_FFFF;
    return d;
  endfunction

  function automatic int magnitude(input logic [15:0] value);
    return value[15] ? 65536 - int'(value) : int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration changes only between slots
  // ---------------------------------------------------------------------------
  cfg_t cfg_before;
  logic request_before;
  int   cfg_loads = 0;

  always @(posedge core_clk) begin
    if (dut.core_rst == 1'b0 && request_before == 1'b0 && dut.cfg !== cfg_before) begin
      fail("configuration changed while the writer was in a slot");
    end
    if (dut.cfg_taken) begin
      cfg_loads <= cfg_loads + 1;
    end
    cfg_before     <= dut.cfg;
    request_before <= dut.cfg_request;
  end

  // ---------------------------------------------------------------------------
  // Engine stand-in checks
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (dut.u_idft.stage1_done) begin
      job_t      got;
      job_expect want;
      got = dut.u_idft.current;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected job layer %0d sym %0d", got.layer, got.sym));
      end else begin
        want = expected.pop_front();
        jobs_checked++;
        check(got.layer == 2'(want.layer), $sformatf("job layer %0d, want %0d", got.layer, want.layer));
        check(got.size_idx == 6'(want.size_idx), $sformatf("job size_idx %0d, want %0d", got.size_idx, want.size_idx));
        check(got.n_points == 11'(want.n_points), $sformatf("job n_points %0d, want %0d", got.n_points, want.n_points));
        check(got.qm_code == 2'(want.qm_code), "job qm_code");
        check(got.n_cb == 6'(want.n_cb), "job n_cb");
        check(got.n_sym == 4'(want.n_sym), "job n_sym");
        check(got.sym == 4'(want.sym), $sformatf("job sym %0d, want %0d", got.sym, want.sym));
        check(got.c_init == 31'(want.c_init), "job c_init");
        check(got.half == 1'(want.half), $sformatf("job half %0d, want %0d (layer %0d sym %0d)",
                                                   got.half, want.half, want.layer, want.sym));
        check(got.err_sum == 19'(want.err_sum), $sformatf("job err_sum %0d, want %0d", got.err_sum, want.err_sum));
        check(got.in_max == 17'(want.in_max), $sformatf("job in_max %0d, want %0d", got.in_max, want.in_max));
        for (int k = 0; k < want.n_points; k++) begin
          if (dut.u_idft.words[k] !== want.words[k]) begin
            fail($sformatf("layer %0d sym %0d RE %0d: %h, want %h", want.layer, want.sym, k,
                           dut.u_idft.words[k], want.words[k]));
            break;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port drivers, all starting at a falling edge
  // ---------------------------------------------------------------------------
  localparam int CORE_PERIOD = 889;

  // cycle of the first transfer, counted from the release of core_rst
  localparam int FIRST_BEAT_CYCLE = 3;

  task automatic core_align();
    if ($time % CORE_PERIOD != 0) begin
      @(negedge core_clk);
    end
  endtask

  // a set takes the number sent with its last descriptor
  task automatic send_desc(input logic [63:0] word);
    logic ready;
    core_align();
    desc_valid = 1'b1;
    desc_data  = word;
    desc_slot  = word[2] ? 4'(set_count) : 4'(set_count + 8);
    do begin
      ready = desc_ready;
      @(negedge core_clk);
    end while (!ready);
    desc_valid = 1'b0;
    if (word[2]) begin
      set_count++;
    end
  endtask

  task automatic send_set(input layer_t layers[$]);
    foreach (layers[i]) begin
      send_desc(pack(layers[i], i == layers.size() - 1));
    end
  endtask

  // eq_slot is read only with eq_first, so other beats carry another number
  task automatic send_beat(input logic [159:0] data, input bit first, input int number = slot_count + 3);
    logic ready;
    core_align();
    eq_valid = 1'b1;
    eq_first = first;
    eq_slot  = 4'(number);
    eq_data  = data;
    do begin
      ready = eq_ready;
      @(negedge core_clk);
    end while (!ready && !traffic_stop);
    eq_valid = 1'b0;
    eq_first = 1'b0;
  endtask

  function automatic logic [159:0] random_beat();
    logic [159:0] beat;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] i_value;
      logic [15:0] q_value;
      i_value = 16'($urandom);
      q_value = 16'($urandom);
      if ($urandom_range(0, 200) == 0) begin
        i_value = 16'h8000;
      end
      beat[40 * lane +: 40] = {8'($urandom), q_value, i_value};
    end
    return beat;
  endfunction

  // expected jobs of one stored symbol, in ascending layer order
  task automatic expect_symbol(input layer_t layers[$], input int sym, input logic [159:0] beats[$]);
    for (int layer = 0; layer < 4; layer++) begin
      foreach (layers[i]) begin
        if (layers[i].layer == layer && sym < layers[i].n_sym) begin
          job_expect want;
          int        n_points;
          want          = new();
          n_points      = 12 * layers[i].n_prb;
          want.layer    = layer;
          want.size_idx = int'(size_lookup(8'(layers[i].n_prb)));
          want.n_points = n_points;
          want.qm_code  = layers[i].qm_code;
          want.n_cb     = layers[i].n_cb;
          want.n_sym    = layers[i].n_sym;
          want.sym      = sym;
          want.c_init   = layers[i].c_init;
          want.half     = running_half;
          want.err_sum  = 0;
          want.in_max   = 0;
          for (int k = 0; k < n_points; k++) begin
            logic [39:0] lane;
            int          i_abs;
            int          q_abs;
            lane  = beats[12 * layers[i].start_prb + k][40 * layer +: 40];
            i_abs = magnitude(lane[15:0]);
            q_abs = magnitude(lane[31:16]);
            want.err_sum += int'(lane[39:32]);
            want.in_max   = (i_abs > want.in_max) ? i_abs : want.in_max;
            want.in_max   = (q_abs > want.in_max) ? q_abs : want.in_max;
            want.words.push_back(inject_mode == 2 ? 32'd0 : lane[31:0]);
          end
          if (inject_mode == 1) begin
            expect_corr += n_points;
          end
          if (inject_mode == 2) begin
            expect_uncorr += n_points;
          end
          expected.push_back(want);
        end
      end
    end
    running_half ^= 1;
  endtask

  // Streams one slot. stored says whether the writer should keep it, and a
  // slot that is not stored counts every beat as discarded. idle sets the chance
  // in percent of an idle cycle between beats.
  task automatic send_slot(input layer_t layers[$], input bit stored, input int idle = 10,
                           input int framing_beat = -1);
    int length;
    int n_sym_slot;
    int beat_number;
    int number;
    number     = slot_count;
    slot_count++;
    length     = 0;
    n_sym_slot = 0;
    foreach (layers[i]) begin
      length     = (12 * (layers[i].start_prb + layers[i].n_prb) > length)
                 ? 12 * (layers[i].start_prb + layers[i].n_prb) : length;
      n_sym_slot = (layers[i].n_sym > n_sym_slot) ? layers[i].n_sym : n_sym_slot;
    end
    beat_number = 0;
    for (int sym = 0; sym < n_sym_slot; sym++) begin
      logic [159:0] beats[$];
      for (int b = 0; b < length; b++) begin
        logic [159:0] beat;
        beat = random_beat();
        beats.push_back(beat);
        while ($urandom_range(0, 99) < idle) begin
          @(negedge core_clk);
        end
        // one beat is offered after stage 1 starts, then none until it ends
        while (pause_in_stage1 && stage1_cycles >= 1) begin
          pause_cycles++;
          @(negedge core_clk);
        end
        if (traffic_stop) begin
          return;
        end
        send_beat(beat, beat_number == 0 || beat_number == framing_beat,
                  beat_number == 0 ? number : number + 1 + beat_number % 7);
        beat_number++;
      end
      if (stored) begin
        expect_symbol(layers, sym, beats);
      end
    end
    if (stored) begin
      expect_slots++;
    end else begin
      expect_discard += beat_number;
    end
  endtask

  // beats with no slot around them
  task automatic send_loose_beats(input int count);
    for (int b = 0; b < count; b++) begin
      send_beat(random_beat(), 1'b0);
    end
    expect_discard += count;
  endtask

  task automatic reject_case(input layer_t layers[$], input bit reserved);
    if (reserved) begin
      send_desc(pack(layers[0], 1'b1, 1'b1));
    end else begin
      send_set(layers);
    end
    expect_reject++;
    send_slot('{make(0, 2, 0, 1)}, 1'b0, 0);
  endtask

  task automatic wait_jobs();
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || dut.u_idft.busy || dut.job_valid) && timeout < 200000) begin
      @(negedge core_clk);
      timeout++;
    end
    check(expected.size() == 0, $sformatf("%0d jobs not seen", expected.size()));
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slave_error, output int cycles);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles      = 2;
    while (!apb_pready) begin
      @(negedge apb_clk);
      cycles++;
    end
    rdata       = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          input bit want_error = 1'b0, input int max_cycles = 16);
    bit slave_error;
    int cycles;
    apb_access(1'b0, address, 32'd0, rdata, slave_error, cycles);
    check(slave_error == want_error, $sformatf("read %h: pslverr %0d", address, slave_error));
    check(cycles <= max_cycles, $sformatf("read %h took %0d cycles", address, cycles));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           input bit want_error = 1'b0);
    logic [31:0] rdata;
    bit          slave_error;
    int          cycles;
    apb_access(1'b1, address, wdata, rdata, slave_error, cycles);
    check(slave_error == want_error, $sformatf("write %h: pslverr %0d", address, slave_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    apb_read(address, value);
    check(value == want, $sformatf("register %h = %h, want %h", address, value, want));
  endtask

  task automatic check_counters();
    expect_register(12'h020, 32'(expect_corr));
    expect_register(12'h024, 32'(expect_uncorr));
    expect_register(12'h028, 32'(expect_discard));
    expect_register(12'h02C, 32'(expect_reject));
    expect_register(12'h030, 32'(expect_slots));
  endtask

  // the image reaches the core within a few handshakes while the writer waits
  task automatic wait_image();
    repeat (16) @(negedge apb_clk);
  endtask

  task automatic wait_core_reset_release();
    wait (dut.core_rst == 1'b0);
    @(negedge core_clk);
  endtask

  task automatic clear_expectations();
    expected.delete();
    running_half   = 0;
    expect_corr    = 0;
    expect_uncorr  = 0;
    expect_discard = 0;
    expect_reject  = 0;
    expect_slots   = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Registers after power-up
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] value;
    bit          slave_error;
    int          cycles;

    // access in the first cycle after the APB reset ends
    wait (dut.apb_rst == 1'b0);
    apb_access(1'b0, 12'h000, 32'd0, value, slave_error, cycles);
    check(value == 32'h4C44_4D01 && !slave_error && cycles == 2,
          $sformatf("ID after reset: %h err %0d cycles %0d", value, slave_error, cycles));

    // identification, capability, defaults, unmapped addresses
    expect_register(12'h004, 32'h0780_0432);
    expect_register(12'h008, 32'd0);
    expect_register(12'h014, 32'd0);
    expect_register(12'h018, 32'd0);
    apb_read(12'h01C, value, 1'b1);
    apb_read(12'h034, value, 1'b1);
    apb_write(12'h100, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h018, 32'hFFFF_FFFF);
    expect_register(12'h018, 32'h0003_3F3F);
    apb_write(12'h018, 32'd0);
    apb_write(12'h014, 32'h0000_001F);
    expect_register(12'h014, 32'h0000_001F);
    apb_write(12'h014, 32'd0);
    expect_register(12'h00C, 32'h0000_0008);

    // disabled: descriptors wait and beats are discarded
    @(negedge core_clk);
    check(!desc_ready, "desc_ready high while disabled");
    send_loose_beats(5);

    apb_write(12'h008, 32'd1);
    wait_image();
    @(negedge core_clk);
    check(desc_ready, "desc_ready low after enable");
  endtask

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // toggles the framing mask while traffic runs, so that images keep changing
  task automatic churn_mask(input int count);
    for (int n = 0; n < count; n++) begin
      apb_write(12'h014, (n % 2 == 0) ? 32'h0000_0010 : 32'h0000_0000);
      repeat ($urandom_range(0, 6)) @(negedge apb_clk);
    end
    apb_write(12'h014, 32'h0000_0000);
  endtask

  // slots A and B, with B sent while A streams, each with an odd symbol count
  task automatic test_slots();
    layer_t set_a[$];
    layer_t set_b[$];

    $display("slots A and B");
    set_a = '{make(2, 5, 3, 2), make(0, 4, 0, 3, 2)};
    set_b = '{make(1, 8, 0, 1), make(3, 3, 1, 3), make(0, 2, 4, 2)};
    send_set(set_a);
    @(negedge core_clk);
    dut.u_idft.gap = 250;
    fork
      begin
        send_slot(set_a, 1'b1);
      end
      begin
        repeat (20) @(negedge core_clk);
        send_set(set_b);
      end
      begin
        churn_mask(40);
      end
    join
    send_slot(set_b, 1'b1, 0);
    check(half_waits > 0, "the writer never waited for a busy half");
    wait_jobs();
    dut.u_idft.gap = 0;
    check_counters();
  endtask

  // The stream pauses while the writer holds a beat that it cannot store, so
  // that the writer waits with its spill register empty.
  task automatic test_pauses();
    layer_t set_a[$];

    $display("pauses in stage 1");
    set_a = '{make(1, 6, 0, 3), make(2, 4, 2, 3)};
    send_set(set_a);
    pause_in_stage1 = 1'b1;
    send_slot(set_a, 1'b1, 0);
    pause_in_stage1 = 1'b0;
    check(pause_cycles > 0, "the stream never paused in stage 1");
    wait_jobs();
    check_counters();
  endtask

  // eight entries fill the queue, and a further set waits for a slot to finish
  task automatic test_full_queue();
    layer_t set_a[$];
    layer_t set_b[$];
    layer_t set_c[$];

    $display("full queue");
    set_a = '{make(0, 1, 0, 1), make(1, 2, 0, 1), make(2, 1, 1, 1), make(3, 3, 0, 1)};
    set_b = '{make(3, 1, 0, 1), make(2, 2, 0, 1), make(1, 1, 2, 1), make(0, 2, 1, 1)};
    set_c = '{make(1, 4, 0, 1)};
    send_set(set_a);
    send_set(set_b);
    @(negedge core_clk);
    check(!desc_ready, "desc_ready high with eight entries");
    fork
      begin
        send_set(set_c);
      end
      begin
        repeat (50) @(negedge core_clk);
        check(dut.u_sequencer.u_queue.entries_used == 4'd8, "a ninth descriptor was taken");
        send_slot(set_a, 1'b1, 0);
        send_slot(set_b, 1'b1, 0);
        send_slot(set_c, 1'b1, 0);
      end
      begin
        churn_mask(30);
      end
    join
    wait_jobs();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  task automatic test_rejects();
    layer_t bad[$];
    layer_t set_c[$];

    // a rejected set keeps its slot from taking the next set
    $display("rejected set");
    bad   = '{make(1, 7, 0, 2), make(0, 4, 0, 2)};
    set_c = '{make(3, 6, 2, 2), make(2, 12, 0, 2, 2)};
    send_set(bad);
    send_set(set_c);
    expect_reject++;
    send_slot(bad, 1'b0);
    send_slot(set_c, 1'b1);
    wait_jobs();
    check_counters();

    // further rules that reject a set, each followed by its discarded slot
    $display("set rules");
    reject_case('{make(0, 4, 270, 1)}, 1'b0);
    reject_case('{make(0, 4, 0, 0)}, 1'b0);
    reject_case('{make(0, 4, 0, 15)}, 1'b0);
    reject_case('{make(0, 4, 0, 1, 0)}, 1'b0);
    reject_case('{make(0, 2, 0, 1, 2)}, 1'b0);
    reject_case('{make(0, 4, 0, 1), make(0, 2, 0, 1)}, 1'b0);
    reject_case('{make(0, 1, 0, 1), make(1, 1, 0, 1), make(2, 1, 0, 1), make(3, 1, 0, 1),
                  make(1, 1, 0, 1)}, 1'b0);
    reject_case('{make(0, 4, 0, 1)}, 1'b1);

    // one code block has no lower bound
    set_c = '{make(0, 1, 0, 1), make(1, 2, 1, 1, 1)};
    send_set(set_c);
    send_slot(set_c, 1'b1, 0);
    wait_jobs();
    check_counters();
  endtask

  // a slot without its set is discarded and the late set is dropped
  task automatic test_late();
    layer_t set_d[$];
    layer_t set_e[$];

    $display("late descriptor");
    set_d = '{make(1, 10, 0, 2), make(2, 3, 6, 1)};
    set_e = '{make(0, 16, 2, 3)};
    fork
      begin
        send_slot(set_d, 1'b0);
      end
      begin
        wait (eq_valid && eq_first);
        @(negedge core_clk);
        @(negedge core_clk);
        send_set(set_d);
      end
    join
    send_set(set_e);
    send_slot(set_e, 1'b1);
    wait_jobs();
    check_counters();
  endtask

  task automatic test_ordering();
    layer_t set_d[$];
    layer_t set_e[$];
    layer_t later[$];

    // eq_first in the cycle after the last descriptor beat takes the set
    $display("descriptor and eq_first ordering");
    set_d = '{make(3, 2, 0, 1), make(1, 1, 2, 1)};
    send_desc(pack(set_d[0], 1'b0));
    desc_valid = 1'b1;
    desc_data  = pack(set_d[1], 1'b1);
    desc_slot  = 4'(set_count);
    check(desc_ready, "desc_ready low before the ordering case");
    @(negedge core_clk);
    desc_valid = 1'b0;
    set_count++;
    send_slot(set_d, 1'b1, 0);
    wait_jobs();

    // and in the same cycle does not: the slot is discarded, the set dropped
    set_e = '{make(0, 3, 0, 1)};
    later = '{make(2, 4, 1, 2)};
    fork
      begin
        send_slot(set_e, 1'b0, 0);
      end
      begin
        desc_valid = 1'b1;
        desc_data  = pack(set_e[0], 1'b1);
        desc_slot  = 4'(set_count);
        check(desc_ready && eq_ready, "ports not ready for the same-cycle case");
        @(negedge core_clk);
        desc_valid = 1'b0;
        set_count++;
      end
    join
    send_set(later);
    send_slot(later, 1'b1, 0);
    wait_jobs();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Slot numbers
  // ---------------------------------------------------------------------------
  task automatic test_numbers();
    layer_t set_a[$];
    layer_t set_b[$];
    layer_t set_c[$];
    layer_t set_d[$];

    // a set of a later slot is kept
    $display("slot numbers");
    set_a = '{make(2, 3, 0, 1)};
    set_b = '{make(1, 2, 1, 1)};
    set_count++;
    send_set(set_b);
    send_slot(set_a, 1'b0, 0);
    repeat (20) @(negedge core_clk);
    check(dut.u_sequencer.u_queue.entries_used == 4'd1, "the set of the next slot was not kept");
    send_slot(set_b, 1'b1, 0);
    wait_jobs();

    // sets of earlier slots are dropped
    set_a = '{make(0, 2, 0, 1)};
    set_b = '{make(3, 1, 0, 1)};
    set_c = '{make(2, 4, 0, 1)};
    send_set(set_a);
    send_set(set_b);
    send_set(set_c);
    slot_count += 2;
    send_slot(set_c, 1'b1, 0);
    wait_jobs();

    // a slot sent while disabled drops its own set
    set_d = '{make(1, 3, 0, 1)};
    send_set(set_d);
    apb_write(12'h008, 32'd0);
    wait_image();
    send_slot(set_d, 1'b0, 0);
    repeat (20) @(negedge core_clk);
    check(dut.u_sequencer.u_queue.entries_used == 4'd0, "the slot sent while disabled left its set");
    apb_write(12'h008, 32'd1);
    wait_image();
    set_d = '{make(0, 1, 0, 1)};
    send_set(set_d);
    send_slot(set_d, 1'b1, 0);
    wait_jobs();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Errors and ECC
  // ---------------------------------------------------------------------------
  task automatic test_errors();
    layer_t set_a[$];

    // flags, clear and mask
    $display("error flags");
    expect_register(12'h010, 32'h0000_0009);
    apb_write(12'h010, 32'h0000_0001);
    expect_register(12'h010, 32'h0000_0008);
    apb_write(12'h014, 32'h0000_0008);
    apb_write(12'h010, 32'h0000_0008);
    wait_image();
    send_loose_beats(3);
    expect_register(12'h010, 32'h0000_0000);
    apb_write(12'h014, 32'h0000_0000);

    // eq_first inside a slot is ignored and flagged
    set_a = '{make(0, 2, 0, 1)};
    send_set(set_a);
    send_slot(set_a, 1'b1, 0, 7);
    wait_jobs();
    expect_register(12'h010, 32'h0000_0010);
    apb_write(12'h010, 32'h0000_001F);
  endtask

  // one flipped bit is corrected, two are not, two on one bit cancel
  task automatic ecc_slot(input logic [31:0] inject, input int mode, input layer_t layers[$]);
    apb_write(12'h018, inject);
    wait_image();
    inject_mode = mode;
    send_set(layers);
    send_slot(layers, 1'b1);
    wait_jobs();
  endtask

  task automatic test_ecc();
    $display("ECC injection");
    ecc_slot(32'h0001_0005, 1, '{make(1, 4, 0, 2), make(3, 1, 2, 1)});
    ecc_slot(32'h0001_0026, 1, '{make(2, 2, 0, 1)});
    ecc_slot(32'h0003_1F03, 2, '{make(0, 3, 1, 1)});
    ecc_slot(32'h0003_0909, 0, '{make(0, 3, 1, 1)});
    apb_write(12'h018, 32'd0);
    wait_image();
    check_counters();
    expect_register(12'h010, 32'h0000_0006);
    apb_write(12'h010, 32'h0000_001F);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone, in mid-slot
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    logic [31:0] value;
    bit          slave_error;
    int          cycles;
    int          release_cycle;
    layer_t      set_a[$];
    layer_t      set_b[$];

    $display("core reset");
    set_a = '{make(0, 20, 0, 3), make(1, 10, 3, 2)};
    send_set(set_a);
    fork
      begin
        send_slot(set_a, 1'b1, 0);
      end
      begin
        repeat (500) @(negedge core_clk);
        core_rst_n   = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    eq_valid   = 1'b0;
    eq_first   = 1'b0;
    desc_valid = 1'b0;
    repeat (6) @(negedge core_clk);
    check(!eq_ready && !desc_ready, "ready high during the core reset");

    // registers during the reset
    expect_register(12'h008, 32'd1);
    apb_read(12'h030, value, 1'b1, 2);
    check(value == 32'd0, "counter read during core reset not 0");
    apb_read(12'h00C, value, 1'b1, 2);
    check(value == 32'd1, $sformatf("STATUS during core reset %h", value));
    apb_write(12'h010, 32'h0000_001F, 1'b1);

    // Release, then a beat offered in the first cycle after it. The writer
    // leaves reset a cycle after core_rst, and eq_ready is a flop that its
    // reset clears, so the beat transfers in the third cycle.
    clear_expectations();
    core_rst_n = 1'b1;
    wait_core_reset_release();
    release_cycle = core_cycle;
    check(!eq_ready, "eq_ready high in the first cycle after the core reset");
    send_beat(random_beat(), 1'b0);
    check(core_cycle == release_cycle + FIRST_BEAT_CYCLE,
          $sformatf("beat offered after the core reset taken in cycle %0d, not %0d",
                    core_cycle - release_cycle, FIRST_BEAT_CYCLE));
    expect_discard++;

    // a core register read as the reset ends completes either way
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (dut.core_rst == 1'b0);
    apb_access(1'b0, 12'h028, 32'd0, value, slave_error, cycles);
    check(cycles <= 16 && value == 32'd0,
          $sformatf("CNT_DISCARD after core reset: %h err %0d cycles %0d", value, slave_error, cycles));
    expect_discard = 0;
    send_beat(random_beat(), 1'b0);
    expect_discard++;

    // the image is taken again without a write
    set_b = '{make(3, 5, 0, 2), make(0, 6, 1, 1)};
    send_set(set_b);
    send_slot(set_b, 1'b1);
    wait_jobs();
    check_counters();
    expect_register(12'h00C, 32'h0000_0008);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone, in mid-slot
  // ---------------------------------------------------------------------------
  task automatic test_apb_reset();
    logic [31:0] value;
    bit          slave_error;
    int          cycles;
    layer_t      set_c[$];
    layer_t      set_d[$];

    $display("APB reset");
    set_c = '{make(2, 9, 0, 3)};
    send_set(set_c);
    fork
      begin
        send_slot(set_c, 1'b1);
      end
      begin
        repeat (100) @(negedge core_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (3) @(negedge apb_clk);
        check(!apb_pready, "pready high during APB reset");
        apb_rst_n = 1'b1;

        // this access begins while the synchronized reset still holds
        apb_access(1'b0, 12'h008, 32'd0, value, slave_error, cycles);
        check(value == 32'd0 && !slave_error && cycles <= 8,
              $sformatf("CTRL read as the APB reset ends: %h err %0d cycles %0d", value, slave_error, cycles));
      end
    join
    wait_jobs();

    // first access after the APB reset, then the core takes the reset image
    wait (dut.apb_rst == 1'b0);
    apb_access(1'b0, 12'h008, 32'd0, value, slave_error, cycles);
    check(value == 32'd0 && !slave_error && cycles == 2, "CTRL after APB reset");
    wait_image();
    @(negedge core_clk);
    check(!desc_ready, "desc_ready high after the APB reset image");
    check_counters();
    send_loose_beats(4);
    set_d = '{make(0, 1, 0, 1)};
    send_slot(set_d, 1'b0, 0);
    set_count++;
    check_counters();

    // enabled again
    apb_write(12'h008, 32'd1);
    wait_image();
    set_d = '{make(1, 15, 0, 1)};
    send_set(set_d);
    send_slot(set_d, 1'b1);
    wait_jobs();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    clear_expectations();
    repeat (8) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    test_registers();
    test_slots();
    test_pauses();
    test_full_queue();
    test_rejects();
    test_late();
    test_ordering();
    test_numbers();
    test_errors();
    test_ecc();
    test_core_reset();
    test_apb_reset();

    check(dut.u_idft.latency_errors == 0, "stage-1 read latency not 3");
    $display("jobs checked %0d, eq_ready low while a beat waited %0d cycles, images loaded %0d",
             jobs_checked, stall_cycles, cfg_loads);
    check(jobs_checked >= 40, "too few jobs checked");
    if (errors == 0) begin
      $display("PASS tb_front");
    end else begin
      $display("FAIL tb_front: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL tb_front: timeout");
    $finish;
  end

endmodule
