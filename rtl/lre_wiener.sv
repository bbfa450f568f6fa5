// ----------------------------------------------------------------------------
// lre_wiener.sv : Wiener solver, contraction to back substitution
// ----------------------------------------------------------------------------

module lre_wiener
  import lre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 wn_start,
  input  logic [DESC_W-1:0]    wn_desc,
  output logic                 wn_release,
  output logic                 wn_rd_en,
  output logic [3:0]           wn_rd_bank,
  output logic [5:0]           wn_rd_word,
  input  logic [63:0]          wn_rd_data,

  output logic                 div_req,
  output logic [DIV_NUM_W-1:0] div_num,
  output logic [DIV_DEN_W-1:0] div_den,
  input  logic                 div_gnt,
  input  logic                 div_done,
  input  logic [31:0]          div_quo,
  // Every division has a positive pivot as divisor, so the flag never rises
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 div_zero,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 wn_out_valid,
  input  logic                 wn_out_ready,
  output logic [DESC_W-1:0]    wn_out_desc,
  output logic [63:0]          wn_out_hz,
  output logic [63:0]          wn_out_vt,
  output logic [5:0]           wn_out_flags
);

  // ==========================================================================
  // Types and tables
  // ==========================================================================

  typedef enum logic [4:0] {
    S_IDLE,
    S_INIT,
    S_CONTRACT,
    S_CDRAIN,
    S_COMBINE,
    S_MAG,
    S_SHIFT,
    S_NORM,
    S_DRAIN,
    S_PIVOT,
    S_FDIV,
    S_FWAIT,
    S_UPDATE,
    S_BNUM,
    S_BDIV,
    S_BWAIT,
    S_COMMIT,
    S_DONE
  } state_t;

  // Addend sources of the accumulator
  localparam logic [1:0] SRC_PROD   = 2'd0;
  localparam logic [1:0] SRC_SCALED = 2'd1;
  localparam logic [1:0] SRC_STORE  = 2'd2;
  localparam logic [1:0] SRC_NORM   = 2'd3;

  // Store slots: folded B'[p][q] for p <= q in 0..9, A'[p] in 10..13. The
  // centre group always takes group code 3, also in chroma.
  localparam logic [3:0] SLOT_CENTRE = 4'd9;
  localparam logic [3:0] SLOT_A      = 4'd10;
  localparam logic [3:0] SLOT_LAST   = 4'd13;

  typedef struct packed {
    logic       wr_store;
    logic [3:0] wr_slot;
    logic       wr_kr;
    logic       norm;
    logic [1:0] row;
    logic [1:0] col;
    logic       mag;
  } write_t;

  typedef struct packed {
    logic       clear;
    logic [1:0] src;
    logic       neg;
    logic       absolute;
    logic [2:0] shift;
    write_t     write;
  } cmd_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [3:0]  slot;
    logic [23:0] coef;
  } tag_t;

  function automatic logic [3:0] slot_of(input logic [1:0] p, input logic [1:0] q);
    logic [3:0] slot;
    case ({p, q})
      4'b00_00: slot = 4'd0;
      4'b00_01: slot = 4'd1;
      4'b00_10: slot = 4'd2;
      4'b00_11: slot = 4'd3;
      4'b01_01: slot = 4'd4;
      4'b01_10: slot = 4'd5;
      4'b01_11: slot = 4'd6;
      4'b10_10: slot = 4'd7;
      4'b10_11: slot = 4'd8;
      default:  slot = SLOT_CENTRE;
    endcase
    return slot;
  endfunction

  // Luma square slot of x[m] * x[m], as {entry, lane}
  function automatic logic [10:0] square_slot(input logic [5:0] m);
    logic [10:0] slot;
    if (m == 6'd0) begin
      slot = {6'd33, 5'd19};
    end else if (m <= 6'd24) begin
      slot = {6'd0, m[4:0]};
    end else if (m <= 6'd34) begin
      slot = {6'd11, 5'(m - 6'd10)};
    end else if (m <= 6'd44) begin
      slot = {6'd22, 5'(m - 6'd20)};
    end else begin
      slot = {6'd33, 5'(m - 6'd30)};
    end
    return slot;
  endfunction

  // Luma cross slot of x[m] * s, as {entry, lane}
  function automatic logic [10:0] cross_slot(input logic [5:0] m);
    logic [10:0] slot;
    if (m == 6'd0) begin
      slot = {6'd44, 5'd9};
    end else if (m <= 6'd5) begin
      slot = {6'd33, 5'(m + 6'd19)};
    end else if (m <= 6'd10) begin
      slot = {6'd44, 5'(m + 6'd9)};
    end else if (m <= 6'd24) begin
      slot = {6'd11, 5'(m - 6'd10)};
    end else if (m <= 6'd34) begin
      slot = {6'd22, 5'(m - 6'd20)};
    end else if (m <= 6'd44) begin
      slot = {6'd33, 5'(m - 6'd30)};
    end else begin
      slot = {6'd44, 5'(m - 6'd40)};
    end
    return slot;
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] value);
    logic signed [31:0] result;
    if (value > 64'sh0000_0000_7fff_ffff) begin
      result = 32'sh7fff_ffff;
    end else if (value < -64'sh0000_0000_8000_0000) begin
      result = -32'sh8000_0000;
    end else begin
      result = value[31:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Job control
  // ==========================================================================

  state_t             state;
  state_t             resume;
  logic               pending;
  logic [DESC_W-1:0]  pending_desc;
  logic [DESC_W-1:0]  job_desc;
  logic               take;
  logic               pipe_busy;
  logic [2:0]         step;
  logic               dir;
  logic [1:0]         k;
  logic [1:0]         i;
  logic [1:0]         j;
  logic               phase;
  logic [3:0]         val;
  logic [1:0]         term;
  logic               gen_last;
  logic               singular;

  logic               luma;
  logic [2:0]         side_last;
  logic [1:0]         centre;
  logic [5:0]         q_size;
  logic [5:0]         q_half;
  logic [1:0]         free_n;
  logic [1:0]         free_last;
  logic [3:0]         val_last;

  assign luma      = desc_plane(job_desc) == PLANE_Y;
  assign side_last = luma ? 3'd6 : 3'd4;
  assign centre    = luma ? 2'd3 : 2'd2;
  assign q_size    = luma ? 6'd49 : 6'd25;
  assign q_half    = luma ? 6'd24 : 6'd12;
  assign free_n    = luma ? 2'd3 : 2'd2;
  assign free_last = luma ? 2'd2 : 2'd1;
  assign val_last  = luma ? 4'd8 : 4'd4;
  assign dir       = step[0];

  assign take = state == S_IDLE && (wn_start || pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b0;
    end else if (wn_start) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wn_start && state != S_IDLE) begin
      pending_desc <= wn_desc;
    end
    if (take) begin
      job_desc <= pending ? pending_desc : wn_desc;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic working;
  logic gclk;

  assign working = state != S_IDLE && state != S_DONE;

  lre_cg u_cg (
    .clk         (clk),
    .enable      (working || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Taps and flags
  // ==========================================================================

  logic signed [6:0] hz_u [3];
  logic signed [6:0] vt_u [3];
  logic signed [8:0] hz_c;
  logic signed [8:0] vt_c;
  logic signed [6:0] new_u [3];
  logic signed [8:0] new_c;
  logic signed [8:0] new_sum;
  logic        [5:0] flags;

  assign new_sum = 9'(new_u[0]) + 9'(new_u[1]) + (luma ? 9'(new_u[2]) : 9'sd0);
  assign new_c   = 9'sd128 - (new_sum <<< 1);

  always_ff @(posedge gclk) begin
    if (state == S_INIT) begin
      flags <= '0;
      if (luma) begin
        hz_u <= '{7'sd3, -7'sd7, 7'sd15};
        vt_u <= '{7'sd3, -7'sd7, 7'sd15};
        hz_c <= 9'sd106;
        vt_c <= 9'sd106;
      end else begin
        hz_u <= '{-7'sd7, 7'sd15, 7'sd0};
        vt_u <= '{-7'sd7, 7'sd15, 7'sd0};
        hz_c <= 9'sd112;
        vt_c <= 9'sd112;
      end
    end
    if (state == S_PIVOT && singular) begin
      flags[step] <= 1'b1;
    end
    if (state == S_COMMIT && !flags[step]) begin
      if (dir) begin
        vt_u <= new_u;
        vt_c <= new_c;
      end else begin
        hz_u <= new_u;
        hz_c <= new_c;
      end
    end
  end

  // Taps of the other direction weigh the contraction
  function automatic logic signed [8:0] other_tap(input logic [2:0] index);
    logic [2:0]        group;
    logic signed [8:0] tap;
    group = (index <= 3'(centre)) ? index : side_last - index;
    if (group == 3'(centre)) begin
      tap = dir ? hz_c : vt_c;
    end else begin
      tap = 9'(dir ? hz_u[group[1:0]] : vt_u[group[1:0]]);
    end
    return tap;
  endfunction

  // ==========================================================================
  // Contraction sequence
  // ==========================================================================

  // Every stored sum is read once per step. The loop visits the sums of one
  // folded target in a row, so a single running accumulator forms it.
  logic [3:0] gen_slot;
  logic [2:0] gen_i1;
  logic       gen_s1;
  logic [2:0] gen_i2;
  logic       gen_s2;
  logic [1:0] gen_p;
  logic [1:0] gen_q;
  logic       gen_m;
  logic       gen_last1;
  logic       gen_last2;
  logic       gen_first;
  logic       gen_same;
  logic [3:0] gen_next_slot;

  always_comb begin
    gen_m = gen_slot >= SLOT_A;
    case (gen_slot)
      4'd0:    {gen_p, gen_q} = {2'd0, 2'd0};
      4'd1:    {gen_p, gen_q} = {2'd0, 2'd1};
      4'd2:    {gen_p, gen_q} = {2'd0, 2'd2};
      4'd3:    {gen_p, gen_q} = {2'd0, 2'd3};
      4'd4:    {gen_p, gen_q} = {2'd1, 2'd1};
      4'd5:    {gen_p, gen_q} = {2'd1, 2'd2};
      4'd6:    {gen_p, gen_q} = {2'd1, 2'd3};
      4'd7:    {gen_p, gen_q} = {2'd2, 2'd2};
      4'd8:    {gen_p, gen_q} = {2'd2, 2'd3};
      4'd9:    {gen_p, gen_q} = {2'd3, 2'd3};
      4'd10:   {gen_p, gen_q} = {2'd0, 2'd0};
      4'd11:   {gen_p, gen_q} = {2'd1, 2'd1};
      4'd12:   {gen_p, gen_q} = {2'd2, 2'd2};
      default: {gen_p, gen_q} = {2'd3, 2'd3};
    endcase
  end

  assign gen_last1 = gen_i1 == side_last && gen_s1 == (gen_p != 2'd3);
  assign gen_last2 = gen_i2 == side_last && gen_s2 == (gen_q != 2'd3);
  assign gen_last  = gen_m ? gen_last1 : gen_last1 && gen_last2;
  assign gen_first = gen_i1 == 3'd0 && !gen_s1 && gen_i2 == 3'd0 && !gen_s2;
  assign gen_same  = gen_i1 == gen_i2 && gen_s1 == gen_s2;

  // Chroma has no group 2, so its slots are skipped
  always_comb begin
    gen_next_slot = gen_slot + 4'd1;
    if (!luma) begin
      case (gen_slot)
        4'd1:    gen_next_slot = 4'd3;
        4'd4:    gen_next_slot = 4'd6;
        4'd6:    gen_next_slot = 4'd9;
        4'd11:   gen_next_slot = 4'd13;
        default: gen_next_slot = gen_slot + 4'd1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_slot <= '0;
      gen_i1   <= '0;
      gen_s1   <= 1'b0;
      gen_i2   <= '0;
      gen_s2   <= 1'b0;
    end else if (state == S_CONTRACT) begin
      if (gen_last) begin
        gen_slot <= gen_slot == SLOT_LAST ? 4'd0 : gen_next_slot;
        gen_i1   <= '0;
        gen_s1   <= 1'b0;
        gen_i2   <= '0;
        gen_s2   <= 1'b0;
      end else if (gen_m || gen_last2) begin
        if (!gen_s1 && gen_p != 2'd3) begin
          gen_s1 <= 1'b1;
        end else begin
          gen_i1 <= gen_i1 + 3'd1;
          gen_s1 <= 1'b0;
        end
        if (gen_p == gen_q && !gen_m) begin
          if (!gen_s1 && gen_p != 2'd3) begin
            gen_i2 <= gen_i1;
            gen_s2 <= 1'b1;
          end else begin
            gen_i2 <= gen_i1 + 3'd1;
            gen_s2 <= 1'b0;
          end
        end else begin
          gen_i2 <= '0;
          gen_s2 <= 1'b0;
        end
      end else begin
        if (!gen_s2 && gen_q != 2'd3) begin
          gen_s2 <= 1'b1;
        end else begin
          gen_i2 <= gen_i2 + 3'd1;
          gen_s2 <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Sum address pipeline
  // ==========================================================================

  logic x1_valid;
  logic x2_valid;
  logic x3_valid;
  logic d1_valid;
  logic d2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      wn_rd_en <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      x1_valid <= state == S_CONTRACT;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      wn_rd_en <= x3_valid;
      d1_valid <= wn_rd_en;
      d2_valid <= d1_valid;
    end
  end

  // Cell (row, column) of the window and its taps
  tag_t              x1_tag;
  logic              x1_m;
  logic              x1_diag;
  logic              x1_double;
  logic [2:0]        x1_i1;
  logic [2:0]        x1_j1;
  logic [2:0]        x1_i2;
  logic [2:0]        x1_j2;
  logic signed [8:0] x1_t1;
  logic signed [8:0] x1_t2;

  function automatic logic [2:0] column(input logic [1:0] group, input logic side);
    logic [2:0] col;
    if (group == 2'd3) begin
      col = 3'(centre);
    end else if (side) begin
      col = side_last - 3'(group);
    end else begin
      col = 3'(group);
    end
    return col;
  endfunction

  always_ff @(posedge gclk) begin
    x1_tag    <= '{first: gen_first, last: gen_last, slot: gen_slot, coef: '0};
    x1_m      <= gen_m;
    x1_diag   <= !gen_m && gen_p == gen_q && gen_same;
    x1_double <= !gen_m && gen_p == gen_q && !gen_same;
    x1_i1     <= gen_i1;
    x1_j1     <= column(gen_p, gen_s1);
    x1_i2     <= gen_i2;
    x1_j2     <= column(gen_q, gen_s2);
    x1_t1     <= other_tap(gen_i1);
    x1_t2     <= gen_m ? 9'sd1 : other_tap(gen_i2);
  end

  // Sum indices and coefficient
  tag_t              x2_tag;
  logic              x2_m;
  logic              x2_diag;
  logic [5:0]        x2_a;
  logic [5:0]        x2_b;
  logic signed [17:0] x2_product;

  function automatic logic [5:0] window_index(input logic [2:0] row, input logic [2:0] col);
    logic [2:0] major;
    logic [2:0] minor;
    major = dir ? col : row;
    minor = dir ? row : col;
    return luma ? 6'(major) * 6'd7 + 6'(minor) : 6'(major) * 6'd5 + 6'(minor);
  endfunction

  assign x2_product = x1_t1 * x1_t2;

  always_ff @(posedge gclk) begin
    x2_tag      <= x1_tag;
    x2_tag.coef <= x1_double ? 24'(x2_product) <<< 1 : 24'(x2_product);
    x2_m        <= x1_m;
    x2_diag     <= x1_diag;
    x2_a        <= window_index(x1_i1, x1_j1);
    x2_b        <= window_index(x1_i2, x1_j2);
  end

  // Lane and entry of the sum (section 4.3)
  tag_t       x3_tag;
  logic [4:0] x3_lane;
  logic       x3_table;
  logic [5:0] x3_entry;
  logic [5:0] x3_head;
  logic [6:0] x3_offset;
  logic [5:0] x3_dist;

  assign x3_offset = 7'(x2_b) - 7'(x2_a);
  assign x3_dist   = x3_offset[6] ? 6'(x3_offset) + q_size : 6'(x3_offset);

  always_ff @(posedge gclk) begin
    x3_tag   <= x2_tag;
    x3_table <= x2_m || x2_diag;
    x3_head  <= x2_a;
    x3_lane  <= 5'(x3_dist);
    x3_entry <= '0;
    if (x2_m) begin
      if (luma) begin
        {x3_entry, x3_lane} <= cross_slot(x2_a);
      end else begin
        x3_entry <= x2_a >= 6'd14 ? x2_a - 6'd14 : x2_a + 6'd11;
        x3_lane  <= 5'd14;
      end
    end else if (x2_diag) begin
      if (luma) begin
        {x3_entry, x3_lane} <= square_slot(x2_a);
      end else begin
        x3_entry <= x2_a >= 6'd13 ? x2_a - 6'd13 : x2_a + 6'd12;
        x3_lane  <= 5'd13;
      end
    end else if (x3_dist > q_half) begin
      x3_head <= x2_b;
      x3_lane <= 5'(q_size - x3_dist);
    end
  end

  // Bank read
  tag_t       x4_tag;
  tag_t       d1_tag;
  tag_t       d2_tag;
  logic       x4_high;
  logic       d1_high;
  logic       d2_high;
  logic [4:0] x3_lane_index;
  logic [5:0] x3_rotate_entry;

  assign x3_lane_index   = x3_lane - 5'd1;
  assign x3_rotate_entry = luma ? x3_head + 6'd1 + 6'(x3_head >= 6'd10) + 6'(x3_head >= 6'd20)
                                  + 6'(x3_head >= 6'd30) + 6'(x3_head >= 6'd40)
                                : x3_head;

  always_ff @(posedge gclk) begin
    wn_rd_bank <= x3_lane_index[4:1];
    wn_rd_word <= x3_table ? x3_entry : x3_rotate_entry;
    x4_tag     <= x3_tag;
    x4_high    <= x3_lane_index[0];
    d1_tag     <= x4_tag;
    d1_high    <= x4_high;
    d2_tag     <= d1_tag;
    d2_high    <= d1_high;
  end

  // ==========================================================================
  // Pass issue
  // ==========================================================================

  logic               issue_valid;
  cmd_t               issue_cmd;
  logic [3:0]         issue_slot;
  logic signed [31:0] issue_a;
  logic signed [23:0] issue_b;
  logic [1:0]         val_p;
  logic [1:0]         val_q;
  logic               val_r;
  logic [3:0]         val_slot;
  logic signed [31:0] coef_k [3][3];
  logic signed [31:0] coef_r [3];
  logic signed [23:0] diag1;
  logic signed [23:0] diag2;
  logic signed [23:0] factor;
  logic signed [63:0] acc;
  logic [1:0]         j_col;

  function automatic logic signed [31:0] kr_read(input logic [1:0] row, input logic [1:0] col);
    return col == 2'd3 ? coef_r[row] : coef_k[row][col];
  endfunction

  // Values formed after contraction: the K[p][q] with p <= q, then r[p]
  always_comb begin
    val_r = 1'b0;
    val_p = 2'd0;
    val_q = 2'd0;
    if (luma) begin
      case (val)
        4'd0:    {val_p, val_q} = {2'd0, 2'd0};
        4'd1:    {val_p, val_q} = {2'd0, 2'd1};
        4'd2:    {val_p, val_q} = {2'd0, 2'd2};
        4'd3:    {val_p, val_q} = {2'd1, 2'd1};
        4'd4:    {val_p, val_q} = {2'd1, 2'd2};
        4'd5:    {val_p, val_q} = {2'd2, 2'd2};
        default: {val_r, val_p} = {1'b1, 2'(val - 4'd6)};
      endcase
    end else begin
      case (val)
        4'd0:    {val_p, val_q} = {2'd0, 2'd0};
        4'd1:    {val_p, val_q} = {2'd0, 2'd1};
        4'd2:    {val_p, val_q} = {2'd1, 2'd1};
        default: {val_r, val_p} = {1'b1, 2'(val - 4'd3)};
      endcase
    end
    val_slot = val_r ? SLOT_A + 4'(val_p) : slot_of(val_p, val_q);
  end

  assign j_col = j == free_n ? 2'd3 : j;

  // Combine terms scale the store words by the left shift codes 0, 1, 2, 7,
  // 8, 14 and 15. The update and back substitution passes load their base
  // value through the multiplier with a factor of one.
  always_comb begin
    issue_valid = 1'b0;
    issue_cmd   = '0;
    issue_slot  = '0;
    issue_a     = '0;
    issue_b     = 24'sd1;
    case (state)
      S_COMBINE: begin
        issue_valid              = 1'b1;
        issue_cmd.clear          = term == 2'd0;
        issue_cmd.src            = SRC_STORE;
        issue_cmd.neg            = term == 2'd1 || term == 2'd2;
        issue_cmd.write.wr_store = term == 2'd3;
        issue_cmd.write.wr_slot  = val_slot;
        if (val_r) begin
          case (term)
            2'd0:    {issue_slot, issue_cmd.shift} = {val_slot, 3'd5};
            2'd1:    {issue_slot, issue_cmd.shift} = {SLOT_LAST, 3'd6};
            2'd2:    {issue_slot, issue_cmd.shift} = {slot_of(val_p, 2'd3), 3'd3};
            default: {issue_slot, issue_cmd.shift} = {SLOT_CENTRE, 3'd4};
          endcase
        end else begin
          case (term)
            2'd0:    {issue_slot, issue_cmd.shift} = {val_slot, 3'd0};
            2'd1:    {issue_slot, issue_cmd.shift} = {slot_of(val_p, 2'd3), 3'd1};
            2'd2:    {issue_slot, issue_cmd.shift} = {slot_of(val_q, 2'd3), 3'd1};
            default: {issue_slot, issue_cmd.shift} = {SLOT_CENTRE, 3'd2};
          endcase
        end
      end
      S_MAG: begin
        issue_valid         = 1'b1;
        issue_cmd.clear     = 1'b1;
        issue_cmd.src       = SRC_STORE;
        issue_cmd.absolute  = 1'b1;
        issue_slot          = val_slot;
        issue_cmd.write.mag = 1'b1;
      end
      S_NORM: begin
        issue_valid           = 1'b1;
        issue_cmd.clear       = 1'b1;
        issue_cmd.src         = SRC_NORM;
        issue_slot            = val_slot;
        issue_cmd.write.wr_kr = 1'b1;
        issue_cmd.write.norm  = 1'b1;
        issue_cmd.write.row   = val_p;
        issue_cmd.write.col   = val_r ? 2'd3 : val_q;
      end
      S_UPDATE: begin
        issue_valid = 1'b1;
        if (!phase) begin
          issue_cmd.clear = 1'b1;
          issue_a         = kr_read(i, j_col);
        end else begin
          issue_cmd.src         = SRC_SCALED;
          issue_cmd.neg         = 1'b1;
          issue_cmd.write.wr_kr = 1'b1;
          issue_cmd.write.row   = i;
          issue_cmd.write.col   = j_col;
          issue_a               = kr_read(k, j_col);
          issue_b               = factor;
        end
      end
      S_BNUM: begin
        issue_valid = 1'b1;
        if (!phase) begin
          issue_cmd.clear = 1'b1;
          issue_a         = coef_r[k];
        end else begin
          issue_cmd.neg = 1'b1;
          issue_a       = coef_k[k][j];
          issue_b       = 24'(new_u[j]);
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Multiplier and accumulator
  // ==========================================================================

  logic r_valid;
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic p_valid;
  logic a_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid  <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      p_valid  <= 1'b0;
      a_valid  <= 1'b0;
    end else begin
      r_valid  <= d2_valid || issue_valid;
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      p_valid  <= m3_valid;
      a_valid  <= p_valid;
    end
  end

  assign pipe_busy = x1_valid || x2_valid || x3_valid || wn_rd_en || d1_valid || d2_valid
                  || r_valid || m1_valid || m2_valid || m3_valid || p_valid || a_valid;

  // Operands, from the banks during contraction
  cmd_t               r_cmd;
  logic [3:0]         r_slot;
  logic signed [31:0] r_a;
  logic signed [23:0] r_b;

  always_ff @(posedge gclk) begin
    if (d2_valid) begin
      r_a                  <= d2_high ? wn_rd_data[63:32] : wn_rd_data[31:0];
      r_b                  <= d2_tag.coef;
      r_cmd                <= '0;
      r_slot               <= '0;
      r_cmd.clear          <= d2_tag.first;
      r_cmd.write.wr_store <= d2_tag.last;
      r_cmd.write.wr_slot  <= d2_tag.slot;
    end else begin
      r_a    <= issue_a;
      r_b    <= issue_b;
      r_cmd  <= issue_cmd;
      r_slot <= issue_slot;
    end
  end

  // Partial products, 16 x 12 bits each
  cmd_t               m1_cmd;
  logic [3:0]         m1_slot;
  logic        [27:0] m1_ll;
  logic signed [27:0] m1_lh;
  logic signed [27:0] m1_hl;
  logic signed [27:0] m1_hh;

  always_ff @(posedge gclk) begin
    m1_cmd  <= r_cmd;
    m1_slot <= r_slot;
    m1_ll   <= r_a[15:0] * r_b[11:0];
    m1_lh   <= $signed({1'b0, r_a[15:0]}) * $signed(r_b[23:12]);
    m1_hl   <= $signed(r_a[31:16]) * $signed({1'b0, r_b[11:0]});
    m1_hh   <= $signed(r_a[31:16]) * $signed(r_b[23:12]);
  end

  // Half sums, and the store word for store passes
  cmd_t               m2_cmd;
  logic signed [40:0] m2_low;
  logic signed [39:0] m2_high;
  logic signed [63:0] m2_store;
  logic signed [63:0] store [14];

  always_ff @(posedge gclk) begin
    m2_cmd   <= m1_cmd;
    m2_low   <= $signed({13'd0, m1_ll}) + ($signed(41'(m1_lh)) <<< 12);
    m2_high  <= 40'(m1_hl) + ($signed(40'(m1_hh)) <<< 12);
    m2_store <= store[m1_slot];
  end

  // Product, and the store word scaled
  logic               m3_clear;
  logic [1:0]         m3_src;
  logic               m3_neg;
  logic               m3_absolute;
  write_t             m3_write;
  logic signed [55:0] m3_product;
  logic signed [63:0] m3_store;
  logic        [5:0]  norm_shift;
  logic signed [39:0] m3_upper;

  assign m3_upper = m2_high + 40'(m2_low >>> 16);

  always_ff @(posedge gclk) begin
    m3_clear    <= m2_cmd.clear;
    m3_src      <= m2_cmd.src;
    m3_neg      <= m2_cmd.neg;
    m3_absolute <= m2_cmd.absolute;
    m3_write    <= m2_cmd.write;
    m3_product  <= {m3_upper, m2_low[15:0]};
    if (m2_cmd.src == SRC_NORM) begin
      m3_store <= m2_store >>> {norm_shift[5:3], 3'd0};
    end else begin
      case (m2_cmd.shift)
        3'd0:    m3_store <= m2_store;
        3'd1:    m3_store <= m2_store <<< 1;
        3'd2:    m3_store <= m2_store <<< 2;
        3'd3:    m3_store <= m2_store <<< 7;
        3'd4:    m3_store <= m2_store <<< 8;
        3'd5:    m3_store <= m2_store <<< 14;
        default: m3_store <= m2_store <<< 15;
      endcase
    end
  end

  // Addend, negated as its complement plus a carry
  logic               p_clear;
  write_t             p_write;
  logic signed [63:0] p_addend;
  logic               p_carry;
  logic signed [63:0] p_value;
  logic               p_invert;

  always_comb begin
    case (m3_src)
      SRC_PROD:   p_value = 64'(m3_product);
      SRC_SCALED: p_value = 64'(m3_product >>> 14);
      SRC_STORE:  p_value = m3_store;
      default:    p_value = m3_store >>> norm_shift[2:0];
    endcase
    p_invert = m3_neg || (m3_absolute && p_value[63]);
  end

  always_ff @(posedge gclk) begin
    p_clear  <= m3_clear;
    p_write  <= m3_write;
    p_addend <= p_value ^ {64{p_invert}};
    p_carry  <= p_invert;
  end

  // Accumulate, with nothing ahead of the adder but the clear gate
  write_t a_write;

  always_ff @(posedge gclk) begin
    if (p_valid) begin
      a_write <= p_write;
      acc     <= (p_clear ? 64'sd0 : acc) + p_addend + 64'(p_carry);
    end
  end

  // ==========================================================================
  // Write back
  // ==========================================================================

  logic [63:0]        magnitude;
  logic signed [31:0] acc_sat;

  assign acc_sat = sat32(acc);

  always_ff @(posedge gclk) begin
    if (state == S_COMBINE) begin
      magnitude <= '0;
    end
    if (a_valid && a_write.mag) begin
      magnitude <= magnitude | acc;
    end
    if (a_valid && a_write.wr_store) begin
      store[a_write.wr_slot] <= acc;
    end
    if (a_valid && a_write.wr_kr) begin
      if (a_write.col == 2'd3) begin
        coef_r[a_write.row] <= acc_sat;
      end else begin
        coef_k[a_write.row][a_write.col] <= acc_sat;
        if (a_write.norm) begin
          coef_k[a_write.col][a_write.row] <= acc_sat;
          if (a_write.row == a_write.col && a_write.row == 2'd1) begin
            diag1 <= acc_sat[23:0];
          end
          if (a_write.row == a_write.col && a_write.row == 2'd2) begin
            diag2 <= acc_sat[23:0];
          end
        end
      end
    end
  end

  // Normalization shift, max(0, bitlen(m) - 23), from a halving search
  logic [63:0] search_64;
  logic [31:0] search_32;
  logic [15:0] search_16;
  logic [7:0]  search_8;
  logic [3:0]  search_4;
  logic [1:0]  search_2;
  logic [5:0]  top_bit;
  logic [6:0]  mag_bits;

  assign search_64  = magnitude;
  assign top_bit[5] = |search_64[63:32];
  assign search_32  = top_bit[5] ? search_64[63:32] : search_64[31:0];
  assign top_bit[4] = |search_32[31:16];
  assign search_16  = top_bit[4] ? search_32[31:16] : search_32[15:0];
  assign top_bit[3] = |search_16[15:8];
  assign search_8   = top_bit[3] ? search_16[15:8] : search_16[7:0];
  assign top_bit[2] = |search_8[7:4];
  assign search_4   = top_bit[2] ? search_8[7:4] : search_8[3:0];
  assign top_bit[1] = |search_4[3:2];
  assign search_2   = top_bit[1] ? search_4[3:2] : search_4[1:0];
  assign top_bit[0] = search_2[1];
  assign mag_bits   = search_2 == 2'd0 ? 7'd0 : 7'(top_bit) + 7'd1;

  always_ff @(posedge gclk) begin
    if (state == S_SHIFT) begin
      norm_shift <= mag_bits > 7'd23 ? 6'(mag_bits - 7'd23) : 6'd0;
    end
  end

  // ==========================================================================
  // Elimination and back substitution control
  // ==========================================================================

  logic signed [31:0] pivot;
  logic signed [31:0] pivot_floor;
  logic signed [31:0] quotient;
  logic signed [6:0]  tap_low;
  logic signed [6:0]  tap_high;
  logic [1:0]         tap_index;

  assign pivot    = coef_k[k][k];
  assign quotient = div_quo;
  assign pivot_floor = k == 2'd2 ? 32'(diag2 >>> 10) : 32'(diag1 >>> 10);
  assign singular    = pivot <= 32'sd0 || (k != 2'd0 && pivot < pivot_floor);

  assign tap_index = luma ? k : k + 2'd1;

  always_comb begin
    case (tap_index)
      2'd0:    {tap_low, tap_high} = {-7'sd5, 7'sd10};
      2'd1:    {tap_low, tap_high} = {-7'sd23, 7'sd8};
      default: {tap_low, tap_high} = {-7'sd17, 7'sd46};
    endcase
  end

  always_ff @(posedge gclk) begin
    if (state == S_FWAIT && div_done) begin
      if (quotient > 32'sh007f_ffff) begin
        factor <= 24'sh7f_ffff;
      end else if (quotient < -32'sh0080_0000) begin
        factor <= -24'sh80_0000;
      end else begin
        factor <= quotient[23:0];
      end
    end
    if (state == S_BWAIT && div_done) begin
      if (quotient > 32'(tap_high)) begin
        new_u[k] <= tap_high;
      end else if (quotient < 32'(tap_low)) begin
        new_u[k] <= tap_low;
      end else begin
        new_u[k] <= quotient[6:0];
      end
    end
    if ((state == S_FDIV || state == S_BDIV) && !div_req) begin
      div_den <= pivot;
      if (state == S_FDIV) begin
        div_num <= 48'(coef_k[i][k]) <<< 14;
      end else begin
        div_num <= acc[47:0];
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      resume     <= S_IDLE;
      step       <= '0;
      k          <= '0;
      i          <= '0;
      j          <= '0;
      phase      <= 1'b0;
      val        <= '0;
      term       <= '0;
      div_req    <= 1'b0;
      wn_release <= 1'b0;
    end else begin
      wn_release <= 1'b0;
      case (state)
        S_IDLE: begin
          if (take) begin
            state <= S_INIT;
          end
        end
        S_INIT: begin
          step  <= '0;
          state <= S_CONTRACT;
        end
        S_CONTRACT: begin
          if (gen_last && gen_slot == SLOT_LAST) begin
            state <= S_CDRAIN;
          end
        end
        S_CDRAIN: begin
          if (!pipe_busy) begin
            wn_release <= step == 3'd5;
            val        <= '0;
            term       <= '0;
            state      <= S_COMBINE;
          end
        end
        S_COMBINE: begin
          term <= term + 2'd1;
          if (term == 2'd3) begin
            if (val == val_last) begin
              val    <= '0;
              resume <= S_MAG;
              state  <= S_DRAIN;
            end else begin
              val <= val + 4'd1;
            end
          end
        end
        S_MAG: begin
          if (val == val_last) begin
            val    <= '0;
            resume <= S_SHIFT;
            state  <= S_DRAIN;
          end else begin
            val <= val + 4'd1;
          end
        end
        S_SHIFT: begin
          state <= S_NORM;
        end
        S_NORM: begin
          if (val == val_last) begin
            k      <= '0;
            resume <= S_PIVOT;
            state  <= S_DRAIN;
          end else begin
            val <= val + 4'd1;
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= resume;
          end
        end
        S_PIVOT: begin
          if (singular) begin
            state <= S_COMMIT;
          end else if (k == free_last) begin
            phase <= 1'b0;
            state <= S_BNUM;
          end else begin
            i     <= k + 2'd1;
            state <= S_FDIV;
          end
        end
        S_FDIV, S_BDIV: begin
          if (!div_req) begin
            div_req <= 1'b1;
          end else if (div_gnt) begin
            div_req <= 1'b0;
            state   <= state == S_FDIV ? S_FWAIT : S_BWAIT;
          end
        end
        S_FWAIT: begin
          if (div_done) begin
            j     <= k + 2'd1;
            phase <= 1'b0;
            state <= S_UPDATE;
          end
        end
        S_UPDATE: begin
          phase <= !phase;
          if (phase) begin
            if (j != free_n) begin
              j <= j + 2'd1;
            end else if (i != free_last) begin
              i     <= i + 2'd1;
              state <= S_FDIV;
            end else begin
              k      <= k + 2'd1;
              resume <= S_PIVOT;
              state  <= S_DRAIN;
            end
          end
        end
        S_BNUM: begin
          phase <= 1'b1;
          if (!phase) begin
            j <= k + 2'd1;
          end else begin
            j <= j + 2'd1;
          end
          if ((!phase && k == free_last) || (phase && j == free_last)) begin
            resume <= S_BDIV;
            state  <= S_DRAIN;
          end
        end
        S_BWAIT: begin
          if (div_done) begin
            if (k == 2'd0) begin
              state <= S_COMMIT;
            end else begin
              k     <= k - 2'd1;
              phase <= 1'b0;
              state <= S_BNUM;
            end
          end
        end
        S_COMMIT: begin
          if (step == 3'd5) begin
            state <= S_DONE;
          end else begin
            step  <= step + 3'd1;
            state <= S_CONTRACT;
          end
        end
        S_DONE: begin
          if (wn_out_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  function automatic logic [63:0] taps_field(input logic signed [6:0] u [3], input logic signed [8:0] c);
    logic [63:0] field;
    if (luma) begin
      field = {16'(c), 16'(u[2]), 16'(u[1]), 16'(u[0])};
    end else begin
      field = {16'(c), 16'(u[1]), 16'(u[0]), 16'd0};
    end
    return field;
  endfunction

  assign wn_out_valid = state == S_DONE;
  assign wn_out_desc  = job_desc;
  assign wn_out_hz    = taps_field(hz_u, hz_c);
  assign wn_out_vt    = taps_field(vt_u, vt_c);
  assign wn_out_flags = flags;

endmodule
