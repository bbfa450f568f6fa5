// ----------------------------------------------------------------------------
// lre_top.sv : Nichel-LRE top level
// ----------------------------------------------------------------------------

module lre_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [79:0] smp_data,
  input  logic        smp_first,
  input  logic [1:0]  smp_plane,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic reg_clk_mux;
  logic rst_n_core;
  logic rst_n_reg;
  logic core_rst_in_reg;
  logic reg_rst_in_core;

  lre_clk_mux u_clk_mux (
    .func_clk  (reg_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (reg_clk_mux)
  );

  lre_rst_sync u_rst_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_core)
  );

  lre_rst_sync u_rst_reg (
    .clk       (reg_clk_mux),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_reg)
  );

  // Each side tracks the other's reset, also through its own reset, so these
  // two synchronizers have no reset of their own.
  lre_sync u_sync_core_rst (
    .clk   (reg_clk_mux),
    .rst_n (1'b1),
    .d     (~rst_n_core),
    .q     (core_rst_in_reg)
  );

  lre_sync u_sync_reg_rst (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~rst_n_reg),
    .q     (reg_rst_in_core)
  );

  // BIST mode for control; the raw pin drives the macro muxes
  logic bist_mode;

  // Resets to BIST mode so that no beat is taken before the pin is seen
  lre_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_bist_en (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (bist_en),
    .q     (bist_mode)
  );

  // Datapath reset with the end-of-BIST clear
  logic dp_clear;
  logic dp_clear_q;
  logic dp_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      dp_clear_q <= 1'b0;
    end else begin
      dp_clear_q <= dp_clear;
    end
  end

  assign dp_rst_n = rst_n_core & ~dp_clear_q;

  assign scan_out = '0;

  // ==========================================================================
  // Loader, unit buffer and sequencer
  // ==========================================================================

  logic         loader_ready;
  logic [1:0]   copy_free;
  logic         load_start;
  logic         load_copy;
  logic         load_done;
  logic [21:0]  load_desc;
  logic         load_abort;
  logic         wr_en;
  logic         wr_copy;
  logic [6:0]   wr_row;
  logic [3:0]   wr_word;
  logic [119:0] wr_data;
  logic         err_pulse;
  logic         loader_in_unit;

  lre_loader u_loader (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .smp_valid  (smp_valid & ~bist_en),
    .smp_ready  (loader_ready),
    .smp_data   (smp_data),
    .smp_first  (smp_first),
    .smp_plane  (smp_plane),
    .hold       (bist_mode),
    .free       (copy_free),
    .load_start (load_start),
    .load_copy  (load_copy),
    .load_done  (load_done),
    .load_desc  (load_desc),
    .load_abort (load_abort),
    .wr_en      (wr_en),
    .wr_copy    (wr_copy),
    .wr_row     (wr_row),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .err_pulse  (err_pulse),
    .in_unit    (loader_in_unit)
  );

  // No beat transfers in the cycle the core reset asserts. The raw BIST pin
  // gates both sides of the handshake, as it switches the unit buffer writes
  // to the BIST muxes two or three cycles before the loader's hold is seen.
  assign smp_ready = loader_ready & rst_n_core & ~bist_en;

  logic         a_req;
  logic         a_copy;
  logic [6:0]   a_row;
  logic [3:0]   a_word;
  logic         a_gnt;
  logic         a_rvalid;
  logic [119:0] a_rdata;
  logic         b_req;
  logic         b_copy;
  logic [6:0]   b_row;
  logic [3:0]   b_word;
  logic         b_gnt;
  logic         b_rvalid;
  logic [119:0] b_rdata;

  logic         ubuf_bist_req;
  logic         ubuf_bist_we;
  logic [7:0]   ubuf_bist_addr;
  logic         ubuf_bist_data;
  logic         ubuf_bist_odd;
  logic         ubuf_bist_cmp;
  logic [7:0]   ubuf_fail;

  lre_ubuf u_ubuf (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .bist_en   (bist_en),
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
    .b_req     (b_req),
    .b_copy    (b_copy),
    .b_row     (b_row),
    .b_word    (b_word),
    .b_gnt     (b_gnt),
    .b_rvalid  (b_rvalid),
    .b_rdata   (b_rdata),
    .bist_req  (ubuf_bist_req),
    .bist_we   (ubuf_bist_we),
    .bist_addr (ubuf_bist_addr),
    .bist_data (ubuf_bist_data),
    .bist_odd  (ubuf_bist_odd),
    .bist_cmp  (ubuf_bist_cmp),
    .bist_fail (ubuf_fail)
  );

  logic        corr_start;
  logic        corr_idle;
  logic        corr_copy;
  logic [35:0] corr_desc;
  logic        corr_copy_done;
  logic        sgr_start;
  logic        sgr_idle;
  logic        sgr_copy;
  logic [35:0] sgr_desc;
  logic        sgr_copy_done;
  logic        pack_empty;
  logic        dp_idle;

  lre_seq u_seq (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .free           (copy_free),
    .load_start     (load_start),
    .load_copy      (load_copy),
    .load_done      (load_done),
    .load_desc      (load_desc),
    .load_abort     (load_abort),
    .corr_start     (corr_start),
    .corr_idle      (corr_idle),
    .corr_copy      (corr_copy),
    .corr_desc      (corr_desc),
    .corr_copy_done (corr_copy_done),
    .sgr_start      (sgr_start),
    .sgr_idle       (sgr_idle),
    .sgr_copy       (sgr_copy),
    .sgr_desc       (sgr_desc),
    .sgr_copy_done  (sgr_copy_done),
    .hold           (bist_mode),
    .pack_empty     (pack_empty),
    .dp_idle        (dp_idle)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic        wn_start;
  logic [35:0] wn_desc;
  logic        wn_release;
  logic        wn_rd_en;
  logic [3:0]  wn_rd_bank;
  logic [5:0]  wn_rd_word;
  logic [63:0] wn_rd_data;

  logic        bank_bist_req;
  logic        bank_bist_we;
  logic [7:0]  bank_bist_addr;
  logic        bank_bist_data;
  logic        bank_bist_odd;
  logic        bank_bist_cmp;
  logic [11:0] bank_fail;

  lre_corr u_corr (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .start      (corr_start),
    .idle       (corr_idle),
    .copy       (corr_copy),
    .desc       (corr_desc),
    .copy_done  (corr_copy_done),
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
    .bist_req   (bank_bist_req),
    .bist_we    (bank_bist_we),
    .bist_addr  (bank_bist_addr),
    .bist_data  (bank_bist_data),
    .bist_odd   (bank_bist_odd),
    .bist_cmp   (bank_bist_cmp),
    .bist_fail  (bank_fail)
  );

  logic        wn_div_req;
  logic [47:0] wn_div_num;
  logic [31:0] wn_div_den;
  logic        wn_div_gnt;
  logic        wn_div_done;
  logic [31:0] wn_div_quo;
  logic        wn_div_zero;

  logic        wn_out_valid;
  logic        wn_out_ready;
  logic [35:0] wn_out_desc;
  logic [63:0] wn_out_hz;
  logic [63:0] wn_out_vt;
  logic [5:0]  wn_out_flags;

  lre_wiener u_wiener (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .wn_start     (wn_start),
    .wn_desc      (wn_desc),
    .wn_release   (wn_release),
    .wn_rd_en     (wn_rd_en),
    .wn_rd_bank   (wn_rd_bank),
    .wn_rd_word   (wn_rd_word),
    .wn_rd_data   (wn_rd_data),
    .div_req      (wn_div_req),
    .div_num      (wn_div_num),
    .div_den      (wn_div_den),
    .div_gnt      (wn_div_gnt),
    .div_done     (wn_div_done),
    .div_quo      (wn_div_quo),
    .div_zero     (wn_div_zero),
    .wn_out_valid (wn_out_valid),
    .wn_out_ready (wn_out_ready),
    .wn_out_desc  (wn_out_desc),
    .wn_out_hz    (wn_out_hz),
    .wn_out_vt    (wn_out_vt),
    .wn_out_flags (wn_out_flags)
  );

  logic        sg_div_req;
  logic [47:0] sg_div_num;
  logic [31:0] sg_div_den;
  logic        sg_div_gnt;
  logic        sg_div_done;
  logic [31:0] sg_div_quo;
  logic        sg_div_zero;

  lre_div u_div (
    .clk   (clk),
    .rst_n (dp_rst_n),
    .req0  (wn_div_req),
    .num0  (wn_div_num),
    .den0  (wn_div_den),
    .gnt0  (wn_div_gnt),
    .done0 (wn_div_done),
    .quo0  (wn_div_quo),
    .zero0 (wn_div_zero),
    .req1  (sg_div_req),
    .num1  (sg_div_num),
    .den1  (sg_div_den),
    .gnt1  (sg_div_gnt),
    .done1 (sg_div_done),
    .quo1  (sg_div_quo),
    .zero1 (sg_div_zero)
  );

  logic        sg_out_valid;
  logic        sg_out_ready;
  logic [35:0] sg_out_desc;
  logic [3:0]  sg_out_set;
  logic [7:0]  sg_out_xq0;
  logic [7:0]  sg_out_xq1;
  logic [31:0] sg_out_err;
  logic        sg_out_flag;

  logic        sgr_bist_req;
  logic        sgr_bist_we;
  logic [7:0]  sgr_bist_addr;
  logic        sgr_bist_data;
  logic        sgr_bist_odd;
  logic        sgr_bist_cmp;
  logic [3:0]  sgr_fail;

  lre_sgr u_sgr (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .start        (sgr_start),
    .idle         (sgr_idle),
    .copy         (sgr_copy),
    .desc         (sgr_desc),
    .copy_done    (sgr_copy_done),
    .b_req        (b_req),
    .b_copy       (b_copy),
    .b_row        (b_row),
    .b_word       (b_word),
    .b_gnt        (b_gnt),
    .b_rvalid     (b_rvalid),
    .b_rdata      (b_rdata),
    .div_req      (sg_div_req),
    .div_num      (sg_div_num),
    .div_den      (sg_div_den),
    .div_gnt      (sg_div_gnt),
    .div_done     (sg_div_done),
    .div_quo      (sg_div_quo),
    .div_zero     (sg_div_zero),
    .sg_out_valid (sg_out_valid),
    .sg_out_ready (sg_out_ready),
    .sg_out_desc  (sg_out_desc),
    .sg_out_set   (sg_out_set),
    .sg_out_xq0   (sg_out_xq0),
    .sg_out_xq1   (sg_out_xq1),
    .sg_out_err   (sg_out_err),
    .sg_out_flag  (sg_out_flag),
    .bist_req     (sgr_bist_req),
    .bist_we      (sgr_bist_we),
    .bist_addr    (sgr_bist_addr),
    .bist_data    (sgr_bist_data),
    .bist_odd     (sgr_bist_odd),
    .bist_cmp     (sgr_bist_cmp),
    .bist_fail    (sgr_fail)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic pack_valid;
  logic record_pulse;

  lre_pack u_pack (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .sg_out_valid (sg_out_valid),
    .sg_out_ready (sg_out_ready),
    .sg_out_desc  (sg_out_desc),
    .sg_out_set   (sg_out_set),
    .sg_out_xq0   (sg_out_xq0),
    .sg_out_xq1   (sg_out_xq1),
    .sg_out_err   (sg_out_err),
    .sg_out_flag  (sg_out_flag),
    .wn_out_valid (wn_out_valid),
    .wn_out_ready (wn_out_ready),
    .wn_out_desc  (wn_out_desc),
    .wn_out_hz    (wn_out_hz),
    .wn_out_vt    (wn_out_vt),
    .wn_out_flags (wn_out_flags),
    .res_valid    (pack_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .empty        (pack_empty),
    .record_pulse (record_pulse)
  );

  // No beat transfers in the cycle the core reset asserts
  assign res_valid = pack_valid & rst_n_core;

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  logic        bist_start_write;
  logic [4:0]  bist_status;
  logic [23:0] bist_result;
  logic [15:0] bist_cycles;

  lre_regs u_regs (
    .reg_clk          (reg_clk_mux),
    .rst_n_reg        (rst_n_reg),
    .core_rst_in_reg  (core_rst_in_reg),
    .clk              (clk),
    .rst_n_core       (rst_n_core),
    .reg_rst_in_core  (reg_rst_in_core),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .bist_start_write (bist_start_write),
    .bist_status      (bist_status),
    .bist_result      (bist_result),
    .bist_cycles      (bist_cycles),
    .err_pulse        (err_pulse),
    .record_pulse     (record_pulse),
    .dp_idle          (dp_idle),
    .copy_free        (copy_free),
    .loader_in_unit   (loader_in_unit)
  );

  lre_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .bist_en          (bist_en),
    .bist_mode        (bist_mode),
    .bist_start_pin   (bist_start),
    .bist_start_write (bist_start_write),
    .dp_idle          (dp_idle),
    .bist_status      (bist_status),
    .bist_result      (bist_result),
    .bist_cycles      (bist_cycles),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .dp_clear         (dp_clear),
    .ubuf_bist_req    (ubuf_bist_req),
    .ubuf_bist_we     (ubuf_bist_we),
    .ubuf_bist_addr   (ubuf_bist_addr),
    .ubuf_bist_data   (ubuf_bist_data),
    .ubuf_bist_odd    (ubuf_bist_odd),
    .ubuf_bist_cmp    (ubuf_bist_cmp),
    .bank_bist_req    (bank_bist_req),
    .bank_bist_we     (bank_bist_we),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_data   (bank_bist_data),
    .bank_bist_odd    (bank_bist_odd),
    .bank_bist_cmp    (bank_bist_cmp),
    .sgr_bist_req     (sgr_bist_req),
    .sgr_bist_we      (sgr_bist_we),
    .sgr_bist_addr    (sgr_bist_addr),
    .sgr_bist_data    (sgr_bist_data),
    .sgr_bist_odd     (sgr_bist_odd),
    .sgr_bist_cmp     (sgr_bist_cmp),
    .ubuf_fail        (ubuf_fail),
    .bank_fail        (bank_fail),
    .sgr_fail         (sgr_fail)
  );

endmodule
