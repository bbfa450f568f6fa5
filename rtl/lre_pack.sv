// ----------------------------------------------------------------------------
// lre_pack.sv : record assembly and result skid buffer
// ----------------------------------------------------------------------------

module lre_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sg_out_valid,
  output logic        sg_out_ready,
  input  logic [35:0] sg_out_desc,
  input  logic [3:0]  sg_out_set,
  input  logic [7:0]  sg_out_xq0,
  input  logic [7:0]  sg_out_xq1,
  input  logic [31:0] sg_out_err,
  input  logic        sg_out_flag,

  input  logic        wn_out_valid,
  output logic        wn_out_ready,
  input  logic [35:0] wn_out_desc,
  input  logic [63:0] wn_out_hz,
  input  logic [63:0] wn_out_vt,
  input  logic [5:0]  wn_out_flags,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  output logic        empty,
  output logic        record_pulse
);

  localparam int SETS = 16;

  typedef struct packed {
    logic        flag;
    logic [31:0] err;
    logic [7:0]  xq1;
    logic [7:0]  xq0;
  } set_t;

  // --------------------------------------------------------------------------
  // Set store
  // --------------------------------------------------------------------------

  // Sets arrive in order and shift in at the top; sending shifts them out
  // at the bottom, so neither side needs an index mux.
  set_t        sets [SETS];
  logic [4:0]  set_count;
  logic [35:0] unit_desc;
  logic        set_take;
  logic        sending;
  logic [4:0]  beat;
  logic        push;
  logic        shift;
  logic        sets_clk;

  assign sg_out_ready = ~sending & (set_count != 5'(SETS));
  assign set_take     = sg_out_valid & sg_out_ready;
  assign shift        = set_take | (push & (beat >= 5'd3));

  lre_cg u_cg_sets (
    .clk         (clk),
    .enable      (shift | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sets_clk)
  );

  always_ff @(posedge sets_clk) begin
    for (int k = 0; k < SETS - 1; k++) begin
      sets[k] <= sets[k+1];
    end
    sets[SETS-1] <= '{flag: sg_out_flag, err: sg_out_err, xq1: sg_out_xq1, xq0: sg_out_xq0};
  end

  always_ff @(posedge clk) begin
    if (set_take && set_count == 5'd0) begin
      unit_desc <= sg_out_desc;
    end
  end

  always_comb begin
    assert (!(set_take && sg_out_set != set_count[3:0]));
    assert (!(set_take && set_count != 5'd0 && sg_out_desc != unit_desc));
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  logic [15:0] set_flags;
  logic [63:0] header;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [1:0]  count;

  for (genvar k = 0; k < SETS; k++) begin : g_flag
    assign set_flags[k] = sets[k].flag;
  end

  assign header = {lre_pkg::RECORD_MARKER,
                   lre_pkg::desc_mean_s(unit_desc),
                   lre_pkg::desc_mean_x(unit_desc),
                   set_flags,
                   wn_out_flags,
                   lre_pkg::desc_unit_no(unit_desc),
                   lre_pkg::desc_plane(unit_desc)};

  always_comb begin
    case (beat)
      5'd0:    beat_data = header;
      5'd1:    beat_data = wn_out_hz;
      5'd2:    beat_data = wn_out_vt;
      default: beat_data = {sets[0].err, {8{sets[0].xq1[7]}}, sets[0].xq1, {8{sets[0].xq0[7]}}, sets[0].xq0};
    endcase
  end

  assign beat_last    = beat == 5'(lre_pkg::RECORD_BEATS - 1);
  assign push         = sending & (count != 2'd2);
  assign wn_out_ready = push & (beat == 5'd2);

  // Both engines deliver units in order, so the two halves must agree.
  always_comb begin
    assert (!(push && beat == 5'd0 && wn_out_desc != unit_desc));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      set_count <= 5'd0;
      beat      <= 5'd0;
    end else begin
      if (!sending) begin
        sending <= (set_count == 5'(SETS)) & wn_out_valid;
      end else if (push && beat_last) begin
        sending <= 1'b0;
      end
      if (set_take) begin
        set_count <= set_count + 5'd1;
      end else if (push && beat_last) begin
        set_count <= 5'd0;
      end
      if (push) begin
        beat <= beat_last ? 5'd0 : beat + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result skid buffer
  // --------------------------------------------------------------------------

  // res_ready reaches only the pointer and count flops: a beat is pushed
  // while the registered count shows room, whatever the sink does now.
  logic [64:0] entry [2];
  logic        push_ptr;
  logic        pop_ptr;
  logic        pop;

  assign pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[push_ptr] <= {beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr     <= 1'b0;
      pop_ptr      <= 1'b0;
      count        <= 2'd0;
      record_pulse <= 1'b0;
    end else begin
      push_ptr     <= push_ptr ^ push;
      pop_ptr      <= pop_ptr ^ pop;
      count        <= count + 2'(push) - 2'(pop);
      record_pulse <= pop & res_last;
    end
  end

  assign res_valid = count != 2'd0;
  assign res_data  = entry[pop_ptr][63:0];
  // The entries have no reset, so res_last is qualified to stay known
  assign res_last  = res_valid & entry[pop_ptr][64];
  assign empty     = (set_count == 5'd0) & (count == 2'd0) & ~wn_out_valid;

endmodule
