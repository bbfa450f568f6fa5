// ----------------------------------------------------------------------------
// lre_corr_tb.sv : unit testbench of the correlation array
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lre_corr_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  MAX_BEATS  = 4096;
  localparam int  MAX_WORDS  = 2 * 12 * 64;
  localparam int  BANK_WORDS = 64;
  localparam int  UNIT_WORDS = 12 * 64;
  localparam real SETTLE_NS  = 0.02;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;

  logic         wr_en;
  logic         wr_copy;
  logic [6:0]   wr_row;
  logic [3:0]   wr_word;
  logic [119:0] wr_data;

  logic         a_req;
  logic         a_copy;
  logic [6:0]   a_row;
  logic [3:0]   a_word;
  logic         a_gnt;
  logic         a_rvalid;
  logic [119:0] a_rdata;

  logic         b_gnt;
  logic         b_rvalid;
  logic [119:0] b_rdata;
  logic [7:0]   ubuf_bist_fail;

  logic         start;
  logic         idle;
  logic         copy;
  logic [35:0]  desc;
  logic         copy_done;
  logic         wn_start;
  logic [35:0]  wn_desc;
  logic         wn_release;
  logic         wn_rd_en;
  logic [3:0]   wn_rd_bank;
  logic [5:0]   wn_rd_word;
  logic [63:0]  wn_rd_data;
  logic [11:0]  bank_bist_fail;

  lre_ubuf u_ubuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_en   (1'b0),
    .wr_en     (wr_en),
    .wr_copy   (wr_copy),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .a_req     (a_req),
    .a_copy    (a_copy),
    .a_row     (a_row),
    .a_word    (a_word),
    .a_gnt     (a_gnt),
    .a_rvalid  (a_rvalid),
    .a_rdata   (a_rdata),
    .b_req     (1'b0),
    .b_copy    (1'b0),
    .b_row     (7'd0),
    .b_word    (4'd0),
    .b_gnt     (b_gnt),
    .b_rvalid  (b_rvalid),
    .b_rdata   (b_rdata),
    .bist_req  (1'b0),
    .bist_we   (1'b0),
    .bist_addr (8'd0),
    .bist_data (1'b0),
    .bist_cmp  (1'b0),
    .bist_fail (ubuf_bist_fail)
  );

  lre_corr u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .bist_en    (1'b0),
    .start      (start),
    .idle       (idle),
    .copy       (copy),
    .desc       (desc),
    .copy_done  (copy_done),
    .a_req      (a_req),
    .a_copy     (a_copy),
    .a_row      (a_row),
    .a_word     (a_word),
    .a_gnt      (a_gnt),
    .a_rvalid   (a_rvalid),
    .a_rdata    (a_rdata),
    .wn_start   (wn_start),
    .wn_desc    (wn_desc),
    .wn_release (wn_release),
    .wn_rd_en   (wn_rd_en),
    .wn_rd_bank (wn_rd_bank),
    .wn_rd_word (wn_rd_word),
    .wn_rd_data (wn_rd_data),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_cmp   (1'b0),
    .bist_fail  (bank_bist_fail)
  );

  // ==========================================================================
  // Clock and bookkeeping
  // ==========================================================================

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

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

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors;
  int checks;
  initial begin
    errors = 0;
    checks = 0;
  end

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic tick();
    @(negedge clk);
    #(SETTLE_NS);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [83:0] case_beats [MAX_BEATS];
  logic [63:0] case_banks [MAX_WORDS];
  logic [31:0] case_meta  [3];
  int          unit_first [3];
  int          unit_count;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 3; i++) begin
      case_meta[i] = 32'd0;
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".beats.hex"}, case_beats);
    $readmemh({base, ".banks.hex"}, case_banks);
    unit_count = 0;
    for (int i = 0; i < int'(case_meta[0]) && i < MAX_BEATS; i++) begin
      if (case_beats[i][82] && unit_count < 2) begin
        unit_first[unit_count] = i;
        unit_count++;
      end
    end
    if (unit_count != 2) begin
      fail($sformatf("case %s holds %0d units, expected 2", name, unit_count));
    end
  endtask

  // Pair (row, column) of a unit, {S, X}
  function automatic logic [19:0] pair_of(input int unit, input int side, input int row, input int column);
    int index;
    logic [79:0] data;
    index = row * side + column;
    data  = case_beats[unit_first[unit] + index / 4][79:0];
    return data[20 * (index % 4) +: 20];
  endfunction

  // ==========================================================================
  // Unit buffer writes
  // ==========================================================================

  initial begin
    wr_en   = 1'b0;
    wr_copy = 1'b0;
    wr_row  = 7'd0;
    wr_word = 4'd0;
    wr_data = 120'd0;
  end

  task automatic write_unit(input int unit, input int side, input bit target);
    int row_words;
    row_words = (side + 5) / 6;
    for (int row = 0; row < side; row++) begin
      for (int word = 0; word < row_words; word++) begin
        logic [119:0] data;
        data = 120'd0;
        for (int i = 0; i < 6; i++) begin
          if (6 * word + i < side) begin
            data[20 * i +: 20] = pair_of(unit, side, row, 6 * word + i);
          end
        end
        tick();
        wr_en   = 1'b1;
        wr_copy = target;
        wr_row  = row[6:0];
        wr_word = word[3:0];
        wr_data = data;
      end
    end
    tick();
    wr_en = 1'b0;
  endtask

  // Means of the interior, rounded as the loader does
  function automatic logic [35:0] desc_of(input int unit, input int number, input logic [1:0] plane,
                                          input int side);
    int sum_s;
    int sum_x;
    int size;
    int shift;
    logic [19:0] pair;
    size  = side - 6;
    shift = size == 64 ? 12 : 10;
    sum_s = 0;
    sum_x = 0;
    for (int row = 3; row < side - 3; row++) begin
      for (int column = 3; column < side - 3; column++) begin
        pair = pair_of(unit, side, row, column);
        sum_s += int'(pair[19:10]);
        sum_x += int'(pair[9:0]);
      end
    end
    sum_s = (sum_s + size * size / 2) >> shift;
    sum_x = (sum_x + size * size / 2) >> shift;
    return {number[13:0], plane, sum_s[9:0], sum_x[9:0]};
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  bit copy_done_seen;
  initial begin
    copy_done_seen = 1'b0;
    forever begin
      @(negedge clk);
      #(SETTLE_NS / 2.0);
      if (copy_done === 1'b1) begin
        copy_done_seen = 1'b1;
      end
    end
  end

  initial begin
    start      = 1'b0;
    copy       = 1'b0;
    desc       = 36'd0;
    wn_release = 1'b0;
    wn_rd_en   = 1'b0;
    wn_rd_bank = 4'd0;
    wn_rd_word = 6'd0;
  end

  task automatic start_job(input bit target, input logic [35:0] job_desc);
    int waited;
    tick();
    start = 1'b1;
    copy  = target;
    desc  = job_desc;
    waited = 0;
    while (!idle && waited < 100000) begin
      tick();
      waited++;
    end
    if (!idle) begin
      fail("array never idle");
    end
    copy_done_seen = 1'b0;
    tick();
    start = 1'b0;
    copy  = 1'b0;
    desc  = 36'd0;
  endtask

  task automatic wait_solver(input logic [35:0] job_desc, input int limit);
    int waited;
    waited = 0;
    while (wn_start !== 1'b1 && waited < limit) begin
      tick();
      waited++;
    end
    checks++;
    if (wn_start !== 1'b1) begin
      fail($sformatf("no wn_start after %0d cycles", limit));
      $display("BENCH FAIL");
      $finish;
    end
    checks++;
    if (wn_desc !== job_desc) begin
      fail($sformatf("wn_desc %h, expected %h", wn_desc, job_desc));
    end
    checks++;
    if (!copy_done_seen) begin
      fail("wn_start without copy_done");
    end
    $display("unit %0d: sums ready after %0d cycles", job_desc[35:22], waited);
  endtask

  // Every bank word the array writes, read back as the solver does
  task automatic read_banks(input int unit, input int number, input int words);
    logic [63:0] want  [$];
    logic [9:0]  where [$];
    int bad;
    bad = 0;
    for (int step = 0; step < 12 * words + 2; step++) begin
      tick();
      if (step >= 2) begin
        logic [63:0] expected;
        logic [9:0]  place;
        expected = want.pop_front();
        place    = where.pop_front();
        checks++;
        if (wn_rd_data !== expected) begin
          bad++;
          fail($sformatf("unit %0d bank %0d word %0d: expected %h, read %h",
                         number, place[9:6], place[5:0], expected, wn_rd_data));
        end
      end
      if (step < 12 * words) begin
        wn_rd_en   = 1'b1;
        wn_rd_bank = 4'(step / words);
        wn_rd_word = 6'(step % words);
        want.push_back(case_banks[unit * UNIT_WORDS + (step / words) * BANK_WORDS + step % words]);
        where.push_back({4'(step / words), 6'(step % words)});
      end else begin
        wn_rd_en = 1'b0;
      end
    end
    $display("unit %0d: %0d bank words compared, %0d wrong", number, 12 * words, bad);
  endtask

  task automatic release_banks();
    repeat (5) tick();
    checks++;
    if (idle) begin
      fail("array idle before wn_release");
    end
    wn_release = 1'b1;
    tick();
    wn_release = 1'b0;
  endtask

  task automatic run_case(input string name, input int side, input int words, inout int number);
    logic [35:0] job [2];
    load_case(name);
    job[0] = desc_of(0, number, case_beats[unit_first[0]][81:80], side);
    job[1] = desc_of(1, number + 1, case_beats[unit_first[1]][81:80], side);
    write_unit(0, side, 1'b0);
    start_job(1'b0, job[0]);

    // The next unit goes into the other copy while the array works
    write_unit(1, side, 1'b1);
    wait_solver(job[0], 200000);
    read_banks(0, number, words);
    release_banks();
    start_job(1'b1, job[1]);
    wait_solver(job[1], 200000);
    read_banks(1, number + 1, words);
    release_banks();
    number += 2;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int number;
    rst_n = 1'b0;
    fork
      begin
        #(400000.0 * 0.941);
        $display("ERROR watchdog: the correlation test did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    number = 0;
    run_case("corr_chroma", 38, 25, number);
    run_case("corr_luma", 70, 54, number);

    $display("lre_corr_tb: %0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
