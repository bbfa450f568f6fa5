// ----------------------------------------------------------------------------
// lre_corr.sv : window ring, 24 lanes and 12 accumulator banks
// ----------------------------------------------------------------------------

module lre_corr
  import lre_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = lre_pkg::LANES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_en,

  // Job
  input  logic                 start,
  output logic                 idle,
  input  logic                 copy,
  input  logic [DESC_W-1:0]    desc,
  output logic                 copy_done,

  // Unit buffer port A
  output logic                 a_req,
  output logic                 a_copy,
  output logic [6:0]           a_row,
  output logic [3:0]           a_word,
  input  logic                 a_gnt,
  input  logic                 a_rvalid,
  // A window centre sits in an odd column, so the source samples of the even
  // pairs of a word are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [119:0]         a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Solver
  output logic                 wn_start,
  output logic [DESC_W-1:0]    wn_desc,
  input  logic                 wn_release,
  input  logic                 wn_rd_en,
  input  logic [3:0]           wn_rd_bank,
  input  logic [5:0]           wn_rd_word,
  output logic [63:0]          wn_rd_data,

  // BIST bus of the bank group
  input  logic                 bist_req,
  input  logic                 bist_we,
  // The banks have 64 words, so address bits 7:6 of the shared bus format are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 bist_data,
  input  logic                 bist_odd,
  input  logic                 bist_cmp,
  output logic [LANES/2-1:0]   bist_fail
);

  // The schedule is fixed for 24 lanes. With fewer, the fixed taps cover too
  // few offsets and a lane needs more accumulators than its bank holds.
  if (LANES != 24) begin : g_lanes_check
    $fatal(1, "lre_corr: LANES must be 24, not %0d", LANES);
  end

  localparam int NBANKS = LANES / 2;
  localparam int GROUPS = (LANES + 5) / 6;
  localparam int RING   = 49;

  // Pause modes of the luma schedule, one row per pause, bit k-1 for lane k
  localparam logic [4:0][23:0] PAUSE_SQUARE = {
    24'h000000,
    24'h07C000,
    24'hFFC000,
    24'hFFC000,
    24'hFFFFFF
  };
  localparam logic [4:0][23:0] PAUSE_CROSS = {
    24'h07C1F0,
    24'hF83FF0,
    24'h003FF0,
    24'h003FFF,
    24'h000000
  };

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  logic              busy;
  logic              handoff;
  logic              job_take;
  logic [DESC_W-1:0] job_desc;
  logic              job_copy;
  logic              luma;
  logic [9:0]        mean_x;
  logic [9:0]        mean_s;
  logic              done;

  assign idle     = ~busy & ~handoff;
  assign job_take = start & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      handoff <= 1'b0;
    end else begin
      if (job_take) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        handoff <= 1'b1;
      end else if (wn_release) begin
        handoff <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_desc <= desc;
      job_copy <= copy;
    end
  end

  assign luma   = desc_plane(job_desc) == PLANE_Y;
  assign mean_x = desc_mean_x(job_desc);
  assign mean_s = desc_mean_s(job_desc);

  assign a_copy    = job_copy;
  assign wn_desc   = job_desc;
  assign copy_done = done;
  assign wn_start  = done;

  // --------------------------------------------------------------------------
  // Window fetch
  // --------------------------------------------------------------------------

  logic       ring_load;
  logic       fetch_go;
  logic [4:0] fetch_p;
  logic [4:0] fetch_q;
  logic [3:0] fetch_wa;
  logic [1:0] fetch_qm;
  logic [4:0] side_last;
  logic       fetch_first;
  logic       fetch_last;
  logic       need_b;
  logic [2:0] row_last;
  logic       take;
  logic [2:0] rd_i;
  logic       rd_b;
  logic       rd_final;

  assign side_last   = luma ? 5'd31 : 5'd15;
  assign row_last    = luma ? 3'd6 : 3'd4;
  assign fetch_first = (fetch_p == 5'd0) & (fetch_q == 5'd0);
  assign fetch_last  = (fetch_p == side_last) & (fetch_q == side_last);

  // A chroma window starting on word boundary fits one word
  assign need_b = luma | (fetch_qm != 2'd0);

  // Window position, word and offset of its left column
  always_ff @(posedge clk) begin
    if (job_take) begin
      fetch_p  <= 5'd0;
      fetch_q  <= 5'd0;
      fetch_wa <= 4'd0;
      fetch_qm <= 2'd0;
    end else if (ring_load && !fetch_last) begin
      if (fetch_q == side_last) begin
        fetch_p  <= fetch_p + 5'd1;
        fetch_q  <= 5'd0;
        fetch_wa <= 4'd0;
        fetch_qm <= 2'd0;
      end else begin
        fetch_q <= fetch_q + 5'd1;
        if (fetch_qm == 2'd2) begin
          fetch_qm <= 2'd0;
          fetch_wa <= fetch_wa + 4'd1;
        end else begin
          fetch_qm <= fetch_qm + 2'd1;
        end
      end
    end
  end

  // Read requests, row by row, word A then word B
  assign take     = a_req & a_gnt;
  assign rd_final = (rd_i == row_last) & (rd_b | ~need_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_go <= 1'b0;
      a_req    <= 1'b0;
    end else begin
      fetch_go <= job_take | (ring_load & ~fetch_last);
      if (fetch_go) begin
        a_req <= 1'b1;
      end else if (take && rd_final) begin
        a_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      rd_i   <= 3'd0;
      rd_b   <= 1'b0;
      a_row  <= {1'b0, fetch_p, ~luma};
      a_word <= fetch_wa;
    end else if (take) begin
      if (need_b && !rd_b) begin
        rd_b   <= 1'b1;
        a_word <= fetch_wa + 4'd1;
      end else begin
        rd_i   <= rd_i + 3'd1;
        rd_b   <= 1'b0;
        a_row  <= a_row + 7'd1;
        a_word <= fetch_wa;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow window
  // --------------------------------------------------------------------------

  logic [2:0]            tag_i_d1;
  logic [2:0]            tag_i;
  logic                  tag_b_d1;
  logic                  tag_b;
  logic [5:0][10:0]      pair_x;
  logic [6:0][10:0]      aligned;
  logic [6:0]            from_a;
  logic [9:0]            centre_raw;
  logic [10:0]           centre_x;
  logic [RING-1:0][10:0] shadow;
  logic [10:0]           shadow_centre;
  logic                  shadow_full;
  logic                  tag_final;
  logic [2:0]            centre_row;

  // Row and word of the data in flight, fixed two-cycle read latency
  always_ff @(posedge clk) begin
    tag_i_d1 <= rd_i;
    tag_b_d1 <= rd_b;
    tag_i    <= tag_i_d1;
    tag_b    <= tag_b_d1;
  end

  // Mean removal
  for (genvar n = 0; n < 6; n++) begin : g_pair
    assign pair_x[n] = {1'b0, a_rdata[20*n +: 10]} - {1'b0, mean_x};
  end

  // Column alignment
  // Column j of a luma window and column j-1 of a chroma window are pair
  // (2*fetch_qm + j) mod 6, in word A while 2*fetch_qm + j is below 6 and in
  // word B after it.
  for (genvar j = 0; j < 7; j++) begin : g_align
    always_comb begin
      case (fetch_qm)
        2'd1:    aligned[j] = pair_x[(j + 2) % 6];
        2'd2:    aligned[j] = pair_x[(j + 4) % 6];
        default: aligned[j] = pair_x[j % 6];
      endcase
    end
    assign from_a[j] = (2 * fetch_qm + j) < 6;
  end

  always_comb begin
    case (fetch_qm)
      2'd1:    centre_raw = a_rdata[5*20+10 +: 10];
      2'd2:    centre_raw = a_rdata[1*20+10 +: 10];
      default: centre_raw = a_rdata[3*20+10 +: 10];
    endcase
  end

  assign centre_x   = {1'b0, centre_raw} - {1'b0, mean_s};
  assign centre_row = luma ? 3'd3 : 3'd2;

  // Luma slot 7i+j takes column j of row i, chroma slot 5i+j column j+1
  for (genvar s = 0; s < RING; s++) begin : g_shadow
    logic        luma_we;
    logic        chroma_we;
    logic [10:0] wdata;
    logic [10:0] value;

    assign luma_we = luma & (tag_i == 3'(s / 7)) & (from_a[s % 7] != tag_b);

    if (s < 25) begin : g_chroma
      assign chroma_we = ~luma & (tag_i == 3'(s / 5)) & (from_a[s % 5 + 1] != tag_b);
      if (s % 7 == s % 5 + 1) begin : g_same
        assign wdata = aligned[s % 7];
      end else begin : g_mux
        assign wdata = luma ? aligned[s % 7] : aligned[s % 5 + 1];
      end
    end else begin : g_luma
      assign chroma_we = 1'b0;
      assign wdata     = aligned[s % 7];
    end

    always_ff @(posedge clk) begin
      if (a_rvalid && (luma_we || chroma_we)) begin
        value <= wdata;
      end
    end

    assign shadow[s] = value;
  end

  always_ff @(posedge clk) begin
    if (a_rvalid && tag_i == centre_row && from_a[3] != tag_b) begin
      shadow_centre <= centre_x;
    end
  end

  assign tag_final = (tag_i == row_last) & (tag_b | ~need_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
    end else if (ring_load) begin
      shadow_full <= 1'b0;
    end else if (a_rvalid && tag_final) begin
      shadow_full <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Position schedule and ring
  // --------------------------------------------------------------------------

  logic                  run;
  logic [5:0]            entry;
  logic                  entry_last;
  logic                  run_first;
  logic                  run_last;
  logic [4:0]            pause;
  logic                  pause_any;
  logic                  luma_rotate;
  logic                  chroma_rotate;
  logic                  ring_shift;
  logic                  ring_clk;
  logic [RING-1:0][10:0] ring;
  logic                  load_d1;

  assign entry_last = luma ? (entry == 6'd53) : (entry == 6'd24);
  assign ring_load  = shadow_full & (~run | entry_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (ring_load) begin
      run <= 1'b1;
    end else if (entry_last) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_load) begin
      entry     <= 6'd0;
      run_first <= fetch_first;
      run_last  <= fetch_last;
    end else if (run) begin
      entry <= entry + 6'd1;
    end
  end

  // Luma pauses at entries 0, 11, 22, 33 and 44
  for (genvar i = 0; i < 5; i++) begin : g_pause
    assign pause[i] = run & luma & (entry == 6'(11 * i));
  end

  assign pause_any     = |pause;
  assign luma_rotate   = run & luma & ~pause_any;
  assign chroma_rotate = run & ~luma;
  assign ring_shift    = run & ~pause_any;

  lre_cg u_cg_ring (
    .clk         (clk),
    .enable      (ring_load | ring_shift | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  // Rotation, luma over all 49 slots, chroma over slots 0 to 24
  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      ring <= shadow;
    end else begin
      for (int s = 0; s < RING - 1; s++) begin
        ring[s] <= ring[s + 1];
      end
      ring[RING - 1] <= ring[0];
      if (!luma) begin
        ring[24] <= ring[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_d1 <= 1'b0;
    end else begin
      load_d1 <= ring_load;
    end
  end

  // --------------------------------------------------------------------------
  // Lane pipeline control
  // --------------------------------------------------------------------------

  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic              first1;
  logic              final1;
  logic              final2;
  logic              final3;
  logic [5:0]        entry1;
  logic [5:0]        entry2;
  logic [5:0]        entry3;
  logic              rd_q;
  logic [NBANKS-1:0] rdata_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      final1 <= 1'b0;
      final2 <= 1'b0;
      final3 <= 1'b0;
      done   <= 1'b0;
      rd_q   <= 1'b0;
    end else begin
      valid1 <= run;
      valid2 <= valid1;
      valid3 <= valid2;
      final1 <= run & run_last & entry_last;
      final2 <= final1;
      final3 <= final2;
      done   <= final3;
      rd_q   <= handoff & wn_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= run_first;
    entry1 <= entry;
    entry2 <= entry1;
    entry3 <= entry2;
  end

  // Read data enters the adders except on the first position. During the
  // handoff only the bank the solver reads keeps it, so the other adder
  // registers clear and the solver word is a plain OR over the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_keep <= '1;
    end else begin
      for (int b = 0; b < NBANKS; b++) begin
        rdata_keep[b] <= handoff ? (wn_rd_bank == 4'(b)) : ~(valid1 & first1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic                    lane_clk;
  logic [GROUPS-1:0][10:0] head;
  logic [GROUPS-1:0][10:0] centre;
  logic [LANES-1:0][31:0]  acc;
  logic [NBANKS-1:0][63:0] bank_rdata;
  logic [NBANKS-1:0][63:0] bank_wdata;

  lre_cg u_cg_lane (
    .clk         (clk),
    .enable      (run | valid1 | valid2 | valid3 | rd_q | bist_en | ~rst_n),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Ring head and centre, one copy per group of six lanes
  always_ff @(posedge lane_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      head[g] <= ring[0];
    end
  end

  // The centre follows the ring one cycle late, when the last entry of the
  // previous position has left the select stage.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (load_d1) begin
        centre[g] <= shadow_centre;
      end
    end
  end

  for (genvar k = 1; k <= LANES; k++) begin : g_lane
    logic [4:0] square_at;
    logic [4:0] cross_at;
    logic       sel_head;
    logic       sel_tap;
    logic       sel_centre;

    for (genvar i = 0; i < 5; i++) begin : g_mode
      assign square_at[i] = PAUSE_SQUARE[i][k - 1];
      assign cross_at[i]  = PAUSE_CROSS[i][k - 1];
    end

    assign sel_head   = luma_rotate | (chroma_rotate & (k <= 12));
    assign sel_tap    = (|(pause & square_at)) | (chroma_rotate & (k == 13));
    assign sel_centre = (|(pause & cross_at)) | (chroma_rotate & (k == 14));

    lre_corr_lane u_lane (
      .clk        (lane_clk),
      .head       (head[(k - 1) / 6]),
      .slot       (ring[k]),
      .centre     (centre[(k - 1) / 6]),
      .sel_head   (sel_head),
      .sel_tap    (sel_tap),
      .sel_centre (sel_centre),
      .rdata      (bank_rdata[(k - 1) / 2][32 * ((k - 1) % 2) +: 32]),
      .rdata_keep (rdata_keep[(k - 1) / 2]),
      .acc        (acc[k - 1])
    );
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Lane reads happen one cycle after the select stage and skip the first
  // position. Writes follow two cycles after the read. The solver reads only
  // during the handoff, when no lane accesses a bank.
  logic [5:0] bank_raddr;

  assign bank_raddr = handoff ? wn_rd_word : entry1;

  for (genvar b = 0; b < NBANKS; b++) begin : g_bank
    logic bank_ren;

    assign bank_ren      = (valid1 & ~first1) | (handoff & wn_rd_en & (wn_rd_bank == 4'(b)));
    assign bank_wdata[b] = {acc[2 * b + 1], acc[2 * b]};

    lre_corr_bank u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .bist_en   (bist_en),
      .ren       (bank_ren),
      .raddr     (bank_raddr),
      .wen       (valid3),
      .waddr     (entry3),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b]),
      .bist_req  (bist_req),
      .bist_we   (bist_we),
      .bist_addr (bist_addr[5:0]),
      .bist_data (bist_data),
      .bist_odd  (bist_odd)
    );
  end

  // Solver read data, through the adder registers with a zero product
  always_comb begin
    wn_rd_data = '0;
    for (int b = 0; b < NBANKS; b++) begin
      wn_rd_data = wn_rd_data | bank_wdata[b];
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  // Bus, wrapper register, macro read and adder register give three cycles
  logic [2:0]        cmp_pipe;
  logic [2:0]        bg_pipe;
  logic [2:0]        bg_odd_pipe;
  logic [NBANKS-1:0] miss;

  always_ff @(posedge clk) begin
    bg_pipe     <= {bg_pipe[1:0], bist_data};
    bg_odd_pipe <= {bg_odd_pipe[1:0], bist_odd};
  end

  for (genvar b = 0; b < NBANKS; b++) begin : g_compare
    assign miss[b] = |(bank_wdata[b] ^ {32{bg_odd_pipe[2], bg_pipe[2]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_pipe  <= 3'd0;
      bist_fail <= '0;
    end else begin
      cmp_pipe  <= {cmp_pipe[1:0], bist_en & bist_cmp};
      bist_fail <= {NBANKS{cmp_pipe[2]}} & miss;
    end
  end

endmodule
