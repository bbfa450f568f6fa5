// ----------------------------------------------------------------------------
// lre_sgr.sv : self-guided pipe, box sums to projection
// ----------------------------------------------------------------------------

module lre_sgr
  import lre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_en,

  input  logic                 start,
  output logic                 idle,
  input  logic                 copy,
  input  logic [DESC_W-1:0]    desc,
  output logic                 copy_done,

  output logic                 b_req,
  output logic                 b_copy,
  output logic [6:0]           b_row,
  output logic [3:0]           b_word,
  input  logic                 b_gnt,
  input  logic                 b_rvalid,
  input  logic [119:0]         b_rdata,

  output logic                 div_req,
  output logic [DIV_NUM_W-1:0] div_num,
  output logic [DIV_DEN_W-1:0] div_den,
  input  logic                 div_gnt,
  input  logic                 div_done,
  input  logic [31:0]          div_quo,
  input  logic                 div_zero,

  output logic                 sg_out_valid,
  input  logic                 sg_out_ready,
  output logic [DESC_W-1:0]    sg_out_desc,
  output logic [3:0]           sg_out_set,
  output logic [7:0]           sg_out_xq0,
  output logic [7:0]           sg_out_xq1,
  output logic [31:0]          sg_out_err,
  output logic                 sg_out_flag,

  input  logic                 bist_req,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_odd,
  input  logic                 bist_cmp,
  output logic [3:0]           bist_fail
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANE_DEPTH = 3;
  localparam int DLINE      = 20;

  localparam logic [1:0] MODE_FILL  = 2'd0;
  localparam logic [1:0] MODE_ROW   = 2'd1;
  localparam logic [1:0] MODE_DUMMY = 2'd2;

  function automatic logic [7:0] strength0(input logic [3:0] set);
    case (set)
      4'd0:    return 8'd140;
      4'd1:    return 8'd112;
      4'd2:    return 8'd93;
      4'd3:    return 8'd80;
      4'd4:    return 8'd70;
      4'd5:    return 8'd58;
      4'd6:    return 8'd47;
      4'd7:    return 8'd37;
      4'd8:    return 8'd30;
      4'd9:    return 8'd25;
      4'd14:   return 8'd56;
      4'd15:   return 8'd22;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [11:0] strength1(input logic [3:0] set);
    case (set)
      4'd0:    return 12'd3236;
      4'd1:    return 12'd2158;
      4'd2:    return 12'd1618;
      4'd3:    return 12'd1438;
      4'd4:    return 12'd1295;
      4'd5:    return 12'd1177;
      4'd6:    return 12'd1079;
      4'd7:    return 12'd996;
      4'd8:    return 12'd925;
      4'd9:    return 12'd863;
      4'd10:   return 12'd2589;
      4'd11:   return 12'd1618;
      4'd12:   return 12'd1177;
      4'd13:   return 12'd925;
      default: return 12'd0;
    endcase
  endfunction

  // 256 - xtab(z) for z in 0 .. 255, evaluated at elaboration
  function automatic logic [256*8-1:0] xtab_table();
    logic [256*8-1:0] table_bits;
    logic [8:0]       value;
    for (int z = 0; z < 256; z++) begin
      if (z == 0) begin
        value = 9'd1;
      end else if (z == 255) begin
        value = 9'd256;
      end else begin
        value = 9'((513 * z + 1) / (2 * z + 2));
      end
      table_bits[z*8 +: 8] = 8'(9'd256 - value);
    end
    return table_bits;
  endfunction

  localparam logic [256*8-1:0] XTAB_COMP = xtab_table();

  // Rows first .. last of the square of an unsigned value. Row i is
  // value[i] * {value >> (i + 1), 2'b01} << 2i, so each cross product is formed once.
  function automatic logic [31:0] square_rows(input logic [15:0] value, input int first,
                                              input int last);
    logic [31:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      if (i >= first && i <= last) begin
        total = total + ({32{value[i]}} & ((((32'(value) >> (i + 1)) << 2) | 32'd1) << (2 * i)));
      end
    end
    return total;
  endfunction

  function automatic logic [19:0] square10(input logic [9:0] value);
    return 20'(square_rows(16'(value), 0, 9));
  endfunction

  // ==========================================================================
  // Pipe clock
  // ==========================================================================

  logic advance;
  logic snap_stall;
  logic gclk;

  lre_cg u_cg (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Macros: 0 radius-2 column sums, 1 radius-1 column sums, 2 and 3 A/B rows
  // ==========================================================================

  logic        mem_ren   [4];
  logic [6:0]  mem_raddr [4];
  logic [63:0] mem_rdata [4];
  logic        mem_wen   [4];
  logic [6:0]  mem_waddr [4];
  logic [63:0] mem_wdata [4];

  for (genvar i = 0; i < 4; i++) begin : g_mem
    lre_ram_sgr u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .bist_en   (bist_en),
      .ren       (mem_ren[i]),
      .raddr     (mem_raddr[i]),
      .rdata     (mem_rdata[i]),
      .wen       (mem_wen[i]),
      .waddr     (mem_waddr[i]),
      .wdata     (mem_wdata[i]),
      .bist_req  (bist_req),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_odd  (bist_odd),
      .bist_cmp  (bist_cmp),
      .bist_fail (bist_fail[i])
    );
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic              rd_busy;
  logic              rd_copy;
  logic              rd_luma;
  logic              pend_valid;
  logic [DESC_W-1:0] pend_desc;
  logic              m_take;

  assign idle = ~rd_busy & ~pend_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (start && idle) begin
      pend_valid <= 1'b1;
    end else if (m_take && advance) begin
      pend_valid <= 1'b0;
    end
  end

  // Wide registers below are loaded through clock gates instead of enables
  logic job_clk;

  lre_cg u_cg_job (
    .clk         (clk),
    .enable      ((start & idle) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    pend_desc <= desc;
    rd_copy   <= copy;
    rd_luma   <= (desc_plane(desc) == PLANE_Y);
  end

  // ==========================================================================
  // Unit buffer reads
  // ==========================================================================

  // Per pass: a fill of bordered rows 0 .. 3, then for box row y the words of
  // rows y + 5 (lane 0) and y + 2 (lanes 1 and 2), y = -1 .. N.
  logic       rd_fill;
  logic [3:0] rd_pass;
  logic [6:0] rd_yr;
  logic [3:0] rd_w;
  logic [1:0] rd_k;
  logic [3:0] rd_last_word;
  logic [6:0] rd_last_row;
  logic [3:0] rd_mask;
  logic       rd_q;
  logic       rd_space;
  logic       rd_final;
  logic [1:0] lane_res [4];
  logic       rd_done_wait;

  assign rd_last_word = rd_luma ? 4'd11 : 4'd6;
  assign rd_last_row  = rd_luma ? 7'd65 : 7'd33;
  assign rd_q         = ~rd_fill & rd_k[0];

  always_comb begin
    if (rd_fill) begin
      rd_mask = 4'b0001 << rd_k;
      b_row   = {5'd0, rd_k};
    end else if (rd_k[0]) begin
      rd_mask = 4'b0110;
      b_row   = rd_yr + 7'd1;
    end else begin
      rd_mask = 4'b0001;
      b_row   = rd_yr + 7'd4;
    end
  end

  always_comb begin
    rd_space = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (rd_mask[l] && lane_res[l] == 2'(LANE_DEPTH)) begin
        rd_space = 1'b0;
      end
    end
  end

  assign rd_final = ~rd_fill & rd_q & (rd_pass == 4'd15) & (rd_yr == rd_last_row)
                  & (rd_w == rd_last_word);
  assign b_req    = rd_busy & rd_space & ~rd_done_wait;
  assign b_copy   = rd_copy;
  assign b_word   = rd_w;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_busy      <= 1'b0;
      rd_done_wait <= 1'b0;
      rd_fill      <= 1'b1;
      rd_pass      <= '0;
      rd_yr        <= '0;
      rd_w         <= '0;
      rd_k         <= '0;
    end else begin
      if (start && idle) begin
        rd_busy <= 1'b1;
      end
      if (rd_done_wait && copy_done) begin
        rd_busy      <= 1'b0;
        rd_done_wait <= 1'b0;
      end
      if (b_req && b_gnt) begin
        if (rd_fill) begin
          rd_k <= rd_k + 2'd1;
          if (rd_k == 2'd3) begin
            rd_w <= rd_w + 4'd1;
            if (rd_w == rd_last_word) begin
              rd_w    <= '0;
              rd_fill <= 1'b0;
              rd_yr   <= '0;
            end
          end
        end else begin
          rd_k <= {1'b0, ~rd_k[0]};
          if (rd_k[0]) begin
            rd_w <= rd_w + 4'd1;
            if (rd_w == rd_last_word) begin
              rd_w  <= '0;
              rd_yr <= rd_yr + 7'd1;
              if (rd_yr == rd_last_row) begin
                rd_fill <= 1'b1;
                rd_pass <= rd_pass + 4'd1;
              end
            end
          end
        end
        if (rd_final) begin
          rd_done_wait <= 1'b1;
        end
      end
    end
  end

  // Read tags, two cycles to the data
  logic [3:0] tag_mask [2];
  logic       tag_q    [2];
  logic       tag_last [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_mask[0] <= '0;
      tag_mask[1] <= '0;
      tag_last[0] <= 1'b0;
      tag_last[1] <= 1'b0;
      copy_done   <= 1'b0;
    end else begin
      tag_mask[0] <= (b_req && b_gnt) ? rd_mask : 4'd0;
      tag_mask[1] <= tag_mask[0];
      tag_last[0] <= b_req & b_gnt & rd_final;
      tag_last[1] <= tag_last[0];
      copy_done   <= tag_last[1] & b_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= rd_q;
    tag_q[1] <= tag_q[0];
  end

  // ==========================================================================
  // Lanes: three-word queues of six samples
  // ==========================================================================

  logic [59:0] lane_mem [4][LANE_DEPTH];
  logic [1:0]  lane_wp  [4];
  logic [1:0]  lane_rp  [4];
  logic [1:0]  lane_cnt [4];
  logic [1:0]  lane_pop [4];
  logic [59:0] rdata_x;
  logic [59:0] rdata_s;

  for (genvar i = 0; i < 6; i++) begin : g_split
    assign rdata_x[10*i +: 10] = b_rdata[20*i +: 10];
    assign rdata_s[10*i +: 10] = b_rdata[20*i+10 +: 10];
  end

  function automatic logic [1:0] ring_add(input logic [1:0] ptr, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, ptr} + {1'b0, step};
    return (sum >= 3'(LANE_DEPTH)) ? 2'(sum - 3'(LANE_DEPTH)) : sum[1:0];
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic push;
    assign push = b_rvalid & tag_mask[1][l];

    for (genvar w = 0; w < LANE_DEPTH; w++) begin : g_word
      logic word_clk;

      lre_cg u_cg_word (
        .clk         (clk),
        .enable      ((push & (lane_wp[l] == 2'(w))) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      logic [59:0] word;

      always_ff @(posedge word_clk) begin
        word <= (l == 2 && tag_q[1]) ? rdata_s : rdata_x;
      end

      assign lane_mem[l][w] = word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_wp[l]  <= '0;
        lane_rp[l]  <= '0;
        lane_cnt[l] <= '0;
        lane_res[l] <= '0;
      end else begin
        if (push) begin
          lane_wp[l] <= ring_add(lane_wp[l], 2'd1);
        end
        lane_rp[l]  <= ring_add(lane_rp[l], lane_pop[l]);
        lane_cnt[l] <= lane_cnt[l] + {1'b0, push} - lane_pop[l];
        lane_res[l] <= lane_res[l] + {1'b0, b_req & b_gnt & rd_mask[l]} - lane_pop[l];
      end
    end
  end

  function automatic logic [9:0] lane_sample(input logic [59:0] word, input logic [2:0] index);
    return word[10*index +: 10];
  endfunction

  // ==========================================================================
  // Stage 0: position generator
  // ==========================================================================

  logic              m_busy;
  logic              m_luma;
  logic [DESC_W-1:0] m_desc;
  logic [3:0]        m_set;
  logic [1:0]        m_mode;
  logic [6:0]        m_j;
  logic [6:0]        m_yr;
  logic [2:0]        m_ci;
  logic [6:0]        m_n;
  logic              m_last_col;
  logic              m_row_end;
  logic              m_need;
  logic [1:0]        m_need_cnt;
  logic              m_ok;
  logic              m_edge;
  logic [1:0]        m_eidx;
  logic              m_edge_next;
  logic [2:0]        m_edge_ci;

  assign m_n      = m_luma ? 7'd64 : 7'd32;
  assign m_take   = ~m_busy & pend_valid;
  assign m_row_end = (m_j == m_n + 7'd1);
  assign m_last_col = (m_j == m_n + 7'd5);

  // Edge columns 0, 1, N+4 and N+5 ride along with columns 2, 3, N+2, N+3
  always_comb begin
    m_edge      = 1'b0;
    m_eidx      = 2'd0;
    m_edge_next = 1'b0;
    m_edge_ci   = m_ci - 3'd2;
    if (m_mode == MODE_ROW) begin
      if (m_j < 7'd2) begin
        m_edge = 1'b1;
        m_eidx = m_j[1:0];
      end else if (m_j >= m_n) begin
        m_edge = 1'b1;
        m_eidx = {1'b1, m_j[0]};
        if (m_ci >= 3'd4) begin
          m_edge_next = 1'b1;
          m_edge_ci   = m_ci - 3'd4;
        end else begin
          m_edge_ci   = m_ci + 3'd2;
        end
      end
    end
  end

  always_comb begin
    m_need     = m_busy & (m_mode != MODE_DUMMY);
    m_need_cnt = m_edge_next ? 2'd2 : 2'd1;
    m_ok       = 1'b1;
    if (m_mode == MODE_DUMMY) begin
      m_ok = 1'b1;
    end else if (m_mode == MODE_FILL) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_cnt[l] == 2'd0) begin
          m_ok = 1'b0;
        end
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (lane_cnt[l] < m_need_cnt) begin
          m_ok = 1'b0;
        end
      end
    end
  end

  // Pops: a word leaves after its last column, and the row end drops the rest
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_pop[l] = 2'd0;
    end
    if (advance && m_busy) begin
      if (m_mode == MODE_FILL) begin
        if (m_ci == 3'd5 || m_last_col) begin
          for (int l = 0; l < 4; l++) begin
            lane_pop[l] = 2'd1;
          end
        end
      end else if (m_mode == MODE_ROW) begin
        for (int l = 0; l < 3; l++) begin
          if (m_row_end) begin
            lane_pop[l] = (m_luma || m_ci != 3'd5) ? 2'd1 : 2'd2;
          end else if (m_ci == 3'd5) begin
            lane_pop[l] = 2'd1;
          end
        end
      end
    end
  end

  // Sequence: fill (L columns), N + 2 rows of N + 2, two drain slots
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      m_busy <= 1'b0;
      m_set  <= '0;
      m_mode <= MODE_FILL;
      m_j    <= '0;
      m_yr   <= '0;
      m_ci   <= '0;
    end else if (m_take) begin
      m_busy <= 1'b1;
      m_set  <= '0;
      m_mode <= MODE_FILL;
      m_j    <= '0;
      m_ci   <= '0;
    end else if (m_busy) begin
      m_j  <= m_j + 7'd1;
      m_ci <= (m_ci == 3'd5) ? 3'd0 : m_ci + 3'd1;
      case (m_mode)
        MODE_FILL: begin
          if (m_last_col) begin
            m_mode <= MODE_ROW;
            m_j    <= '0;
            m_yr   <= '0;
            m_ci   <= 3'd2;
          end
        end
        MODE_ROW: begin
          if (m_row_end) begin
            m_j  <= '0;
            m_ci <= 3'd2;
            m_yr <= m_yr + 7'd1;
            if (m_yr == m_n + 7'd1) begin
              m_mode <= MODE_DUMMY;
              m_yr   <= m_yr + 7'd1;
            end
          end
        end
        default: begin
          if (m_j[0]) begin
            m_mode <= MODE_FILL;
            m_j    <= '0;
            m_ci   <= '0;
            m_set  <= m_set + 4'd1;
            if (m_set == 4'd15) begin
              m_busy <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  logic take_clk;

  lre_cg u_cg_take (
    .clk         (clk),
    .enable      ((advance & m_take) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk) begin
    m_desc <= pend_desc;
    m_luma <= (desc_plane(pend_desc) == PLANE_Y);
  end

  // Macro address of column j + 2 in rows, of column j in the fill
  logic [6:0] m_col;
  logic       m_is_edge_col;

  assign m_col = (m_mode == MODE_FILL) ? m_j : m_j + 7'd2;
  assign m_is_edge_col = (m_j < 7'd2) || (m_j >= m_n + 7'd4);

  // Lane words
  logic [1:0] head [4];
  logic [1:0] next [4];

  for (genvar l = 0; l < 4; l++) begin : g_head
    assign head[l] = lane_rp[l];
    assign next[l] = ring_add(lane_rp[l], 2'd1);
  end

  // ==========================================================================
  // Stages 1 to 3: column sums
  // ==========================================================================

  logic       s1_fill;
  logic       s1_edge;
  logic [1:0] s1_eidx;
  logic       s1_wmacro;
  logic       s1_wedge;
  logic [6:0] s1_col;
  logic       s1_ev;
  logic       s1_pf;
  logic [2:0] s1_case;
  logic [9:0] s1_l0;
  logic [9:0] s1_l1;
  logic [9:0] s1_l3;
  logic [9:0] s1_pe;
  logic [9:0] s1_qe;
  logic [9:0] s1_l2;

  logic       s0_valid;
  logic [2:0] s0_case;

  assign s0_valid = m_busy & m_ok;
  assign advance  = ~(m_need & ~m_ok) & ~snap_stall;

  always_comb begin
    s0_case = 3'd0;
    if (m_j == 7'd0) begin
      s0_case = 3'd1;
    end else if (m_j == 7'd1) begin
      s0_case = 3'd2;
    end else if (m_j == 7'd2) begin
      s0_case = 3'd3;
    end else if (m_j == 7'd3) begin
      s0_case = 3'd4;
    end
  end

  assign mem_ren[0]   = advance & s0_valid & (m_mode == MODE_ROW);
  assign mem_ren[1]   = mem_ren[0];
  assign mem_raddr[0] = m_col;
  assign mem_raddr[1] = m_col;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_fill   <= 1'b0;
      s1_edge   <= 1'b0;
      s1_wmacro <= 1'b0;
      s1_wedge  <= 1'b0;
      s1_ev     <= 1'b0;
      s1_pf     <= 1'b0;
    end else begin
      s1_fill   <= s0_valid & (m_mode == MODE_FILL);
      s1_edge   <= s0_valid & m_edge;
      s1_wmacro <= s0_valid & ((m_mode == MODE_ROW) || (m_mode == MODE_FILL && !m_is_edge_col));
      s1_wedge  <= s0_valid & (m_mode == MODE_FILL) & m_is_edge_col;
      s1_ev     <= s0_valid & (m_mode != MODE_FILL) & ~(m_yr == 7'd0 && m_j < 7'd2);
      s1_pf     <= s0_valid & (m_mode == MODE_ROW) & (m_yr == 7'd0) & (m_j == 7'd2);
    end
  end

  always_ff @(posedge gclk) begin
    s1_case <= s0_case;
    s1_col  <= m_col;
    s1_eidx <= (m_mode == MODE_FILL) ? {m_j >= m_n, m_j[0]} : m_eidx;
    s1_l0   <= lane_sample(lane_mem[0][head[0]], m_ci);
    s1_l1   <= lane_sample(lane_mem[1][head[1]], m_ci);
    s1_l2   <= lane_sample(lane_mem[2][head[2]], m_ci);
    s1_l3   <= lane_sample(lane_mem[3][head[3]], m_ci);
    s1_pe   <= lane_sample(lane_mem[0][m_edge_next ? next[0] : head[0]], m_edge_ci);
    s1_qe   <= lane_sample(lane_mem[1][m_edge_next ? next[1] : head[1]], m_edge_ci);
  end

  // Column state, in the macros for columns 2 .. N+3 and in flops for the
  // edge columns: radius-1 sums {sq[23:0], sum[13:0]} over rows y-1 .. y+1,
  // and {X**2, X} of rows y+2 (e) and y-1 (d). The radius-2 sums are
  // formed as the old radius-1 sums plus rows y+1 and y+2.
  logic [37:0] edge_r1 [4];
  logic [29:0] edge_e  [4];
  logic [29:0] edge_d  [4];

  logic [37:0] s1_r1;
  logic [29:0] s1_e;
  logic [29:0] s1_d;

  assign s1_r1 = mem_rdata[1][37:0];
  assign s1_e  = {mem_rdata[0][19:0], mem_rdata[1][47:38]};
  assign s1_d  = {mem_rdata[0][39:20], mem_rdata[1][57:48]};

  // Squares: lanes 0 and 1 of the main column and of the edge column; the
  // fill squares rows -3 .. 0 of one column
  logic [19:0] sq_0;
  logic [19:0] sq_1;
  logic [19:0] sq_2;
  logic [19:0] sq_3;
  logic [9:0]  sq_in2;
  logic [9:0]  sq_in3;

  assign sq_in2 = s1_fill ? s1_l2 : s1_pe;
  assign sq_in3 = s1_fill ? s1_l3 : s1_qe;
  assign sq_0   = square10(s1_l0);
  assign sq_1   = square10(s1_l1);
  assign sq_2   = square10(sq_in2);
  assign sq_3   = square10(sq_in3);

  logic        s2_fill;
  logic        s2_edge;
  logic [1:0]  s2_eidx;
  logic        s2_wmacro;
  logic        s2_wedge;
  logic [6:0]  s2_col;
  logic        s2_ev;
  logic        s2_pf;
  logic [2:0]  s2_case;
  logic [37:0] s2_base;
  logic [29:0] s2_c;
  logic [29:0] s2_d;
  logic [29:0] s2_ne;
  logic [29:0] s2_nd;
  logic [37:0] s2_ebase;
  logic [29:0] s2_ec;
  logic [29:0] s2_ed;
  logic [29:0] s2_ene;
  logic [29:0] s2_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_fill   <= 1'b0;
      s2_edge   <= 1'b0;
      s2_wmacro <= 1'b0;
      s2_wedge  <= 1'b0;
      s2_ev     <= 1'b0;
      s2_pf     <= 1'b0;
    end else begin
      s2_fill   <= s1_fill;
      s2_edge   <= s1_edge;
      s2_wmacro <= s1_wmacro;
      s2_wedge  <= s1_wedge;
      s2_ev     <= s1_ev;
      s2_pf     <= s1_pf;
    end
  end

  // Rows: c and d are rows y+1 and y-2 from the state; fill: base, c and d
  // are rows -1, -2 and -3, and the new e and d are rows 0 and -3
  always_ff @(posedge gclk) begin
    s2_eidx  <= s1_eidx;
    s2_col   <= s1_col;
    s2_case  <= s1_case;
    s2_base  <= s1_fill ? {4'd0, sq_2, 4'd0, s1_l2} : s1_r1;
    s2_c     <= s1_fill ? {sq_1, s1_l1} : s1_e;
    s2_d     <= s1_fill ? {sq_0, s1_l0} : s1_d;
    s2_ne    <= s1_fill ? {sq_3, s1_l3} : {sq_0, s1_l0};
    s2_nd    <= s1_fill ? {sq_0, s1_l0} : {sq_1, s1_l1};
    s2_ebase <= edge_r1[s1_eidx];
    s2_ec    <= edge_e[s1_eidx];
    s2_ed    <= edge_d[s1_eidx];
    s2_ene   <= {sq_2, s1_pe};
    s2_end   <= {sq_3, s1_qe};
  end

  // New column sums
  logic [14:0] new_sum2;
  logic [24:0] new_sq2;
  logic [13:0] new_sum1;
  logic [23:0] new_sq1;
  logic [14:0] edge_sum2;
  logic [24:0] edge_sq2;
  logic [13:0] edge_sum1;
  logic [23:0] edge_sq1;

  assign new_sum2 = 15'(s2_base[13:0]) + 15'(s2_c[9:0]) + 15'(s2_ne[9:0]);
  assign new_sq2  = 25'(s2_base[37:14]) + 25'(s2_c[29:10]) + 25'(s2_ne[29:10]);

  always_comb begin
    if (s2_fill) begin
      new_sum1 = s2_base[13:0] + 14'(s2_c[9:0]) + 14'(s2_d[9:0]);
      new_sq1  = s2_base[37:14] + 24'(s2_c[29:10]) + 24'(s2_d[29:10]);
    end else begin
      new_sum1 = s2_base[13:0] + 14'(s2_c[9:0]) - 14'(s2_d[9:0]);
      new_sq1  = s2_base[37:14] + 24'(s2_c[29:10]) - 24'(s2_d[29:10]);
    end
  end

  assign edge_sum2 = 15'(s2_ebase[13:0]) + 15'(s2_ec[9:0]) + 15'(s2_ene[9:0]);
  assign edge_sq2  = 25'(s2_ebase[37:14]) + 25'(s2_ec[29:10]) + 25'(s2_ene[29:10]);
  assign edge_sum1 = s2_ebase[13:0] + 14'(s2_ec[9:0]) - 14'(s2_ed[9:0]);
  assign edge_sq1  = s2_ebase[37:14] + 24'(s2_ec[29:10]) - 24'(s2_ed[29:10]);

  logic        s3_edge;
  logic [1:0]  s3_eidx;
  logic        s3_wmacro;
  logic        s3_wedge;
  logic [6:0]  s3_col;
  logic        s3_ev;
  logic        s3_pf;
  logic [2:0]  s3_case;
  logic [39:0] s3_cs2;
  logic [37:0] s3_cs1;
  logic [29:0] s3_ne;
  logic [29:0] s3_nd;
  logic [39:0] s3_ecs2;
  logic [37:0] s3_ecs1;
  logic [29:0] s3_ene;
  logic [29:0] s3_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s3_edge   <= 1'b0;
      s3_wmacro <= 1'b0;
      s3_wedge  <= 1'b0;
      s3_ev     <= 1'b0;
      s3_pf     <= 1'b0;
    end else begin
      s3_edge   <= s2_edge;
      s3_wmacro <= s2_wmacro;
      s3_wedge  <= s2_wedge;
      s3_ev     <= s2_ev;
      s3_pf     <= s2_pf;
    end
  end

  always_ff @(posedge gclk) begin
    s3_eidx <= s2_eidx;
    s3_col  <= s2_col;
    s3_case <= s2_case;
    s3_cs2  <= {new_sq2, new_sum2};
    s3_cs1  <= {new_sq1, new_sum1};
    s3_ne   <= s2_ne;
    s3_nd   <= s2_nd;
    s3_ecs2 <= {edge_sq2, edge_sum2};
    s3_ecs1 <= {edge_sq1, edge_sum1};
    s3_ene  <= s2_ene;
    s3_end  <= s2_end;
  end

  // Write back: macro 1 holds {d, e, radius-1 sums}, macro 0 their squares
  assign mem_wen[0]   = advance & s3_wmacro;
  assign mem_wen[1]   = mem_wen[0];
  assign mem_waddr[0] = s3_col;
  assign mem_waddr[1] = s3_col;
  assign mem_wdata[0] = {24'd0, s3_nd[29:10], s3_ne[29:10]};
  assign mem_wdata[1] = {6'd0, s3_nd[9:0], s3_ne[9:0], s3_cs1};

  for (genvar i = 0; i < 4; i++) begin : g_edge
    logic        edge_clk;
    logic [37:0] r1;
    logic [29:0] e;
    logic [29:0] d;

    lre_cg u_cg_edge (
      .clk         (clk),
      .enable      ((advance & (s3_edge | s3_wedge) & (s3_eidx == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      r1 <= s3_edge ? s3_ecs1 : s3_cs1;
      e  <= s3_edge ? s3_ene : s3_ne;
      d  <= s3_edge ? s3_end : s3_nd;
    end

    assign edge_r1[i] = r1;
    assign edge_e[i]  = e;
    assign edge_d[i]  = d;
  end

  // Radius-2 sums of the edge columns, one to three positions back
  logic [39:0] edge_win [1:3];

  always_ff @(posedge gclk) begin
    edge_win[1] <= s3_ecs2;
    edge_win[2] <= edge_win[1];
    edge_win[3] <= edge_win[2];
  end

  // ==========================================================================
  // Stages 3 to 5: box sums over the column window
  // ==========================================================================

  logic [39:0] win2 [1:4];
  logic [37:0] win1 [1:3];

  always_ff @(posedge gclk) begin
    win2[1] <= s3_cs2;
    win2[2] <= win2[1];
    win2[3] <= win2[2];
    win2[4] <= win2[3];
    win1[1] <= s3_cs1;
    win1[2] <= win1[1];
    win1[3] <= win1[2];
  end

  // Cases 1 and 2 end a row with columns N+4 and N+5, cases 3 and 4 start
  // one with columns 0 and 1.
  logic [39:0] term2 [5];
  logic [37:0] term1 [1:3];

  always_comb begin
    term2[0] = s3_cs2;
    term2[1] = win2[1];
    term2[2] = win2[2];
    term2[3] = win2[3];
    term2[4] = win2[4];
    term1[1] = win1[1];
    term1[2] = win1[2];
    term1[3] = win1[3];
    case (s3_case)
      3'd1: begin
        term2[0] = edge_win[2];
      end
      3'd2: begin
        term2[0] = edge_win[2];
        term2[1] = edge_win[3];
        term1[1] = edge_r1[2];
      end
      3'd3: begin
        term2[3] = edge_win[1];
        term2[4] = edge_win[2];
        term1[3] = edge_r1[1];
      end
      3'd4: begin
        term2[4] = edge_win[2];
      end
      default: begin
      end
    endcase
  end

  logic        s4_ev;
  logic        s4_pf;
  logic [14:0] s4_sum2a;
  logic [24:0] s4_sq2a;
  logic [14:0] s4_sum2b;
  logic [24:0] s4_sq2b;
  logic [13:0] s4_sum1a;
  logic [23:0] s4_sq1a;
  logic [13:0] s4_sum1b;
  logic [23:0] s4_sq1b;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s4_ev <= 1'b0;
      s4_pf <= 1'b0;
    end else begin
      s4_ev <= s3_ev;
      s4_pf <= s3_pf;
    end
  end

  always_ff @(posedge gclk) begin
    s4_sum2a <= term2[0][14:0] + term2[1][14:0] + term2[2][14:0];
    s4_sq2a  <= term2[0][39:15] + term2[1][39:15] + term2[2][39:15];
    s4_sum2b <= term2[3][14:0] + term2[4][14:0];
    s4_sq2b  <= term2[3][39:15] + term2[4][39:15];
    s4_sum1a <= term1[1][13:0] + term1[2][13:0];
    s4_sq1a  <= term1[1][37:14] + term1[2][37:14];
    s4_sum1b <= term1[3][13:0];
    s4_sq1b  <= term1[3][37:14];
  end

  logic        s5_ev;
  logic        s5_pf;
  logic [14:0] s5_sum2;
  logic [24:0] s5_sq2;
  logic [13:0] s5_sum1;
  logic [23:0] s5_sq1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s5_ev <= 1'b0;
      s5_pf <= 1'b0;
    end else begin
      s5_ev <= s4_ev;
      s5_pf <= s4_pf;
    end
  end

  always_ff @(posedge gclk) begin
    s5_sum2 <= s4_sum2a + s4_sum2b;
    s5_sq2  <= s4_sq2a + s4_sq2b;
    s5_sum1 <= s4_sum1a + s4_sum1b;
    s5_sq1  <= s4_sq1a + s4_sq1b;
  end

  // ==========================================================================
  // Stages 5 to 12: A and B terms
  // ==========================================================================

  logic [3:0]        tail_set;
  logic              tail_luma;
  logic [DESC_W-1:0] tail_desc;

  logic tail_clk;

  lre_cg u_cg_tail (
    .clk         (clk),
    .enable      ((advance & s3_pf) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_set  <= m_set;
    tail_luma <= m_luma;
    tail_desc <= m_desc;
  end

  // Stage 5: a * cnt and b * b
  logic [20:0] box_a2;
  logic [12:0] box_b2;
  logic [19:0] box_a1;
  logic [11:0] box_b1;

  assign box_a2 = 21'((26'(s5_sq2) + 26'd8) >> 4);
  assign box_b2 = 13'((16'(s5_sum2) + 16'd2) >> 2);
  assign box_a1 = 20'((25'(s5_sq1) + 25'd8) >> 4);
  assign box_b1 = 12'((15'(s5_sum1) + 15'd2) >> 2);

  logic        s6_ev;
  logic        s6_pf;
  logic [25:0] s6_acnt2;
  logic [25:0] s6_bb2;
  logic [23:0] s6_acnt1;
  logic [23:0] s6_bb1;
  logic [14:0] s6_sum2;
  logic [13:0] s6_sum1;

  always_ff @(posedge gclk) begin
    s6_acnt2 <= (26'(box_a2) << 4) + (26'(box_a2) << 3) + 26'(box_a2);
    s6_bb2   <= 26'(square_rows(16'(box_b2), 0, 12));
    s6_acnt1 <= (24'(box_a1) << 3) + 24'(box_a1);
    s6_bb1   <= 24'(square_rows(16'(box_b1), 0, 11));
    s6_sum2  <= s5_sum2;
    s6_sum1  <= s5_sum1;
  end

  // Stage 6: p, below 2**24 for radius 2 and 2**21 for radius 1
  // Bits 25:24 of a non-negative diff2 are zero.
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] diff2;
  // verilator lint_on UNUSEDSIGNAL
  logic [24:0] diff1;

  assign diff2 = {1'b0, s6_acnt2} - {1'b0, s6_bb2};
  assign diff1 = {1'b0, s6_acnt1} - {1'b0, s6_bb1};

  logic        s7_ev;
  logic        s7_pf;
  logic [23:0] s7_p2;
  logic [18:0] s7_p1;
  logic [14:0] s7_sum2;
  logic [13:0] s7_sum1;

  // Radius 1 clamps p at 2**19 - 1, which still saturates z for every
  // strength of table 6.1 (s1 >= 863).
  always_ff @(posedge gclk) begin
    s7_p2   <= diff2[26] ? 24'd0 : diff2[23:0];
    if (diff1[24]) begin
      s7_p1 <= 19'd0;
    end else if (diff1[23:19] != 5'd0) begin
      s7_p1 <= '1;
    end else begin
      s7_p1 <= diff1[18:0];
    end
    s7_sum2 <= s6_sum2;
    s7_sum1 <= s6_sum1;
  end

  // Stage 7: p * s in two halves of the strength
  logic [7:0]  str0;
  logic [11:0] str1;

  assign str0 = strength0(tail_set);
  assign str1 = strength1(tail_set);

  logic        s8_ev;
  logic        s8_pf;
  logic [30:0] s8_pl2;
  logic [25:0] s8_ph2;
  logic [25:0] s8_pl1;
  logic [24:0] s8_ph1;
  logic [14:0] s8_sum2;
  logic [13:0] s8_sum1;

  always_ff @(posedge gclk) begin
    s8_pl2  <= 31'(s7_p2) * 31'(str0[5:0]) + 31'h80000;
    s8_ph2  <= 26'(s7_p2) * 26'(str0[7:6]);
    s8_pl1  <= 26'(s7_p1) * 26'(str1[5:0]) + 26'h80000;
    s8_ph1  <= 25'(s7_p1) * 25'(str1[11:6]);
    s8_sum2 <= s7_sum2;
    s8_sum1 <= s7_sum1;
  end

  // Stage 8: z, saturated at 255
  logic [12:0] ps2;
  logic [11:0] ps1;

  assign ps2 = 13'((33'(s8_pl2) + (33'(s8_ph2) << 6)) >> 20);
  assign ps1 = 12'((32'(s8_pl1) + (32'(s8_ph1) << 6)) >> 20);

  logic        s9_ev;
  logic        s9_pf;
  logic [7:0]  s9_z2;
  logic [7:0]  s9_z1;
  logic [14:0] s9_sum2;
  logic [13:0] s9_sum1;

  always_ff @(posedge gclk) begin
    s9_z2   <= (ps2[12:8] != 5'd0) ? 8'd255 : ps2[7:0];
    s9_z1   <= (ps1[11:8] != 4'd0) ? 8'd255 : ps1[7:0];
    s9_sum2 <= s8_sum2;
    s9_sum1 <= s8_sum1;
  end

  // Stage 9: A, kept as 256 - A from here on
  logic        s10_ev;
  logic        s10_pf;
  logic [7:0]  s10_a2;
  logic [7:0]  s10_a1;
  logic [14:0] s10_sum2;
  logic [13:0] s10_sum1;

  always_ff @(posedge gclk) begin
    s10_a2   <= XTAB_COMP[8*s9_z2 +: 8];
    s10_a1   <= XTAB_COMP[8*s9_z1 +: 8];
    s10_sum2 <= s9_sum2;
    s10_sum1 <= s9_sum1;
  end

  // Stage 10: (256 - A) * sum
  logic [7:0]  s11_a2;
  logic [7:0]  s11_a1;
  logic [22:0] s11_m2;
  logic [21:0] s11_m1;
  logic        s11_ev;
  logic        s11_pf;

  always_ff @(posedge gclk) begin
    s11_a2 <= s10_a2;
    s11_a1 <= s10_a1;
    s11_m2 <= 23'(s10_a2) * 23'(s10_sum2);
    s11_m1 <= 22'(s10_a1) * 22'(s10_sum1);
  end

  // Stage 11: times 164 (radius 2) or 455 (radius 1), rounded
  logic [7:0]  s12_a2;
  logic [7:0]  s12_a1;
  logic [17:0] s12_b2;
  logic [17:0] s12_b1;
  logic        s12_ev;
  logic        s12_pf;

  always_ff @(posedge gclk) begin
    s12_a2  <= s11_a2;
    s12_a1  <= s11_a1;
    s12_b2  <= 18'(((30'(s11_m2) << 7) + (30'(s11_m2) << 5) + (30'(s11_m2) << 2)
                    + 30'd2048) >> 12);
    s12_b1  <= 18'(((30'(s11_m1) << 9) - (30'(s11_m1) << 6) + (30'(s11_m1) << 3)
                    - 30'(s11_m1) + 30'd2048) >> 12);
  end

  // Valid flags of stages 6 to 12
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s6_ev  <= 1'b0;
      s6_pf  <= 1'b0;
      s7_ev  <= 1'b0;
      s7_pf  <= 1'b0;
      s8_ev  <= 1'b0;
      s8_pf  <= 1'b0;
      s9_ev  <= 1'b0;
      s9_pf  <= 1'b0;
      s10_ev <= 1'b0;
      s10_pf <= 1'b0;
      s11_ev <= 1'b0;
      s11_pf <= 1'b0;
      s12_ev <= 1'b0;
      s12_pf <= 1'b0;
    end else begin
      s6_ev  <= s5_ev;
      s6_pf  <= s5_pf;
      s7_ev  <= s6_ev;
      s7_pf  <= s6_pf;
      s8_ev  <= s7_ev;
      s8_pf  <= s7_pf;
      s9_ev  <= s8_ev;
      s9_pf  <= s8_pf;
      s10_ev <= s9_ev;
      s10_pf <= s9_pf;
      s11_ev <= s10_ev;
      s11_pf <= s10_pf;
      s12_ev <= s11_ev;
      s12_pf <= s11_pf;
    end
  end

  // ==========================================================================
  // Stages 12 to 15: A and B rows, 3x3 weighting
  // ==========================================================================

  // Position counters over the box rows and columns of a pass
  logic [6:0] pos_x;
  logic [6:0] pos_y;
  logic [6:0] cur_x;
  logic [6:0] cur_y;
  logic [6:0] tail_last;

  assign tail_last = tail_luma ? 7'd65 : 7'd33;
  assign cur_x = s12_pf ? 7'd0 : pos_x;
  assign cur_y = s12_pf ? 7'd0 : pos_y;

  always_ff @(posedge gclk) begin
    if (s12_ev) begin
      pos_x <= (cur_x == tail_last) ? 7'd0 : cur_x + 7'd1;
      pos_y <= (cur_x == tail_last) ? cur_y + 7'd1 : cur_y;
    end
  end

  // Row words: {256 - A(y-1), B(y-1), 256 - A(y), B(y)}
  assign mem_ren[2]   = advance & s12_ev;
  assign mem_ren[3]   = mem_ren[2];
  assign mem_raddr[2] = cur_x;
  assign mem_raddr[3] = cur_x;

  logic        s13_ev;
  logic        s13_fv;
  logic        s13_ff;
  logic        s13_fl;
  logic [6:0]  s13_x;
  logic        s13_odd;
  logic [7:0]  s13_a2;
  logic [7:0]  s13_a1;
  logic [17:0] s13_b2;
  logic [17:0] s13_b1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s13_ev <= 1'b0;
      s13_fv <= 1'b0;
      s13_ff <= 1'b0;
      s13_fl <= 1'b0;
    end else begin
      s13_ev <= s12_ev;
      s13_fv <= s12_ev & (cur_x >= 7'd2) & (cur_y >= 7'd2);
      s13_ff <= s12_ev & (cur_x == 7'd2) & (cur_y == 7'd2);
      s13_fl <= s12_ev & (cur_x == tail_last) & (cur_y == tail_last);
    end
  end

  always_ff @(posedge gclk) begin
    s13_x   <= cur_x;
    s13_odd <= cur_y[0];
    s13_a2  <= s12_a2;
    s13_a1  <= s12_a1;
    s13_b2  <= s12_b2;
    s13_b1  <= s12_b1;
  end

  logic        s14_fv;
  logic        s14_ff;
  logic        s14_fl;
  logic [8:0]  s14_v1a [2];
  logic [7:0]  s14_vca [2];
  logic [18:0] s14_v1b [2];
  logic [17:0] s14_vcb [2];
  logic        s14_wen;
  logic [6:0]  s14_x;
  logic        s14_odd;
  logic [51:0] s14_wdata [2];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s14_fv  <= 1'b0;
      s14_ff  <= 1'b0;
      s14_fl  <= 1'b0;
      s14_wen <= 1'b0;
    end else begin
      s14_fv  <= s13_fv;
      s14_ff  <= s13_ff;
      s14_fl  <= s13_fl;
      s14_wen <= s13_ev;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_rows
    logic [51:0] row_word;
    logic [7:0]  a_now;
    logic [17:0] b_now;

    assign row_word = mem_rdata[2 + r][51:0];
    assign a_now    = (r == 0) ? s13_a2 : s13_a1;
    assign b_now    = (r == 0) ? s13_b2 : s13_b1;

    always_ff @(posedge gclk) begin
      s14_v1a[r]   <= 9'(row_word[51:44]) + 9'(a_now);
      s14_vca[r]   <= row_word[25:18];
      s14_v1b[r]   <= 19'(row_word[43:26]) + 19'(b_now);
      s14_vcb[r]   <= row_word[17:0];
      s14_wdata[r] <= {row_word[25:0], a_now, b_now};
    end
  end

  always_ff @(posedge gclk) begin
    s14_x   <= s13_x;
    s14_odd <= s13_odd;
  end

  assign mem_wen[2]   = advance & s14_wen;
  assign mem_wen[3]   = mem_wen[2];
  assign mem_waddr[2] = s14_x;
  assign mem_waddr[3] = s14_x;
  assign mem_wdata[2] = {12'd0, s14_wdata[0]};
  assign mem_wdata[3] = {12'd0, s14_wdata[1]};

  // Stage 14: side and centre column weights. Radius 1 weights its rows
  // (3, 4, 3) and (4, 4, 4). Radius 2 weights only the odd box rows, by 5 at
  // the sides and 6 in the centre: an even filtered row takes the rows above
  // and below, and an odd one its own row twice, which keeps the 9-bit
  // rounding of the filter for the 8-bit rounding of an odd row.
  logic        s15_fv;
  logic        s15_ff;
  logic        s15_fl;
  logic [11:0] s15_ea [2];
  logic [11:0] s15_ma [2];
  logic [21:0] s15_eb [2];
  logic [21:0] s15_mb [2];
  logic [11:0] prev_ea  [2];
  logic [11:0] prev_ma  [2];
  logic [11:0] prev2_ea [2];
  logic [21:0] prev_eb  [2];
  logic [21:0] prev_mb  [2];
  logic [21:0] prev2_eb [2];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s15_fv <= 1'b0;
      s15_ff <= 1'b0;
      s15_fl <= 1'b0;
    end else begin
      s15_fv <= s14_fv;
      s15_ff <= s14_ff;
      s15_fl <= s14_fl;
    end
  end

  // Row terms of radius 2: rows y-1 and y+1 of an even row, 2 x row y of an odd one
  logic [8:0]  row_a;
  logic [18:0] row_b;

  assign row_a = s14_odd ? {s14_vca[0], 1'b0} : s14_v1a[0];
  assign row_b = s14_odd ? {s14_vcb[0], 1'b0} : s14_v1b[0];

  always_ff @(posedge gclk) begin
    s15_ea[0] <= 12'(row_a) + (12'(row_a) << 2);
    s15_ma[0] <= (12'(row_a) << 1) + (12'(row_a) << 2);
    s15_eb[0] <= 22'(row_b) + (22'(row_b) << 2);
    s15_mb[0] <= (22'(row_b) << 1) + (22'(row_b) << 2);
    s15_ea[1] <= 12'(s14_v1a[1]) + (12'(s14_v1a[1]) << 1) + (12'(s14_vca[1]) << 2);
    s15_ma[1] <= (12'(s14_v1a[1]) + 12'(s14_vca[1])) << 2;
    s15_eb[1] <= 22'(s14_v1b[1]) + (22'(s14_v1b[1]) << 1) + (22'(s14_vcb[1]) << 2);
    s15_mb[1] <= (22'(s14_v1b[1]) + 22'(s14_vcb[1])) << 2;
  end

  for (genvar r = 0; r < 2; r++) begin : g_weight
    always_ff @(posedge gclk) begin
      prev_ea[r]  <= s15_ea[r];
      prev_ma[r]  <= s15_ma[r];
      prev2_ea[r] <= prev_ea[r];
      prev_eb[r]  <= s15_eb[r];
      prev_mb[r]  <= s15_mb[r];
      prev2_eb[r] <= prev_eb[r];
    end
  end

  // ==========================================================================
  // Stages 15 to 19: filter
  // ==========================================================================

  // Source and post-CDEF samples of row y-1, delayed to the filter
  logic [19:0] dline [DLINE];

  always_ff @(posedge gclk) begin
    dline[0] <= {s1_l2, s1_l1};
    for (int i = 1; i < DLINE; i++) begin
      dline[i] <= dline[i-1];
    end
  end

  logic        s16_fv;
  logic        s16_ff;
  logic        s16_fl;
  logic [12:0] s16_aw [2];
  logic [23:0] s16_bw [2];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s16_fv <= 1'b0;
      s16_ff <= 1'b0;
      s16_fl <= 1'b0;
    end else begin
      s16_fv <= s15_fv;
      s16_ff <= s15_ff;
      s16_fl <= s15_fl;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_sum
    always_ff @(posedge gclk) begin
      s16_aw[r] <= 13'(prev2_ea[r]) + 13'(prev_ma[r]) + 13'(s15_ea[r]);
      s16_bw[r] <= 24'(prev2_eb[r]) + 24'(prev_mb[r]) + 24'(s15_eb[r]);
    end
  end

  logic        s17_fv;
  logic        s17_ff;
  logic        s17_fl;
  logic [22:0] s17_pr [2];
  logic [23:0] s17_bw [2];
  logic        s18_fv;
  logic        s18_ff;
  logic        s18_fl;
  logic [15:0] s18_f [2];

  // The weights sum to 32, so aw * X = 8192 * X - pr and f = (bw + 256 - pr) >> 9
  for (genvar r = 0; r < 2; r++) begin : g_filter
    always_ff @(posedge gclk) begin
      s17_pr[r]  <= 23'(s16_aw[r]) * 23'(dline[17][9:0]);
      s17_bw[r]  <= s16_bw[r];
      s18_f[r]   <= 16'(($signed(25'(s17_bw[r]) + 25'd256 - 25'(s17_pr[r]))) >>> 9);
    end
  end

  logic        r0_on;
  logic        r1_on;

  assign r0_on = (tail_set <= 4'd9) || (tail_set >= 4'd14);
  assign r1_on = (tail_set <= 4'd13);

  logic               s19_fv;
  logic               s19_ff;
  logic               s19_fl;
  logic signed [15:0] s19_f0;
  logic signed [15:0] s19_f1;
  logic signed [10:0] s19_dd;

  always_ff @(posedge gclk) begin
    s19_f0 <= r0_on ? signed'(s18_f[0]) : 16'sd0;
    s19_f1 <= r1_on ? signed'(s18_f[1]) : 16'sd0;
    s19_dd <= signed'({1'b0, dline[19][19:10]}) - signed'({1'b0, dline[19][9:0]});
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s17_fv <= 1'b0;
      s17_ff <= 1'b0;
      s17_fl <= 1'b0;
      s18_fv <= 1'b0;
      s18_ff <= 1'b0;
      s18_fl <= 1'b0;
      s19_fv <= 1'b0;
      s19_ff <= 1'b0;
      s19_fl <= 1'b0;
    end else begin
      s17_fv <= s16_fv;
      s17_ff <= s16_ff;
      s17_fl <= s16_fl;
      s18_fv <= s17_fv;
      s18_ff <= s17_ff;
      s18_fl <= s17_fl;
      s19_fv <= s18_fv;
      s19_ff <= s18_ff;
      s19_fl <= s18_fl;
    end
  end

  // ==========================================================================
  // Stages 19 to 21: projection sums
  // ==========================================================================

  // Every product is formed from the magnitudes and reduced to a carry-save
  // pair, whose sum the accumulator adds with the sign of the product. The
  // magnitude of v is ~v + 1 for a negative v, so |a| * |b| gains the rows
  // nb * ~a, na * ~b and na * nb, and |v|**2 the row nv * (2 * ~v + 1).
  localparam int ROWS = 18;

  function automatic logic [63:0] carry_save(input logic [31:0] rows [ROWS]);
    logic [31:0] level_in  [ROWS];
    logic [31:0] level_out [ROWS];
    int          count;
    int          next_count;
    level_in = rows;
    count    = ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        next_count = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            level_out[next_count]     = level_in[3*g] ^ level_in[3*g+1] ^ level_in[3*g+2];
            level_out[next_count + 1] = ((level_in[3*g] & level_in[3*g+1])
                                      | (level_in[3*g] & level_in[3*g+2])
                                      | (level_in[3*g+1] & level_in[3*g+2])) << 1;
            next_count = next_count + 2;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (3 * (count / 3) + k < count) begin
            level_out[next_count] = level_in[3 * (count / 3) + k];
            next_count = next_count + 1;
          end
        end
        level_in = level_out;
        count    = next_count;
      end
    end
    return {level_in[1], level_in[0]};
  endfunction

  // Rows of |a| * |b|, where a_mag holds the bits of a inverted when a_neg is set
  function automatic void product_rows(input logic [14:0] a_mag, input logic a_neg,
                                       input logic [14:0] b_mag, input logic b_neg,
                                       input int shift, output logic [31:0] rows [ROWS]);
    for (int i = 0; i < 15; i++) begin
      rows[i] = ({32{b_mag[i]}} & 32'(a_mag)) << (i + shift);
    end
    rows[15] = ({32{b_neg}} & 32'(a_mag)) << shift;
    rows[16] = ({32{a_neg}} & 32'(b_mag)) << shift;
    rows[17] = 32'(a_neg & b_neg) << shift;
  endfunction

  // Rows of |v|**2, cross products once as in square_rows
  function automatic void square_rows_of(input logic [14:0] mag, input logic neg,
                                         input int shift, output logic [31:0] rows [ROWS]);
    for (int i = 0; i < 15; i++) begin
      rows[i] = ({32{mag[i]}} & ((((32'(mag) >> (i + 1)) << 2) | 32'd1) << (2 * i))) << shift;
    end
    rows[15] = ({32{neg}} & 32'({mag, 1'b1})) << shift;
    rows[16] = '0;
    rows[17] = '0;
  endfunction

  logic [14:0] mag0;
  logic [14:0] mag1;
  logic [14:0] magd;
  logic        neg0;
  logic        neg1;
  logic        negd;

  assign neg0 = s19_f0[15];
  assign neg1 = s19_f1[15];
  assign negd = s19_dd[10];
  assign mag0 = s19_f0[14:0] ^ {15{neg0}};
  assign mag1 = s19_f1[14:0] ^ {15{neg1}};
  assign magd = 15'(s19_dd[9:0] ^ {10{negd}});

  // Sums 0 .. 5 are H00, H01, H11, C0, C1, Q; d carries its factor 16 here
  logic [31:0] prod_rows [6][ROWS];

  always_comb begin
    square_rows_of(mag0, neg0, 0, prod_rows[0]);
    product_rows(mag0, neg0, mag1, neg1, 0, prod_rows[1]);
    square_rows_of(mag1, neg1, 0, prod_rows[2]);
    product_rows(mag0, neg0, magd, negd, 4, prod_rows[3]);
    product_rows(mag1, neg1, magd, negd, 4, prod_rows[4]);
    square_rows_of(magd, negd, 8, prod_rows[5]);
  end

  logic [31:0] s20_sum   [6];
  logic [31:0] s20_carry [6];
  logic [5:0]  s20_neg;
  logic        s20_fv;
  logic        s20_ff;
  logic        s20_fl;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 6; k++) begin
      {s20_carry[k], s20_sum[k]} <= carry_save(prod_rows[k]);
    end
    s20_neg <= {1'b0, neg1 ^ negd, neg0 ^ negd, 1'b0, neg0 ^ neg1, 1'b0};
  end

  // Accumulators: 32-bit lower part, upper part a cycle behind. A product
  // stays below 2**31 in magnitude, so the upper part only takes the carries,
  // less 2 for a subtracted product, whose two inverted terms add 2**33 - 2.
  logic [31:0] acc_lo   [6];
  logic [15:0] acc_hi   [6];
  logic [1:0]  s21_cy   [6];
  logic [5:0]  s21_neg;
  logic        s21_fv;
  logic        s21_ff;
  logic        s21_fl;
  logic        s22_fl;
  logic        acc_lo_clk;
  logic        acc_hi_clk;

  lre_cg u_cg_acc_lo (
    .clk         (clk),
    .enable      ((advance & s20_fv) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (acc_lo_clk)
  );

  lre_cg u_cg_acc_hi (
    .clk         (clk),
    .enable      ((advance & s21_fv) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (acc_hi_clk)
  );

  always_ff @(posedge acc_lo_clk) begin
    s21_neg <= s20_neg;
  end

  for (genvar k = 0; k < 6; k++) begin : g_acc
    logic [33:0] lo_sum;

    assign lo_sum = 34'(s20_ff ? 32'd0 : acc_lo[k]) + 34'(s20_sum[k] ^ {32{s20_neg[k]}})
                  + 34'(s20_carry[k] ^ {32{s20_neg[k]}}) + 34'({s20_neg[k], 1'b0});

    always_ff @(posedge acc_lo_clk) begin
      acc_lo[k] <= lo_sum[31:0];
      s21_cy[k] <= lo_sum[33:32];
    end

    always_ff @(posedge acc_hi_clk) begin
      acc_hi[k] <= (s21_ff ? 16'd0 : acc_hi[k]) + 16'(s21_cy[k]) - {14'd0, s21_neg[k], 1'b0};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s20_fv <= 1'b0;
      s20_ff <= 1'b0;
      s20_fl <= 1'b0;
      s21_fv <= 1'b0;
      s21_ff <= 1'b0;
      s21_fl <= 1'b0;
      s22_fl <= 1'b0;
    end else begin
      s20_fv <= s19_fv;
      s20_ff <= s19_ff;
      s20_fl <= s19_fl;
      s21_fv <= s20_fv;
      s21_ff <= s20_ff;
      s21_fl <= s20_fl;
      s22_fl <= s21_fl;
    end
  end

  // ==========================================================================
  // Solution and error
  // ==========================================================================

  typedef enum logic [3:0] {
    SV_IDLE,
    SV_ABS,
    SV_SHIFT_CALC,
    SV_SHIFT,
    SV_STEP,
    SV_RUN,
    SV_DIV_REQ,
    SV_DIV_WAIT,
    SV_OUT
  } solve_state_t;

  solve_state_t       sv_state;
  logic               snap_take;
  logic [47:0]        snap [6];
  logic [3:0]         sv_set;
  logic [DESC_W-1:0]  sv_desc;
  logic [2:0]         sv_index;
  logic [47:0]        sv_mag;
  logic [5:0]         sv_shift;
  logic signed [15:0] sv_h [5];
  logic [3:0]         sv_pc;
  logic signed [31:0] sv_det;
  logic signed [7:0]  sv_xq0;
  logic signed [7:0]  sv_xq1;
  logic signed [16:0] sv_k0;
  logic signed [16:0] sv_k01;
  logic signed [16:0] sv_k1;
  logic               sv_flag;
  logic [31:0]        sv_err;
  logic               sv_div_to1;

  assign snap_stall = s22_fl & (sv_state != SV_IDLE);
  assign snap_take  = s22_fl & advance;

  // Sums 0 .. 5 are H00, H01, H11, C0, C1, Q
  logic snap_clk;

  lre_cg u_cg_snap (
    .clk         (clk),
    .enable      (snap_take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int k = 0; k < 6; k++) begin
      snap[k] <= {acc_hi[k], acc_lo[k]};
    end
    sv_set  <= tail_set;
    sv_desc <= tail_desc;
  end

  // Normalization shift
  logic [47:0] sel_sum;
  logic [47:0] sel_mag;
  logic [5:0]  mag_len;
  logic [15:0] sel_shifted;

  // One sum mux serves the shift and the error program
  logic [2:0] snap_index;

  always_comb begin
    if (sv_state == SV_ABS || sv_state == SV_SHIFT) begin
      snap_index = sv_index;
    end else begin
      case (sv_pc)
        4'd9:    snap_index = 3'd5;
        4'd10:   snap_index = 3'd3;
        4'd11:   snap_index = 3'd4;
        4'd12:   snap_index = 3'd0;
        4'd13:   snap_index = 3'd1;
        default: snap_index = 3'd2;
      endcase
    end
  end

  assign sel_sum     = snap[snap_index];
  assign sel_mag     = sel_sum[47] ? 48'(-sel_sum) : sel_sum;
  assign sel_shifted = 16'($signed(sel_sum) >>> sv_shift);

  always_comb begin
    mag_len = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (sv_mag[i]) begin
        mag_len = 6'(i + 1);
      end
    end
  end

  // Serial multiplier: acc += k * v over the 17 bits of k, then a carry flush
  logic               eng_start;
  logic               eng_clear;
  logic signed [16:0] eng_k;
  logic [63:0]        eng_v;
  logic [16:0]        eng_kreg;
  logic [63:0]        eng_vreg;
  logic [4:0]         eng_count;
  logic [31:0]        eng_lo;
  logic [31:0]        eng_hi;
  logic               eng_carry;
  logic [63:0]        eng_addend;
  logic               eng_cin;
  logic [32:0]        eng_lo_sum;
  logic               eng_done;
  logic [63:0]        eng_acc;

  assign eng_cin    = eng_kreg[0] & (eng_count == 5'd16);
  assign eng_addend = (eng_count >= 5'd17 || !eng_kreg[0]) ? 64'd0
                    : (eng_cin ? ~eng_vreg : eng_vreg);
  assign eng_lo_sum = {1'b0, eng_lo} + {1'b0, eng_addend[31:0]} + 33'(eng_cin);
  assign eng_done   = (sv_state == SV_RUN) && (eng_count == 5'd18);
  assign eng_acc    = {eng_hi, eng_lo};

  always_ff @(posedge clk) begin
    if (eng_start) begin
      eng_kreg  <= eng_k;
      eng_vreg  <= eng_v;
      eng_count <= '0;
      eng_carry <= 1'b0;
      if (eng_clear) begin
        eng_lo <= '0;
        eng_hi <= '0;
      end
    end else if (sv_state == SV_RUN) begin
      eng_lo    <= eng_lo_sum[31:0];
      eng_carry <= eng_lo_sum[32];
      eng_hi    <= eng_hi + eng_addend[63:32] + 32'(eng_carry);
      eng_kreg  <= {eng_kreg[16], eng_kreg[16:1]};
      eng_vreg  <= eng_vreg << 1;
      eng_count <= eng_count + 5'd1;
    end
  end

  // Program: 0-5 determinant and numerators, 6-8 coefficient products,
  // 9-14 error terms
  logic two_var;
  logic one_var0;

  assign two_var  = (sv_set <= 4'd9);
  assign one_var0 = (sv_set >= 4'd14);

  function automatic logic [63:0] sext16(input logic signed [15:0] value);
    return 64'(value);
  endfunction

  function automatic logic [63:0] sext48(input logic [47:0] value);
    return 64'($signed(value));
  endfunction

  always_comb begin
    eng_k     = '0;
    eng_v     = '0;
    eng_clear = 1'b0;
    case (sv_pc)
      4'd0: begin
        eng_k = 17'(sv_h[2]);
        eng_v = sext16(sv_h[0]);
        eng_clear = 1'b1;
      end
      4'd1: begin
        eng_k = -17'(sv_h[1]);
        eng_v = sext16(sv_h[1]);
      end
      4'd2: begin
        eng_k = 17'(sv_h[2]);
        eng_v = sext16(sv_h[3]);
        eng_clear = 1'b1;
      end
      4'd3: begin
        eng_k = -17'(sv_h[1]);
        eng_v = sext16(sv_h[4]);
      end
      4'd4: begin
        eng_k = 17'(sv_h[0]);
        eng_v = sext16(sv_h[4]);
        eng_clear = 1'b1;
      end
      4'd5: begin
        eng_k = -17'(sv_h[1]);
        eng_v = sext16(sv_h[3]);
      end
      4'd6: begin
        eng_k = 17'(sv_xq0);
        eng_v = 64'(sv_xq0);
        eng_clear = 1'b1;
      end
      4'd7: begin
        eng_k = 17'(sv_xq1) <<< 1;
        eng_v = 64'(sv_xq0);
        eng_clear = 1'b1;
      end
      4'd8: begin
        eng_k = 17'(sv_xq1);
        eng_v = 64'(sv_xq1);
        eng_clear = 1'b1;
      end
      4'd9: begin
        eng_k = 17'sd16384;
        eng_v = sext48(sel_sum);
        eng_clear = 1'b1;
      end
      4'd10: begin
        eng_k = -(17'(sv_xq0) <<< 8);
        eng_v = sext48(sel_sum);
      end
      4'd11: begin
        eng_k = -(17'(sv_xq1) <<< 8);
        eng_v = sext48(sel_sum);
      end
      4'd12: begin
        eng_k = sv_k0;
        eng_v = sext48(sel_sum);
      end
      4'd13: begin
        eng_k = sv_k01;
        eng_v = sext48(sel_sum);
      end
      default: begin
        eng_k = sv_k1;
        eng_v = sext48(sel_sum);
      end
    endcase
  end

  // Quotient clamped to the coefficient range
  logic signed [7:0] quo_clamped;

  always_comb begin
    if ($signed(div_quo) > 32'sd127) begin
      quo_clamped = 8'sd127;
    end else if ($signed(div_quo) < -32'sd128) begin
      quo_clamped = -8'sd128;
    end else begin
      quo_clamped = div_quo[7:0];
    end
  end

  logic signed [63:0] err_shifted;

  assign err_shifted = $signed(eng_acc) >>> 22;
  assign eng_start   = (sv_state == SV_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_state     <= SV_IDLE;
      div_req      <= 1'b0;
      sg_out_valid <= 1'b0;
    end else begin
      case (sv_state)
        SV_IDLE: begin
          if (snap_take) begin
            sv_state <= SV_ABS;
            sv_index <= '0;
            sv_mag   <= '0;
          end
        end
        SV_ABS: begin
          sv_mag   <= sv_mag | sel_mag;
          sv_index <= sv_index + 3'd1;
          if (sv_index == 3'd4) begin
            sv_state <= SV_SHIFT_CALC;
          end
        end
        SV_SHIFT_CALC: begin
          sv_shift <= (mag_len > 6'd15) ? mag_len - 6'd15 : 6'd0;
          sv_index <= '0;
          sv_state <= SV_SHIFT;
        end
        SV_SHIFT: begin
          sv_h[sv_index] <= sel_shifted;
          sv_index       <= sv_index + 3'd1;
          if (sv_index == 3'd4) begin
            sv_flag <= 1'b0;
            sv_xq0  <= '0;
            sv_xq1  <= '0;
            if (two_var) begin
              sv_pc    <= 4'd0;
              sv_state <= SV_STEP;
            end else begin
              sv_state <= SV_DIV_REQ;
              sv_pc    <= 4'd6;
            end
          end
        end
        SV_STEP: begin
          sv_state <= SV_RUN;
        end
        SV_RUN: begin
          if (eng_done) begin
            sv_pc    <= sv_pc + 4'd1;
            sv_state <= SV_STEP;
            case (sv_pc)
              4'd1: begin
                sv_det <= eng_lo;
                if ($signed(eng_acc) <= 64'sd0) begin
                  sv_flag <= 1'b1;
                  sv_pc   <= 4'd6;
                end
              end
              4'd3, 4'd5: begin
                sv_state <= SV_DIV_REQ;
              end
              4'd6: begin
                sv_k0 <= eng_lo[16:0];
              end
              4'd7: begin
                sv_k01 <= eng_lo[16:0];
              end
              4'd8: begin
                sv_k1 <= eng_lo[16:0];
              end
              4'd14: begin
                sv_state <= SV_OUT;
                sg_out_valid <= 1'b1;
                if (err_shifted < 64'sd0) begin
                  sv_err <= '0;
                end else if (err_shifted > 64'sh0_ffff_ffff) begin
                  sv_err <= '1;
                end else begin
                  sv_err <= err_shifted[31:0];
                end
              end
              default: begin
              end
            endcase
          end
        end
        SV_DIV_REQ: begin
          if (!two_var && !div_req && $signed(div_den) <= 32'sd0) begin
            sv_flag  <= 1'b1;
            sv_state <= SV_STEP;
          end else begin
            div_req <= 1'b1;
            if (div_req && div_gnt) begin
              div_req  <= 1'b0;
              sv_state <= SV_DIV_WAIT;
            end
          end
        end
        SV_DIV_WAIT: begin
          if (div_done) begin
            if (div_zero) begin
              sv_flag <= 1'b1;
            end
            if (sv_div_to1) begin
              sv_xq1 <= quo_clamped;
            end else begin
              sv_xq0 <= quo_clamped;
            end
            sv_state <= SV_STEP;
          end
        end
        default: begin
          if (sg_out_ready) begin
            sg_out_valid <= 1'b0;
            sv_state     <= SV_IDLE;
          end
        end
      endcase
    end
  end

  // Division operands: the numerator is held by the engine while it waits
  always_comb begin
    if (two_var) begin
      div_num    = {eng_acc[40:0], 7'd0};
      div_den    = sv_det;
      sv_div_to1 = (sv_pc == 4'd6);
    end else if (one_var0) begin
      div_num    = 48'(sv_h[3]) <<< 7;
      div_den    = 32'(sv_h[0]);
      sv_div_to1 = 1'b0;
    end else begin
      div_num    = 48'(sv_h[4]) <<< 7;
      div_den    = 32'(sv_h[2]);
      sv_div_to1 = 1'b1;
    end
  end

  assign sg_out_desc = sv_desc;
  assign sg_out_set  = sv_set;
  assign sg_out_xq0  = sv_xq0;
  assign sg_out_xq1  = sv_xq1;
  assign sg_out_err  = sv_err;
  assign sg_out_flag = sv_flag;

endmodule
