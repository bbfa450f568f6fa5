// ----------------------------------------------------------------------------
// lre_ram_sgr.sv : self-guided row macro with BIST mux
// ----------------------------------------------------------------------------

module lre_ram_sgr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_odd,
  input  logic        bist_cmp,
  output logic        bist_fail
);

  // BIST bus register
  // The controller addresses this group below 128 only, so bit 7 is not kept.
  logic       test_req;
  logic       test_we;
  logic [6:0] test_addr;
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
    test_addr     <= bist_addr[6:0];
    test_data     <= bist_data;
    test_data_odd <= bist_odd;
  end

  // Macro pins
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign macro_ren   = bist_en ? (test_req & ~test_we) : ren;
  assign macro_wen   = bist_en ? (test_req & test_we) : wen;
  assign macro_raddr = bist_en ? test_addr : raddr;
  assign macro_waddr = bist_en ? test_addr : waddr;
  assign macro_wdata = bist_en ? {32{test_data_odd, test_data}} : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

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
      bist_fail <= compare & (rdata != {32{expected_odd, expected}});
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_addr;
  assign unused_addr = bist_addr[7];
  // verilator lint_on UNUSEDSIGNAL

endmodule
