// ----------------------------------------------------------------------------
// lre_tb.sv : self-checking testbench of lre_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lre_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  MAX_BEATS     = 8192;
  localparam int  MAX_LINES     = 1024;
  localparam int  MAX_UNITS     = 64;
  localparam int  RECORD_BEATS  = 19;
  localparam int  CHROMA_BEATS  = 361;
  localparam int  DETAIL_LIMIT  = 12;
  localparam int  SB_LIMIT      = 120000;

  localparam real SETTLE_NS     = 0.02;
  localparam real MONITOR_NS    = 0.04;
  localparam real RESET_NS      = 40.0;
  localparam real REG_PERIOD_NS = 10.0;

  localparam int  REG_LIMIT     = 4;
  localparam int  CORE_LIMIT    = 12;
  localparam int  SYNC_SLACK    = 3;

  // Edges that a first beat must wait for a copy in copy_reuse: far more
  // than the loader's own latency, so the wait shows that both copies were held
  localparam int  REUSE_WAIT    = 200;

  // BIST run length: two March C- passes of ten operations on each of 256
  // words, plus 11 cycles of start synchronizer and drain, from the start
  // pulse to bist_done (interface specification, section 5.2)
  localparam int  BIST_PASS     = 10 * 256;
  localparam int  BIST_RUN      = 2 * BIST_PASS + 11;
  localparam int  BIST_LIMIT    = 40000;

  // Points of a run, in clk cycles after the start pulse. The pass 1 probe
  // is answered before pass 1 ends, and the pass 2 probes come after M1 of
  // pass 2 has read word 9, where the bridges are.
  localparam int  PASS1_PROBE   = BIST_PASS - 500;
  localparam int  PASS2_PROBE   = BIST_PASS + 400;
  localparam int  PASS2_RESET   = BIST_PASS + 700;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDR_PORT_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h10;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h11;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h12;
  localparam logic [7:0] ADDR_BIST_CYCLES = 8'h13;
  localparam logic [7:0] ADDR_ERR_COUNT   = 8'h20;
  localparam logic [7:0] ADDR_UNIT_COUNT  = 8'h21;
  localparam logic [7:0] ADDR_DP_STATUS   = 8'h22;

  localparam logic [31:0] ID_VALUE        = 32'h4C52_4501;

  // BIST_STATUS and DP_STATUS fields
  localparam logic [31:0] BIST_DONE       = 32'h01;
  localparam logic [31:0] BIST_FAIL       = 32'h02;
  localparam logic [31:0] BIST_BUSY       = 32'h04;
  localparam logic [31:0] BIST_REFUSED    = 32'h08;
  localparam logic [31:0] BIST_MODE       = 32'h10;
  localparam logic [31:0] DP_IDLE_ALL     = 32'h07;

  localparam int OUTCOME_ACK       = 0;
  localparam int OUTCOME_ABANDONED = 1;
  localparam int OUTCOME_TIMEOUT   = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [79:0] smp_data;
  logic        smp_first;
  logic [1:0]  smp_plane;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        bist_en;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  lre_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_first  (smp_first),
    .smp_plane  (smp_plane),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period stays exact at 1 ps resolution.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Register agent clock, as the test clock mux selects it
  logic reg_side_clk;
  assign reg_side_clk = test_mode ? clk : reg_clk;

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  string test_name;
  int    errors;
  int    checks;
  int    mismatches;
  bit    checks_on;
  logic [31:0] rng_state;

  // Counts at the start of the current test, so each test of a run prints its own first errors
  int    errors_base;
  int    mismatches_base;

  initial begin
    errors          = 0;
    checks          = 0;
    mismatches      = 0;
    checks_on       = 1'b0;
    errors_base     = 0;
    mismatches_base = 0;
  end

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors - errors_base <= 40) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, what);
    end
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [83:0] case_beats   [MAX_BEATS];
  logic [67:0] case_records [MAX_LINES];
  logic [31:0] case_meta    [3];
  int          beat_total;
  int          record_lines;
  int          framing_errors;
  int          unit_total;
  int          unit_start   [MAX_UNITS + 1];

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 3; i++) begin
      case_meta[i] = 32'd0;
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".beats.hex"}, case_beats);
    $readmemh({base, ".record.hex"}, case_records);
    beat_total     = int'(case_meta[0]);
    record_lines   = int'(case_meta[1]);
    framing_errors = int'(case_meta[2]);
    if (beat_total == 0 || beat_total > MAX_BEATS || record_lines == 0 || record_lines > MAX_LINES
        || record_lines % RECORD_BEATS != 0) begin
      $display("ERROR case %s unreadable: %0d beats, %0d record lines", name, beat_total, record_lines);
      $display("BENCH FAIL");
      $finish;
    end
    unit_total = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (case_beats[i][82] && unit_total < MAX_UNITS) begin
        unit_start[unit_total] = i;
        unit_total++;
      end
    end
    unit_start[unit_total] = beat_total;
    $display("case %s: %0d beats, %0d units, %0d records, ERR_COUNT %0d",
             name, beat_total, unit_total, record_lines / RECORD_BEATS, framing_errors);
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  logic [82:0] source_queue [$];
  bit          source_holding;
  int          source_sent;
  int          source_gap_pct;
  int          source_long_permille;
  int          source_long_max;
  int          source_idle_left;
  int          bist_en_cycles;
  logic [95:0] junk;

  // Edge of each beat's first offer and of its transfer, by beat number
  longint      offer_edge [MAX_BEATS];
  longint      take_edge  [MAX_BEATS];
  bit          offer_logged;

  initial begin
    smp_valid            = 1'b0;
    smp_first            = 1'b0;
    smp_plane            = 2'd0;
    smp_data             = 80'd0;
    source_holding       = 1'b0;
    source_sent          = 0;
    source_gap_pct       = 0;
    source_long_permille = 0;
    source_long_max      = 0;
    source_idle_left     = 0;
    bist_en_cycles       = 0;
    offer_logged         = 1'b0;
    forever begin
      @(negedge clk);
      #(SETTLE_NS);

      // Choose the beat of the next edge
      if (!source_holding) begin
        if (source_idle_left > 0) begin
          source_idle_left--;
        end else if (source_long_permille > 0 && rand_below(1000) < source_long_permille) begin
          source_idle_left = rand_range(1, source_long_max);
        end
        if (source_queue.size() > 0 && source_idle_left == 0 && rand_below(100) >= source_gap_pct) begin
          {smp_first, smp_plane, smp_data} = source_queue[0];
          smp_valid = 1'b1;
        end else begin
          // Junk on the idle bus, which the loader must ignore
          junk      = {rand32(), rand32(), rand32()};
          smp_valid = 1'b0;
          smp_first = junk[95];
          smp_plane = junk[94:93];
          smp_data  = junk[79:0];
        end
      end

      // The beat goes out at the coming edge, numbered cycle + 1
      if (smp_valid && !offer_logged && source_sent < MAX_BEATS) begin
        offer_edge[source_sent] = cycle + 1;
        offer_logged = 1'b1;
      end

      if (smp_valid && smp_ready) begin
        if (source_sent < MAX_BEATS) begin
          take_edge[source_sent] = cycle + 1;
        end
        void'(source_queue.pop_front());
        source_sent++;
        source_holding = 1'b0;
        offer_logged   = 1'b0;
      end else begin
        source_holding = smp_valid;
      end

      // No beat during a core reset, nor in BIST mode once bist_en has
      // passed its synchronizer
      bist_en_cycles = bist_en ? bist_en_cycles + 1 : 0;
      if (checks_on && !rst_n && smp_ready) begin
        fail("smp_ready high while rst_n is low");
      end
      if (checks_on && bist_en_cycles > 6 && smp_ready) begin
        fail("smp_ready high in BIST mode");
      end
    end
  end

  // ==========================================================================
  // Result sink and scoreboard
  // ==========================================================================

  logic [64:0] expect_queue [$];
  logic [64:0] seen_queue [$];
  longint      record_end_cycle [$];
  int          record_beat;
  int          unit_expected;
  int          records_done;
  int          records_since_reset;
  int          beats_taken;
  int          records_compared;
  int          record_bad;
  int          record_first_bad;
  bit          sink_compare;
  int          sink_ready_pct;
  int          sink_stall_permille;
  int          sink_stall_max;
  int          sink_stall_left;
  bit          sink_waiting;
  logic [64:0] sink_held;

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [64:0] want;
    beats_taken++;
    seen_queue.push_back({last, data});
    if (sink_compare) begin
      if (expect_queue.size() == 0) begin
        mismatches++;
        fail($sformatf("unexpected record beat %h last %b", data, last));
      end else begin
        want = expect_queue.pop_front();
        // Unit numbers count from 0 after each core reset and BIST run
        if (record_beat == 0) begin
          want[15:2] = unit_expected[13:0];
        end
        checks++;
        if ({last, data} !== want) begin
          mismatches++;
          record_bad++;
          if (record_bad == 1) begin
            record_first_bad = record_beat;
          end
          if (mismatches - mismatches_base <= DETAIL_LIMIT) begin
            fail($sformatf("record %0d beat %0d: expected last %b data %h, seen last %b data %h",
                           records_done, record_beat, want[64], want[63:0], last, data));
          end else begin
            errors++;
          end
        end
        if (last) begin
          records_compared++;
        end
      end
    end
    if (last) begin
      if (record_bad > 0) begin
        $display("record %0d (unit %0d): %0d of %0d beats differ, the first at beat %0d",
                 records_done, unit_expected, record_bad, RECORD_BEATS, record_first_bad);
      end
      record_bad = 0;
      record_beat = 0;
      unit_expected = (unit_expected + 1) % 16384;
      records_done++;
      records_since_reset++;
      record_end_cycle.push_back(cycle);
    end else begin
      record_beat++;
    end
  endtask

  initial begin
    res_ready           = 1'b0;
    record_beat         = 0;
    unit_expected       = 0;
    records_done        = 0;
    records_since_reset = 0;
    beats_taken         = 0;
    records_compared    = 0;
    record_bad          = 0;
    record_first_bad    = 0;
    sink_compare        = 1'b1;
    sink_ready_pct      = 100;
    sink_stall_permille = 0;
    sink_stall_max      = 0;
    sink_stall_left     = 0;
    sink_waiting        = 1'b0;
    sink_held           = '0;
    forever begin
      @(negedge clk);
      #(SETTLE_NS);

      // A beat on offer holds until it transfers
      if (checks_on && sink_waiting && rst_n) begin
        if (!res_valid) begin
          fail("res_valid fell before its beat transferred");
        end else if ({res_last, res_data} !== sink_held) begin
          fail($sformatf("res_data changed while waiting: %h to %h", sink_held, {res_last, res_data}));
        end
      end

      if (sink_stall_left > 0) begin
        sink_stall_left--;
        res_ready = 1'b0;
      end else if (sink_stall_permille > 0 && rand_below(1000) < sink_stall_permille) begin
        sink_stall_left = rand_range(1, sink_stall_max);
        res_ready = 1'b0;
      end else begin
        res_ready = rand_below(100) < sink_ready_pct;
      end

      if (res_valid && res_ready) begin
        take_beat(res_data, res_last);
      end
      sink_waiting = res_valid && !res_ready;
      sink_held    = {res_last, res_data};

      if (checks_on && !rst_n && res_valid) begin
        fail("res_valid high while rst_n is low");
      end
    end
  end

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic push_unit(input int unit);
    for (int i = unit_start[unit]; i < unit_start[unit + 1]; i++) begin
      source_queue.push_back(case_beats[i][82:0]);
    end
    for (int i = 0; i < RECORD_BEATS; i++) begin
      expect_queue.push_back(case_records[unit * RECORD_BEATS + i][64:0]);
    end
  endtask

  task automatic push_whole_case();
    for (int i = 0; i < beat_total; i++) begin
      source_queue.push_back(case_beats[i][82:0]);
    end
    for (int i = 0; i < record_lines; i++) begin
      expect_queue.push_back(case_records[i][64:0]);
    end
  endtask

  task automatic set_source(input int gap_pct, input int long_permille, input int long_max);
    source_gap_pct       = gap_pct;
    source_long_permille = long_permille;
    source_long_max      = long_max;
  endtask

  task automatic set_sink(input int ready_pct, input int stall_permille, input int stall_max);
    sink_ready_pct      = ready_pct;
    sink_stall_permille = stall_permille;
    sink_stall_max      = stall_max;
    sink_stall_left     = 0;
  endtask

  task automatic wait_records(input int count, input int limit);
    int waited;
    waited = 0;
    while (records_done < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (records_done < count) begin
      fail($sformatf("timeout: %0d of %0d records after %0d cycles (%0d beats sent, %0d queued, %0d result beats)",
                     records_done, count, limit, source_sent, source_queue.size(), beats_taken));
    end
  endtask

  task automatic wait_sent(input int count, input int limit);
    int waited;
    waited = 0;
    while (source_sent < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (source_sent < count) begin
      fail($sformatf("timeout: %0d of %0d beats taken after %0d cycles", source_sent, count, limit));
    end
  endtask

  // Nothing left over, and no stray beat afterwards
  task automatic expect_drained();
    int taken_before;
    taken_before = beats_taken;
    repeat (300) @(negedge clk);
    check(beats_taken == taken_before, $sformatf("%0d result beats after the last record", beats_taken - taken_before));
    check(expect_queue.size() == 0, $sformatf("%0d expected record beats never came", expect_queue.size()));
    check(source_queue.size() == 0, $sformatf("%0d sample beats never taken", source_queue.size()));
    check(record_beat == 0, $sformatf("record cut after %0d beats", record_beat));
  endtask

  // ==========================================================================
  // Register agent
  // ==========================================================================

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 32'd0;
  end

  task automatic reg_tick();
    @(negedge reg_side_clk);
    #(SETTLE_NS);
  endtask

  function automatic int limit_of(input logic [7:0] addr);
    return addr < 8'h03 ? REG_LIMIT : CORE_LIMIT;
  endfunction

  // Waits for the acknowledge of the request on the bus. Ends in the cycle
  // of reg_ack, with reg_req still high.
  task automatic reg_wait_ack(input int limit, output logic [31:0] rdata, output int outcome,
                              output int latency);
    latency = 0;
    rdata   = 32'd0;
    outcome = OUTCOME_TIMEOUT;
    forever begin
      reg_tick();
      latency++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        outcome = OUTCOME_ABANDONED;
        return;
      end
      if (reg_ack) begin
        rdata   = reg_rdata;
        outcome = OUTCOME_ACK;
        if (reg_we) begin
          check(reg_rdata == 32'd0, $sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
        end
        return;
      end
      if (latency >= limit + 40) begin
        reg_req = 1'b0;
        fail($sformatf("no reg_ack for address %h after %0d cycles", reg_addr, latency));
        return;
      end
    end
  endtask

  task automatic reg_present(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = we ? wdata : rand32();
  endtask

  task automatic reg_release();
    reg_tick();
    reg_req = 1'b0;
    check(!reg_ack, "reg_ack high for more than one cycle");
  endtask

  // One transfer; limit 0 takes the address's own limit
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome, input int limit);
    int latency;
    int allowed;
    allowed = limit > 0 ? limit : limit_of(addr);
    reg_tick();
    if (!reg_rst_n) begin
      outcome = OUTCOME_ABANDONED;
      rdata   = 32'd0;
      return;
    end
    check(!reg_ack, "reg_ack high before the request");
    reg_present(we, addr, wdata);
    reg_wait_ack(allowed, rdata, outcome, latency);
    if (outcome == OUTCOME_ACK) begin
      check(latency <= allowed, $sformatf("address %h answered after %0d reg_clk cycles, limit %0d",
                                          addr, latency, allowed));
      reg_release();
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    int outcome;
    reg_access(1'b0, addr, 32'd0, rdata, outcome, 0);
    check(outcome == OUTCOME_ACK, $sformatf("read of %h not acknowledged", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int outcome;
    reg_access(1'b1, addr, wdata, rdata, outcome, 0);
    check(outcome == OUTCOME_ACK, $sformatf("write of %h not acknowledged", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check((rdata & mask) == (want & mask),
          $sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, want, mask));
  endtask

  // UNIT_COUNT lies between the records seen before the request and at the acknowledge
  task automatic reg_expect_unit_count();
    logic [31:0] rdata;
    int low;
    low = records_since_reset;
    reg_read(ADDR_UNIT_COUNT, rdata);
    check(int'(rdata[15:0]) >= low % 65536 && int'(rdata[15:0]) <= records_since_reset % 65536
          && rdata[31:16] == 16'd0,
          $sformatf("UNIT_COUNT %h, expected %0d to %0d", rdata, low, records_since_reset));
  endtask

  // Monitor: no acknowledge without a request or during a register reset
  initial begin
    forever begin
      @(negedge reg_side_clk);
      #(MONITOR_NS);
      if (checks_on && reg_ack && !reg_req) begin
        fail("reg_ack without a request");
      end
      if (checks_on && !reg_rst_n && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
    end
  end

  // ==========================================================================
  // Resets and BIST pins
  // ==========================================================================

  task automatic power_on_reset();
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'd0;
    bist_en    = 1'b0;
    bist_start = 1'b0;
    #(100.0);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (60) @(negedge clk);
    checks_on = 1'b1;
  endtask

  // Lost with a core reset: every unit in flight and the record on the port
  task automatic flush_traffic();
    source_queue.delete();
    source_holding      = 1'b0;
    source_sent         = 0;
    offer_logged        = 1'b0;
    expect_queue.delete();
    record_beat         = 0;
    record_bad          = 0;
    unit_expected       = 0;
    records_since_reset = 0;
    sink_waiting        = 1'b0;
  endtask

  // Core reset of minimum length; the units given are offered during it
  task automatic core_reset(input int first_unit, input int count);
    @(negedge clk);
    rst_n = 1'b0;
    flush_traffic();
    for (int u = first_unit; u < first_unit + count; u++) begin
      push_unit(u);
    end
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  longint bist_start_cycle;

  task automatic bist_pin_start();
    @(negedge clk);
    bist_start = 1'b1;
    bist_start_cycle = cycle;
    repeat (6) @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done(output longint cycles, input int limit);
    int waited;
    waited = 0;
    while (!bist_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    #(SETTLE_NS);
    cycles = cycle - bist_start_cycle;
    check(bist_done == 1'b1, $sformatf("no bist_done after %0d cycles", limit));
  endtask

  // A probe that starts late no longer falls in the pass it is meant for
  task automatic wait_bist_point(input int offset);
    check(cycle <= bist_start_cycle + offset,
          $sformatf("BIST probe at cycle %0d of the run, planned for %0d", cycle - bist_start_cycle, offset));
    while (cycle < bist_start_cycle + offset) begin
      @(negedge clk);
    end
  endtask

  task automatic check_bist_length(input longint cycles);
    check(cycles <= BIST_LIMIT, $sformatf("BIST run of %0d cycles, limit %0d", cycles, BIST_LIMIT));
    check(cycles == BIST_RUN, $sformatf("BIST run of %0d cycles, expected %0d for two passes", cycles, BIST_RUN));
  endtask

  task automatic set_bist_en(input bit value);
    @(negedge clk);
    bist_en = value;
    repeat (8) @(negedge clk);
  endtask

  task automatic wait_dp_idle(input int limit);
    logic [31:0] rdata;
    int tries;
    tries = 0;
    rdata = 32'd0;
    while (tries < limit) begin
      reg_read(ADDR_DP_STATUS, rdata);
      if (rdata[0]) begin
        break;
      end
      repeat (20) @(negedge reg_clk);
      tries++;
    end
    check(rdata[0] == 1'b1, "DP_STATUS never reported idle");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: two superblocks back to back
  // --------------------------------------------------------------------------
  task automatic run_workload();
    longint sb_cycles;
    load_case("sb_natural");
    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    for (int u = 0; u < unit_total; u++) begin
      push_unit(u);
    end
    wait_records(unit_total, 400000);
    expect_drained();
    if (record_end_cycle.size() == 6) begin
      sb_cycles = record_end_cycle[5] - record_end_cycle[2];
      $display("FIGURE sb_cycles %0d", sb_cycles);
      check(sb_cycles <= SB_LIMIT, $sformatf("%0d cycles for a luma unit and its chroma units, limit %0d",
                                             sb_cycles, SB_LIMIT));
    end else begin
      fail("sb_natural did not give six records");
    end
    reg_expect(ADDR_UNIT_COUNT, 32'd6, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // backpressure: gaps on both streams, long res_ready stalls
  // --------------------------------------------------------------------------
  task automatic run_backpressure();
    load_case("chroma_mix");
    power_on_reset();
    set_source(30, 4, 700);
    set_sink(55, 3, 2500);
    for (int u = 0; u < unit_total; u++) begin
      push_unit(u);
    end
    wait_records(unit_total, 250000);
    expect_drained();
    reg_expect(ADDR_UNIT_COUNT, unit_total, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // singular: flat and degenerate units
  // --------------------------------------------------------------------------
  task automatic run_singular();
    load_case("singular");
    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    for (int u = 0; u < unit_total; u++) begin
      push_unit(u);
    end
    wait_records(unit_total, 400000);
    expect_drained();
  endtask

  // --------------------------------------------------------------------------
  // framing: malformed stream and the error count
  // --------------------------------------------------------------------------
  task automatic run_framing();
    load_case("framing");
    power_on_reset();
    set_source(5, 0, 0);
    set_sink(100, 0, 0);
    push_whole_case();
    wait_records(record_lines / RECORD_BEATS, 300000);
    expect_drained();
    reg_expect(ADDR_ERR_COUNT, framing_errors, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, record_lines / RECORD_BEATS, 32'hFFFF_FFFF);
    reg_write(ADDR_ERR_COUNT, 32'h0000_0055);
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // regs: register map and protocol
  // --------------------------------------------------------------------------
  task automatic run_regs();
    logic [31:0] rdata;
    logic [31:0] pattern;
    logic [7:0]  unmapped [10];
    int outcome;
    int latency;

    load_case("chroma_mix");
    power_on_reset();

    // Read-only and reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_PORT_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_RESULT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);

    // SCRATCH patterns
    for (int i = 0; i < 32; i++) begin
      pattern = 32'd1 << i;
      reg_write(ADDR_SCRATCH, pattern);
      reg_expect(ADDR_SCRATCH, pattern, 32'hFFFF_FFFF);
    end
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRATCH, 32'h5A5A_A5A5);
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF);

    // Unmapped addresses read zero and take no write
    unmapped = '{8'h03, 8'h04, 8'h0F, 8'h14, 8'h1F, 8'h23, 8'h30, 8'h7F, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF);
    reg_write(ADDR_UNIT_COUNT, 32'h0000_1234);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_write(ADDR_DP_STATUS, 32'h0);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);

    // Back to back: reg_req stays high across the acknowledges
    begin
      logic        burst_we    [8];
      logic [7:0]  burst_addr  [8];
      logic [31:0] burst_wdata [8];
      logic [31:0] burst_want  [8];
      burst_we    = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
      burst_addr  = '{ADDR_SCRATCH, ADDR_SCRATCH, ADDR_ID, ADDR_UNIT_COUNT, ADDR_SCRATCH, ADDR_DP_STATUS,
                      ADDR_SCRATCH, ADDR_ERR_COUNT};
      burst_wdata = '{32'h0BAD_F00D, 32'd0, 32'd0, 32'd0, 32'hC001_D00D, 32'd0, 32'd0, 32'hFF};
      burst_want  = '{32'd0, 32'h0BAD_F00D, ID_VALUE, 32'd0, 32'd0, DP_IDLE_ALL, 32'hC001_D00D, 32'd0};
      reg_tick();
      check(!reg_ack, "reg_ack high before the request");
      for (int i = 0; i < 8; i++) begin
        if (i > 0) begin
          reg_tick();
          check(!reg_ack, $sformatf("reg_ack high for two cycles in a burst, transfer %0d", i));
        end
        reg_present(burst_we[i], burst_addr[i], burst_wdata[i]);
        reg_wait_ack(limit_of(burst_addr[i]), rdata, outcome, latency);
        check(outcome == OUTCOME_ACK && latency <= limit_of(burst_addr[i]),
              $sformatf("burst transfer %0d: outcome %0d after %0d cycles", i, outcome, latency));
        check(rdata == burst_want[i], $sformatf("burst transfer %0d to %h: read %h, expected %h",
                                                i, burst_addr[i], rdata, burst_want[i]));
      end
      reg_release();
    end

    // Traffic: one framing error, then a unit, watched through DP_STATUS
    set_source(50, 0, 0);
    set_sink(100, 0, 0);
    source_queue.push_back({1'b1, 2'd3, 80'h1234_5678_9ABC_DEF0_1357});
    push_unit(0);
    wait_sent(100, 20000);
    reg_expect(ADDR_DP_STATUS, 32'h08, 32'h09);
    wait_records(1, 60000);
    expect_drained();
    reg_expect(ADDR_UNIT_COUNT, 32'd1, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR_COUNT, 32'd1, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
    reg_write(ADDR_ERR_COUNT, 32'd0);
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd1, 32'hFFFF_FFFF);

    // Core access during a core reset: zero and core_reset_hit
    @(negedge clk);
    rst_n = 1'b0;
    flush_traffic();
    reg_access(1'b0, ADDR_UNIT_COUNT, 32'd0, rdata, outcome, CORE_LIMIT + SYNC_SLACK);
    check(outcome == OUTCOME_ACK && rdata == 32'd0,
          $sformatf("read in core reset: outcome %0d data %h", outcome, rdata));
    reg_access(1'b1, ADDR_ERR_COUNT, 32'd0, rdata, outcome, CORE_LIMIT + SYNC_SLACK);
    check(outcome == OUTCOME_ACK, "write in core reset not acknowledged");
    rst_n = 1'b1;
    reg_expect(ADDR_PORT_STATUS, 32'd1, 32'hFFFF_FFFF);
    reg_write(ADDR_PORT_STATUS, 32'd0);
    reg_expect(ADDR_PORT_STATUS, 32'd1, 32'hFFFF_FFFF);
    reg_write(ADDR_PORT_STATUS, 32'd1);
    reg_expect(ADDR_PORT_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'hC001_D00D, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // bist_busy and bist_fault: refusals, then runs by pin and by register
  // --------------------------------------------------------------------------

  // The macro models stick data bit 3 in every macro whose instance path
  // contains the +macro_fault string, and bridge bits 4 and 5 of word 9 in
  // every macro whose path contains the +macro_bridge string. The expected
  // fail bits are found the same way from the instance names of the
  // interface specification, table 5.1.
  function automatic logic [31:0] faulty_macros(input string fault_name);
    string       path;
    logic [31:0] bits;
    int          last;
    bits = 32'd0;
    if (fault_name.len() == 0) begin
      return bits;
    end
    for (int m = 0; m < 24; m++) begin
      if (m < 8) begin
        path = $sformatf("lre_tb.dut.u_ubuf.g_mem[%0d].u_ram.u_macro", m);
      end else if (m < 20) begin
        path = $sformatf("lre_tb.dut.u_corr.g_bank[%0d].u_ram.u_macro", m - 8);
      end else begin
        path = $sformatf("lre_tb.dut.u_sgr.g_mem[%0d].u_ram.u_macro", m - 20);
      end
      last = path.len() - fault_name.len();
      for (int start = 0; start <= last; start++) begin
        if (path.substr(start, start + fault_name.len() - 1) == fault_name) begin
          bits[m] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  // Starts with bist_en low are refused
  task automatic bist_refused_outside();
    bist_pin_start();
    reg_write(ADDR_BIST_CTRL, 32'd1);
    repeat (200) @(negedge clk);
    check(!bist_done, "BIST ran with bist_en low");
    reg_expect(ADDR_BIST_STATUS, BIST_REFUSED, 32'h1F);
  endtask

  // Run 1 by the pin with a register start refused in pass 2, run 2 by
  // register with a pin start refused in pass 1. Stuck bits show in pass 1
  // (pass_one), bridges only in pass 2. Enters in BIST mode with a refused
  // start behind it.
  task automatic bist_two_runs(input logic [31:0] pass_one, input logic [31:0] want_result);
    logic [31:0] want_status;
    logic [31:0] first_cycles;
    logic [31:0] rdata;
    longint      cycles;
    int          waited;
    int          sent_before;
    bit          faulty;

    faulty      = want_result != 32'd0;
    want_status = faulty ? BIST_DONE | BIST_FAIL | BIST_MODE : BIST_DONE | BIST_MODE;
    sent_before = source_sent;

    // Run 1
    reg_expect(ADDR_BIST_STATUS, BIST_REFUSED | BIST_MODE, 32'h1F);
    bist_pin_start();
    reg_expect(ADDR_BIST_STATUS, BIST_BUSY | BIST_MODE, 32'h1F);
    wait_bist_point(PASS1_PROBE);
    reg_expect(ADDR_BIST_RESULT, pass_one, 32'hFFFF_FFFF);
    wait_bist_point(PASS2_PROBE);
    reg_write(ADDR_BIST_CTRL, 32'd1);
    reg_expect(ADDR_BIST_STATUS, BIST_BUSY | BIST_REFUSED | BIST_MODE, 32'h1F);
    reg_expect(ADDR_BIST_RESULT, want_result, 32'hFFFF_FFFF);
    wait_bist_done(cycles, BIST_LIMIT);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_length(cycles);
    check(bist_fail == faulty, $sformatf("bist_fail %b after run 1", bist_fail));
    reg_expect(ADDR_BIST_STATUS, want_status | BIST_REFUSED, 32'h1F);
    reg_expect(ADDR_BIST_RESULT, want_result, 32'hFFFF_FFFF);
    reg_read(ADDR_BIST_CYCLES, first_cycles);
    check(first_cycles[15:0] != 16'd0 && longint'(first_cycles) <= cycles && longint'(first_cycles) + 10 >= cycles,
          $sformatf("BIST_CYCLES %0d, measured %0d from the pin", first_cycles, cycles));

    // Run 2
    reg_write(ADDR_BIST_CTRL, 32'd1);
    waited = 0;
    while (bist_done && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(!bist_done, "bist_done held after a register start");
    reg_expect(ADDR_BIST_STATUS, BIST_BUSY | BIST_MODE, 32'h1F);
    reg_read(ADDR_BIST_RESULT, rdata);
    check((rdata & ~want_result) == 32'd0, $sformatf("BIST_RESULT %h during a run", rdata));
    bist_pin_start();
    reg_expect(ADDR_BIST_STATUS, BIST_BUSY | BIST_REFUSED | BIST_MODE, 32'h1F);
    wait_bist_done(cycles, BIST_LIMIT);
    check(bist_fail == faulty, $sformatf("bist_fail %b after run 2", bist_fail));
    reg_expect(ADDR_BIST_STATUS, want_status | BIST_REFUSED, 32'h1F);
    reg_expect(ADDR_BIST_RESULT, want_result, 32'hFFFF_FFFF);
    reg_read(ADDR_BIST_CYCLES, rdata);
    check(rdata + 4 >= first_cycles && rdata <= first_cycles + 4,
          $sformatf("BIST_CYCLES %0d on run 2, %0d on run 1", rdata, first_cycles));
    check(source_sent == sent_before, "beats taken in BIST mode");
  endtask

  task automatic run_bist_busy();
    load_case("chroma_mix");
    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    bist_refused_outside();

    // BIST mode raised inside a unit: starts are refused, and the unit is
    // finished afterwards but not compared
    sink_compare = 1'b0;
    push_unit(0);
    expect_queue.delete();
    wait_sent(200, 20000);
    set_bist_en(1'b1);
    bist_pin_start();
    reg_write(ADDR_BIST_CTRL, 32'd1);
    repeat (3000) @(negedge clk);
    check(!bist_done, "BIST started with a unit in the datapath");
    reg_expect(ADDR_BIST_STATUS, BIST_REFUSED | BIST_MODE, 32'h1F);
    reg_expect(ADDR_DP_STATUS, 32'h08, 32'h09);
    set_bist_en(1'b0);
    wait_sent(unit_start[1], 20000);
    wait_records(1, 80000);
    wait_dp_idle(200);
    sink_compare = 1'b1;

    // Two clean runs; a unit waits on the stream throughout
    set_bist_en(1'b1);
    push_unit(1);
    bist_two_runs(32'd0, 32'd0);

    // Back to traffic; unit numbers restart after the run
    set_bist_en(1'b0);
    unit_expected = 0;
    wait_records(2, 60000);
    expect_drained();
    #(SETTLE_NS);
    check(bist_done && !bist_fail, "bist_done or bist_fail changed by traffic");
    reg_expect(ADDR_BIST_STATUS, BIST_DONE | BIST_REFUSED, 32'h1F);
    check(records_compared == 1, $sformatf("%0d records compared, expected 1", records_compared));
  endtask

  task automatic run_bist_fault();
    string       fault_name;
    string       bridge_name;
    string       bridge_kind;
    logic [31:0] stuck_result;
    logic [31:0] bridge_result;
    logic [31:0] want_result;
    longint      cycles;

    if (!$value$plusargs("macro_fault=%s", fault_name)) begin
      fault_name = "";
    end
    if (!$value$plusargs("macro_bridge=%s", bridge_name)) begin
      bridge_name = "";
    end
    if (!$value$plusargs("bridge=%s", bridge_kind)) begin
      bridge_kind = "and";
    end
    stuck_result  = faulty_macros(fault_name);
    bridge_result = faulty_macros(bridge_name);
    want_result   = stuck_result | bridge_result;
    check(want_result != 32'd0, "neither +macro_fault nor +macro_bridge names a macro");
    check(fault_name.len() == 0 || stuck_result != 32'd0, $sformatf("+macro_fault=%s names no macro", fault_name));
    check(bridge_name.len() == 0 || bridge_result != 32'd0,
          $sformatf("+macro_bridge=%s names no macro", bridge_name));
    $display("stuck bit in '%s', %s bridge in '%s': BIST_RESULT %h after pass 1, %h at the end",
             fault_name, bridge_kind, bridge_name, stuck_result, want_result);

    load_case("chroma_mix");
    power_on_reset();
    bist_refused_outside();
    set_bist_en(1'b1);
    push_unit(0);
    bist_two_runs(stuck_result, want_result);

    // Run 3, cut by a core reset in pass 2
    bist_pin_start();
    wait_bist_point(PASS2_PROBE);
    reg_expect(ADDR_BIST_RESULT, want_result, 32'hFFFF_FFFF);
    wait_bist_point(PASS2_RESET);
    $display("core reset %0d cycles into run 3", cycle - bist_start_cycle);
    core_reset(0, 0);
    repeat (10) @(negedge clk);
    #(SETTLE_NS);
    check(!bist_done && !bist_fail, "bist_done or bist_fail high after a core reset in pass 2");
    reg_expect(ADDR_BIST_RESULT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_STATUS, BIST_MODE, 32'h1F);
    wait_bist_point(BIST_RUN + 200);
    check(!bist_done && !bist_fail, "bist_done or bist_fail high after the end of the run cut by a core reset");
    reg_expect(ADDR_BIST_STATUS, BIST_MODE, 32'h1F);

    // Run 4 after the reset
    bist_pin_start();
    wait_bist_done(cycles, BIST_LIMIT);
    check_bist_length(cycles);
    check(bist_fail, "bist_fail low after run 4");
    reg_expect(ADDR_BIST_STATUS, BIST_DONE | BIST_FAIL | BIST_MODE, 32'h1F);
    reg_expect(ADDR_BIST_RESULT, want_result, 32'hFFFF_FFFF);

    // A core reset clears the BIST results
    core_reset(0, 0);
    repeat (10) @(negedge clk);
    #(SETTLE_NS);
    check(!bist_done && !bist_fail, "bist_done or bist_fail held through a core reset");
    reg_expect(ADDR_BIST_RESULT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_STATUS, BIST_MODE, 32'h1F);
    set_bist_en(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core reset alone at several points
  // --------------------------------------------------------------------------

  // A read of ERR_COUNT meets a core reset that starts offset reg_clk
  // cycles after the request (before it when negative).
  task automatic read_meets_core_reset(input int offset);
    logic [31:0] rdata;
    logic [31:0] status;
    int outcome;

    source_queue.push_back({1'b1, 2'd3, 80'h0});
    wait_sent(source_sent + 1, 2000);
    repeat (10) @(negedge clk);
    reg_expect(ADDR_ERR_COUNT, 32'd1, 32'hFFFF_FFFF);

    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(negedge reg_clk);
        end
        reg_access(1'b0, ADDR_ERR_COUNT, 32'd0, rdata, outcome, CORE_LIMIT + 3 * SYNC_SLACK + 4);
      end
      begin
        @(negedge reg_clk);
        if (offset > 0) begin
          repeat (offset) @(negedge reg_clk);
        end
        core_reset(0, 0);
      end
    join

    reg_read(ADDR_PORT_STATUS, status);
    check(outcome == OUTCOME_ACK && (rdata == 32'd1 || (rdata == 32'd0 && status[0])),
          $sformatf("read meeting a core reset at offset %0d: outcome %0d data %h core_reset_hit %b",
                    offset, outcome, rdata, status[0]));
    $display("core reset %0d reg_clk cycles after a read request: data %0d, core_reset_hit %b", offset, rdata, status[0]);
    if (status[0]) begin
      reg_write(ADDR_PORT_STATUS, 32'd1);
      reg_expect(ADDR_PORT_STATUS, 32'd0, 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    logic [31:0] status;
    int outcome;

    load_case("chroma_mix");
    power_on_reset();
    set_source(20, 0, 0);
    set_sink(100, 0, 0);

    // In the first unit's load
    push_unit(0);
    push_unit(1);
    wait_sent(150, 20000);
    core_reset(1, 2);

    // In the second record, with a read of UNIT_COUNT meeting it
    set_sink(60, 0, 0);
    wait_records(1, 80000);
    while (record_beat < 5) begin
      @(negedge clk);
    end
    fork
      reg_access(1'b0, ADDR_UNIT_COUNT, 32'd0, rdata, outcome, CORE_LIMIT + 3 * SYNC_SLACK + 4);
      begin
        while (record_beat < 9) begin
          @(negedge clk);
        end
        core_reset(2, 2);
      end
    join
    reg_read(ADDR_PORT_STATUS, status);
    check(outcome == OUTCOME_ACK && (rdata == 32'd1 || (rdata == 32'd0 && status[0])),
          $sformatf("UNIT_COUNT read meeting a core reset: outcome %0d data %h core_reset_hit %b",
                    outcome, rdata, status[0]));
    if (status[0]) begin
      reg_write(ADDR_PORT_STATUS, 32'd1);
    end

    // In the second unit's load, with the first in the engines
    set_sink(100, 0, 0);
    wait_sent(unit_start[1] + 200, 20000);
    core_reset(0, 0);
    repeat (20) @(negedge clk);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);

    // Reads that meet a core reset in each phase of the crossing
    for (int offset = -2; offset <= 11; offset++) begin
      read_meets_core_reset(offset);
    end

    // Traffic after it all
    set_source(0, 0, 0);
    core_reset(3, 1);
    wait_records(records_done + 1, 60000);
    expect_drained();
    check(records_compared >= 2, $sformatf("only %0d records compared", records_compared));
    reg_expect(ADDR_UNIT_COUNT, 32'd1, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // reset_reg: register reset alone in each cycle of a transfer
  // --------------------------------------------------------------------------
  task automatic reg_reset_sweep(input bit core, input int offset);
    logic [31:0] rdata;
    int outcome;
    int low;
    low = records_since_reset;
    fork
      begin
        if (core) begin
          reg_access(1'b0, ADDR_UNIT_COUNT, 32'd0, rdata, outcome, 0);
        end else begin
          reg_access(1'b1, ADDR_SCRATCH, 32'h0F0F_0F0F, rdata, outcome, 0);
        end
      end
      begin
        // Just ahead of the agent, so offset 0 meets no request
        @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        #(SETTLE_NS / 2.0);
        reg_reset();
      end
    join
    if (outcome == OUTCOME_ACK && core) begin
      check(int'(rdata) >= low && int'(rdata) <= records_since_reset,
            $sformatf("UNIT_COUNT %0d before a register reset, expected %0d to %0d", rdata, low,
                      records_since_reset));
    end
    check(outcome != OUTCOME_TIMEOUT, "transfer lost without a register reset");
    $display("register reset %0d cycles into a %0s transfer: %0s", offset, core ? "core" : "register",
             outcome == OUTCOME_ACK ? "completed first" : "cut");

    // First cycle after the reset
    reg_access(1'b0, ADDR_SCRATCH, 32'd0, rdata, outcome, REG_LIMIT + SYNC_SLACK);
    check(outcome == OUTCOME_ACK && rdata == 32'd0,
          $sformatf("first read after a register reset: outcome %0d SCRATCH %h", outcome, rdata));
    reg_expect(ADDR_PORT_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_expect_unit_count();
    reg_write(ADDR_SCRATCH, 32'h3C3C_0000 | offset);
    reg_expect(ADDR_SCRATCH, 32'h3C3C_0000 | offset, 32'hFFFF_FFFF);
  endtask

  task automatic run_reset_reg();
    load_case("chroma_mix");
    power_on_reset();
    set_source(25, 2, 300);
    set_sink(70, 1, 500);
    push_unit(0);
    push_unit(1);
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    for (int offset = 0; offset <= CORE_LIMIT + 2; offset++) begin
      reg_reset_sweep(1'b1, offset);
    end
    for (int offset = 0; offset <= REG_LIMIT + 1; offset++) begin
      reg_reset_sweep(1'b0, offset);
    end
    wait_records(2, 100000);
    expect_drained();
    reg_expect(ADDR_UNIT_COUNT, 32'd2, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // reset_both: both resets at once, then test mode briefly
  // --------------------------------------------------------------------------
  task automatic run_reset_both();
    int point;
    bit stop_registers;
    logic [31:0] rdata;

    load_case("chroma_mix");
    power_on_reset();
    set_source(20, 0, 0);
    set_sink(80, 0, 0);
    push_unit(0);
    push_unit(1);
    point = rand_range(200, 30000);
    $display("resets at cycle %0d of the traffic", point);

    // Register traffic runs until the reset cuts it
    stop_registers = 1'b0;
    fork
      begin
        while (!stop_registers) begin
          int outcome;
          reg_access(1'b1, ADDR_SCRATCH, rand32(), rdata, outcome, 0);
          if (!stop_registers) begin
            reg_access(1'b0, ADDR_UNIT_COUNT, 32'd0, rdata, outcome, 0);
          end
        end
      end
      begin
        repeat (point) @(negedge clk);
        @(negedge reg_clk);
        stop_registers = 1'b1;
        @(negedge clk);
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        flush_traffic();
        #(RESET_NS);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
      end
    join

    reg_expect(ADDR_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_PORT_STATUS, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRATCH, 32'hDEAD_BEEF);
    reg_expect(ADDR_SCRATCH, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
    push_unit(2);
    wait_records(records_done + 1, 60000);
    expect_drained();
    reg_expect(ADDR_UNIT_COUNT, 32'd1, 32'hFFFF_FFFF);
    check(records_compared >= 1, "no record compared after the resets");

    // Test mode: the register domain runs on clk
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b1;
    #(RESET_NS);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRATCH, 32'h600D_CAFE);
    reg_expect(ADDR_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    reg_expect(ADDR_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // luma_stall: a luma unit under back-pressure
  // --------------------------------------------------------------------------
  task automatic run_luma_stall();
    load_case("sb_natural");
    power_on_reset();
    set_source(25, 3, 400);
    set_sink(50, 2, 1500);
    push_unit(0);
    push_unit(1);
    wait_records(2, 200000);
    expect_drained();
  endtask

  // --------------------------------------------------------------------------
  // bist_edges: bist_en pulses around a unit offered at full rate
  // --------------------------------------------------------------------------
  bit     edge_watch;
  int     edge_high;
  int     edge_offered;

  // No beat at an edge where bist_en is high
  initial begin
    edge_watch   = 1'b0;
    edge_high    = 0;
    edge_offered = 0;
    forever begin
      @(negedge clk);
      #(MONITOR_NS);
      if (edge_watch && bist_en) begin
        edge_high++;
        if (smp_valid) begin
          edge_offered++;
        end
        check(!smp_ready, $sformatf("smp_ready high at edge %0d with bist_en high, smp_valid %b",
                                    cycle + 1, smp_valid));
      end
    end
  end

  // Unit offered from the edge after bist_en rises, which falls pulse edges later
  task automatic bist_pulse(input int unit, input int pulse);
    int     sent_before;
    int     records_before;
    longint rise_edge;
    longint fall_edge;

    wait_dp_idle(200);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
    check(source_queue.size() == 0, "beats queued before bist_en rises");
    sent_before    = source_sent;
    records_before = records_done;

    // Rise
    @(negedge clk);
    bist_en      = 1'b1;
    rise_edge    = cycle + 1;
    edge_high    = 0;
    edge_offered = 0;
    edge_watch   = 1'b1;
    push_unit(unit);
    repeat (pulse) @(negedge clk);

    // Fall, with the first beat still on offer
    bist_en   = 1'b0;
    fall_edge = cycle + 1;
    #(MONITOR_NS);
    check(smp_valid, "no beat on offer as bist_en falls");
    check(edge_high == pulse && edge_offered == pulse,
          $sformatf("%0d edges with bist_en high, %0d of them with a beat on offer, expected %0d",
                    edge_high, edge_offered, pulse));

    wait_records(records_before + 1, 60000);
    edge_watch = 1'b0;
    check(source_sent == sent_before + CHROMA_BEATS,
          $sformatf("%0d beats taken for a unit of %0d", source_sent - sent_before, CHROMA_BEATS));
    $display("bist_en high at edges %0d to %0d, first beat taken at edge %0d",
             rise_edge, fall_edge - 1, take_edge[sent_before]);
  endtask

  task automatic run_bist_edges();
    load_case("chroma_mix");
    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);

    // Pulses longer than the bist_en synchronizer, shorter, and as long
    bist_pulse(0, 20);
    bist_pulse(1, 1);
    bist_pulse(2, 3);

    expect_drained();
    check(records_compared == 3, $sformatf("%0d records compared, expected 3", records_compared));
    reg_expect(ADDR_ERR_COUNT, 32'd0, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, 32'd3, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // copy_reuse: plane code 3 right after a lone first beat, one copy busy
  // --------------------------------------------------------------------------
  task automatic run_copy_reuse();
    logic [31:0] rdata;
    logic [64:0] want;
    logic [64:0] seen;
    int          lone;
    int          records;
    int          held_reads;
    int          line;

    // Units 0 and 1, the lone first beat, the plane-3 beat, then more units
    load_case("copy_reuse");
    lone    = 2 * CHROMA_BEATS;
    records = record_lines / RECORD_BEATS;
    if (beat_total <= lone + 2 || case_beats[lone][82:80] != 3'b101 || case_beats[lone + 1][82:80] != 3'b111
        || case_beats[lone + 2][82:80] != 3'b101 || unit_start[1] != CHROMA_BEATS
        || case_beats[0][81:80] == 2'd0 || case_beats[CHROMA_BEATS][81:80] == 2'd0) begin
      fail("copy_reuse does not hold two chroma units, a lone first beat, a plane-3 first beat and a Cb unit");
      return;
    end

    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    push_whole_case();

    // Both copies held while the lone first beat waits
    wait_sent(lone, 20000);
    held_reads = 0;
    while (source_sent <= lone && held_reads < 1000) begin
      reg_read(ADDR_DP_STATUS, rdata);
      if (source_sent <= lone) begin
        held_reads++;
        check(rdata[2:0] == 3'b000,
              $sformatf("DP_STATUS %h while the lone first beat waits, expected busy with both copies held", rdata));
      end
    end
    wait_sent(lone + 2, 20000);
    $display("lone first beat offered at edge %0d, taken at %0d; plane-3 beat taken at %0d; %0d DP_STATUS reads",
             offer_edge[lone], take_edge[lone], take_edge[lone + 1], held_reads);
    check(held_reads > 0, "no DP_STATUS read while the lone first beat waited");
    check(take_edge[lone] - offer_edge[lone] >= REUSE_WAIT,
          $sformatf("lone first beat waited %0d edges for a copy, expected at least %0d",
                    take_edge[lone] - offer_edge[lone], REUSE_WAIT));
    check(take_edge[lone + 1] == take_edge[lone] + 1,
          $sformatf("lone first beat taken at edge %0d and the plane-3 beat at %0d, not at consecutive edges",
                    take_edge[lone], take_edge[lone + 1]));

    // Unit 2 loads into one copy while unit 1 still holds the other
    reg_read(ADDR_DP_STATUS, rdata);
    $display("DP_STATUS %h at cycle %0d, %0d beats of unit 2 taken", rdata, cycle, source_sent - lone - 2);
    check(source_sent < lone + 2 + CHROMA_BEATS, "DP_STATUS read came after unit 2 had loaded");
    check(rdata[3:0] == 4'b1000,
          $sformatf("DP_STATUS %h while unit 2 loads, expected a unit in the loader and both copies held", rdata));

    // Sets 10 to 13 use the radius-1 filter alone, checked as each record ends
    for (int r = 0; r < records; r++) begin
      wait_records(r + 1, 100000);
      if (records_done <= r) begin
        break;
      end
      line = r * RECORD_BEATS;
      check(seen_queue[line][35:32] == case_records[line][35:32],
            $sformatf("record %0d: flags of sets 10 to 13 %h, expected %h", r, seen_queue[line][35:32],
                      case_records[line][35:32]));
      for (int k = 10; k <= 13; k++) begin
        want = case_records[line + 3 + k][64:0];
        seen = seen_queue[line + 3 + k];
        check(seen == want, $sformatf("record %0d set %0d: xq1 %0d err %0d, expected xq1 %0d err %0d", r, k,
                                      $signed(seen[31:16]), seen[63:32], $signed(want[31:16]), want[63:32]));
      end
    end

    expect_drained();
    check(record_end_cycle.size() == records && record_end_cycle[1] > take_edge[lone + 1],
          "record of unit 1 ended before the plane-3 beat, so copy 1 was not shown busy at that edge");
    reg_expect(ADDR_ERR_COUNT, framing_errors, 32'hFFFF_FFFF);
    reg_expect(ADDR_UNIT_COUNT, records, 32'hFFFF_FFFF);
    reg_expect(ADDR_DP_STATUS, DP_IDLE_ALL, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // sgr_rows: self-guided units whose even and odd rows differ
  // --------------------------------------------------------------------------
  task automatic run_sgr_rows();
    load_case("sgr_rows");
    power_on_reset();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    for (int u = 0; u < unit_total; u++) begin
      push_unit(u);
    end
    wait_records(unit_total, 200000);
    expect_drained();
    check(records_compared == unit_total,
          $sformatf("%0d records compared, expected %0d", records_compared, unit_total));
    reg_expect(ADDR_UNIT_COUNT, unit_total, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // A run may name several tests, separated by commas, which run in turn
  string run_name;
  string run_tests [$];

  function automatic void split_tests(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        run_tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic int watchdog_of(input string name);
    case (name)
      "workload":     return 420000;
      "singular":     return 420000;
      "backpressure": return 300000;
      "luma_stall":   return 250000;
      default:        return 200000;
    endcase
  endfunction

  // Bench state as after power-up, ahead of the next test of a run
  task automatic bench_restart();
    checks_on       = 1'b0;
    errors_base     = errors;
    mismatches_base = mismatches;
    flush_traffic();
    set_source(0, 0, 0);
    set_sink(100, 0, 0);
    source_idle_left = 0;
    sink_compare     = 1'b1;
    records_done     = 0;
    records_compared = 0;
    beats_taken      = 0;
    record_end_cycle.delete();
    seen_queue.delete();
  endtask

  initial begin
    int seed;
    int watchdog_cycles;

    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'd0;
    bist_en    = 1'b0;
    bist_start = 1'b0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    split_tests(run_name);
    test_name = run_tests[0];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h2545_F491 ^ seed;
    if (rng_state == 32'd0) begin
      rng_state = 32'h1;
    end

    watchdog_cycles = 0;
    foreach (run_tests[i]) begin
      watchdog_cycles += watchdog_of(run_tests[i]);
    end

    fork
      begin
        #(watchdog_cycles * period_ns);
        $display("ERROR watchdog: test %s of run %s still running after %0d cycles", test_name, run_name,
                 watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    foreach (run_tests[i]) begin
      test_name = run_tests[i];
      if (i > 0) begin
        bench_restart();
      end
      case (test_name)
        "workload":     run_workload();
        "backpressure": run_backpressure();
        "singular":     run_singular();
        "framing":      run_framing();
        "regs":         run_regs();
        "bist_fault":   run_bist_fault();
        "bist_busy":    run_bist_busy();
        "reset_core":   run_reset_core();
        "reset_reg":    run_reset_reg();
        "reset_both":   run_reset_both();
        "luma_stall":   run_luma_stall();
        "bist_edges":   run_bist_edges();
        "copy_reuse":   run_copy_reuse();
        "sgr_rows":     run_sgr_rows();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      $display("%s: %0d cycles, %0d checks, %0d records compared, %0d record mismatches, %0d errors",
               test_name, cycle, checks, records_compared, mismatches, errors);
    end

    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
