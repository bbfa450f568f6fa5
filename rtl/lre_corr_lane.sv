// ----------------------------------------------------------------------------
// lre_corr_lane.sv : one multiply-accumulate lane of the array
// ----------------------------------------------------------------------------

module lre_corr_lane (
  input  logic               clk,
  input  logic [10:0]        head,
  input  logic [10:0]        slot,
  input  logic [10:0]        centre,
  input  logic               sel_head,
  input  logic               sel_tap,
  input  logic               sel_centre,
  input  logic [31:0]        rdata,
  input  logic               rdata_keep,
  output logic [31:0]        acc
);

  logic [10:0]        tap;
  logic               use_head;
  logic               use_tap;
  logic               use_centre;
  logic [10:0]        operand;
  logic [11:0]        tap_ext;
  logic [5:0][11:0]   row;
  logic [5:0]         negate;
  logic [20:0]        booth_sum;
  logic [20:0]        product;

  // Tap and schedule select, same stage as the group head
  always_ff @(posedge clk) begin
    tap        <= slot;
    use_head   <= sel_head;
    use_tap    <= sel_tap;
    use_centre <= sel_centre;
  end

  // Operand select
  // With no select high the operand is zero, which gives the idle product
  // and the zero product of BIST and solver reads.
  assign operand = ({11{use_head}} & head) | ({11{use_tap}} & tap) | ({11{use_centre}} & centre);

  // Radix-4 Booth rows, six digits of the tap
  assign tap_ext = {tap, 1'b0};

  for (genvar i = 0; i < 6; i++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [11:0] magnitude;

    if (i == 5) begin : g_top
      assign digit = {tap_ext[11], tap_ext[11:10]};
    end else begin : g_low
      assign digit = tap_ext[2 * i + 2 -: 3];
    end

    assign one       = digit[1] ^ digit[0];
    assign two       = (digit == 3'b100) | (digit == 3'b011);
    assign negate[i] = digit[2] & ~(digit[1] & digit[0]);
    assign magnitude = ({12{one}} & {operand[10], operand}) | ({12{two}} & {operand, 1'b0});
    assign row[i]    = magnitude ^ {12{negate[i]}};
  end

  // Row sum
  // Each row enters with its sign bit inverted and the constant 0x155800
  // restores the sign extensions. Samples stay within -1023 .. 1023, so the
  // product fits in 21 bits.
  always_comb begin
    booth_sum = 21'h155800;
    for (int i = 0; i < 6; i++) begin
      booth_sum = booth_sum + ({9'd0, ~row[i][11], row[i][10:0]} << (2 * i)) + ({20'd0, negate[i]} << (2 * i));
    end
  end

  always_ff @(posedge clk) begin
    product <= booth_sum;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    acc <= (rdata & {32{rdata_keep}}) + {{11{product[20]}}, product};
  end

endmodule
