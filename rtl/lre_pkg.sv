// ----------------------------------------------------------------------------
// lre_pkg.sv : shared sizes and record fields
// ----------------------------------------------------------------------------

package lre_pkg;

  // Array size
  localparam int LANES      = 24;
  localparam int BANKS      = LANES / 2;

  // Unit geometry
  localparam int LUMA_SIDE  = 70;
  localparam int CHROMA_SIDE = 38;
  localparam int ROW_WORDS  = 12;
  localparam int PAIR_W     = 20;
  localparam int WORD_PAIRS = 6;

  // Job descriptor {unit_no, plane, mean_s, mean_x}
  localparam int DESC_W     = 36;
  localparam int UNIT_NO_W  = 14;

  // Record
  localparam int RECORD_BEATS = 19;
  localparam logic [5:0] RECORD_MARKER = 6'b101101;

  // Shared divider
  localparam int DIV_NUM_W  = 48;
  localparam int DIV_DEN_W  = 32;
  localparam int DIV_LATENCY = 52;

  // Planes
  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  function automatic logic [9:0] desc_mean_x(input logic [DESC_W-1:0] desc);
    return desc[9:0];
  endfunction

  function automatic logic [9:0] desc_mean_s(input logic [DESC_W-1:0] desc);
    return desc[19:10];
  endfunction

  function automatic logic [1:0] desc_plane(input logic [DESC_W-1:0] desc);
    return desc[21:20];
  endfunction

  function automatic logic [UNIT_NO_W-1:0] desc_unit_no(input logic [DESC_W-1:0] desc);
    return desc[35:22];
  endfunction

endpackage
