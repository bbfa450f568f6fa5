// ----------------------------------------------------------------------------
// lre_ram_ubuf.sv : unit buffer macro with BIST mux
// ----------------------------------------------------------------------------

module lre_ram_ubuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [119:0] wdata,
  output logic [119:0] rdata,

  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_odd,
  input  logic         bist_cmp,
  output logic         bist_fail
);

  // BIST bus register
  logic       test_req;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       test_data_odd;
  logic       test_cmp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_req <= 1'b0;
      test_cmp <= 1'b0;
    end else begin
      test_req <= bist_req;
      test_cmp <= bist_req & ~bist_we & bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    test_we       <= bist_we;
    test_addr     <= bist_addr;
    test_data     <= bist_data;
    test_data_odd <= bist_odd;
  end

  // Macro pins
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wd;
  logic [127:0] macro_rd;

  assign macro_ce   = bist_en ? test_req : ce;
  assign macro_we   = bist_en ? (test_req & test_we) : (ce & we);
  assign macro_addr = bist_en ? test_addr : addr;
  assign macro_wd   = bist_en ? {64{test_data_odd, test_data}} : {8'd0, wdata};

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd)
  );

  assign rdata = macro_rd[119:0];

  // Read compare, one cycle after the read
  logic compare;
  logic expected;
  logic expected_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= test_cmp & bist_en;
    end
  end

  always_ff @(posedge clk) begin
    expected     <= test_data;
    expected_odd <= test_data_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare & (macro_rd != {64{expected_odd, expected}});
    end
  end

endmodule
