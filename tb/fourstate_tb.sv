// ----------------------------------------------------------------------------
// fourstate_tb.sv : unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_HALF_NS   = 0.4705;
  localparam real REG_HALF_NS   = 5.0;
  localparam real RESET_NS      = 40.0;
  localparam int  SETTLE_CYCLES = 120;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  CHROMA_BEATS  = 361;
  localparam int  TAIL_CYCLES   = 32000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [79:0] smp_data = 'x;
  logic        smp_first = 1'b0;
  logic [1:0]  smp_plane = 2'd0;

  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  logic        bist_en = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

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
  // Monitor
  // ==========================================================================
  // Outputs are sampled on the falling edge of clk, half a cycle after the
  // edges that change them. Each signal reports its first unknown only.

  logic checking = 1'b0;
  int   checked = 0;
  int   failures = 0;
  int   valid_cycles = 0;
  int   last_unknown_cycles = 0;
  logic [6:0] reported = '0;

  task automatic check_known(input int index, input string name, input logic [15:0] value);
    if ((^value) === 1'bx && !reported[index]) begin
      reported[index] = 1'b1;
      failures++;
      $display("FOURSTATE: %s unknown (%b) at %0.3f ns, cycle %0d after the check start",
               name, value, $realtime, checked);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known(0, "smp_ready", {15'd0, smp_ready});
      check_known(1, "res_valid", {15'd0, res_valid});
      check_known(2, "res_last", {15'd0, res_last});
      check_known(3, "reg_ack", {15'd0, reg_ack});
      check_known(4, "bist_done", {15'd0, bist_done});
      check_known(5, "bist_fail", {15'd0, bist_fail});
      check_known(6, "scan_out", scan_out);
      valid_cycles += (res_valid === 1'b1);
      last_unknown_cycles += (res_last === 1'bx || res_last === 1'bz);
      checked++;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  task automatic reg_read(input logic [7:0] address);
    int   waited;
    logic acked;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(negedge reg_clk);
      acked = (reg_ack === 1'b1);
      @(posedge reg_clk);
      waited++;
    end while (!acked && waited < 40);
    #0.1;
    reg_req = 1'b0;
    if (!acked) begin
      $display("FOURSTATE: no reg_ack for address 0x%02h after %0d reg_clk cycles", address, waited);
      failures++;
    end
  endtask

  function automatic logic [79:0] random_beat();
    logic [95:0] bits;
    bits = {$urandom, $urandom, $urandom};
    return bits[79:0];
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets are held for the minimum length with both clocks running.
  // res_ready stays low throughout, so a finished record waits at the port.

  int   beats;
  logic taken;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Synchronizers of both domains and the cross-domain resets
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);
    reg_read(8'h00);
    reg_read(8'h11);

    // One chroma unit of known samples. Unknown samples would reach the
    // solver's data-dependent decisions and make res_valid unknown, which
    // says nothing about reset.
    beats = 0;
    @(posedge clk);
    #0.1;
    smp_valid = 1'b1;
    smp_first = 1'b1;
    smp_plane = 2'd1;
    smp_data = random_beat();
    while (beats < CHROMA_BEATS) begin
      @(negedge clk);
      taken = (smp_ready === 1'b1);
      @(posedge clk);
      #0.1;
      if (taken) begin
        beats++;
        smp_first = 1'b0;
        smp_data = random_beat();
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = 'x;

    repeat (TAIL_CYCLES) @(posedge clk);
    reg_read(8'h22);
    checking = 1'b0;
    $display("FOURSTATE: %0d beats sent, res_valid high in %0d cycles, res_last unknown in %0d cycles",
             beats, valid_cycles, last_unknown_cycles);

    if (failures == 0 && checked > 0) begin
      $display("FOURSTATE PASS: %0d clk cycles checked, %0d beats sent", checked, beats);
    end else begin
      $display("FOURSTATE FAIL: %0d problems in %0d clk cycles", failures, checked);
    end
    $finish;
  end

  // Guard against a stalled sample port
  initial begin
    #(200_000.0);
    $display("FOURSTATE FAIL: time limit, %0d beats sent, smp_ready %b", beats, smp_ready);
    $finish;
  end

endmodule
