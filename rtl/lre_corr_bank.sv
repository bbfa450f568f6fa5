// ----------------------------------------------------------------------------
// lre_corr_bank.sv : accumulator bank macro with BIST mux
// ----------------------------------------------------------------------------

module lre_corr_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,

  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_odd
);

  logic       bist_req_q;
  logic       bist_we_q;
  logic [5:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_odd_q;

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // BIST bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_req_q <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q   <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_odd_q  <= bist_odd;
  end

  // Macro pin mux
  assign macro_ren   = bist_en ? (bist_req_q & ~bist_we_q) : ren;
  assign macro_raddr = bist_en ? bist_addr_q : raddr;
  assign macro_wen   = bist_en ? (bist_req_q & bist_we_q) : wen;
  assign macro_waddr = bist_en ? bist_addr_q : waddr;
  assign macro_wdata = bist_en ? {32{bist_odd_q, bist_data_q}} : wdata;

  fakeregfile_64x64 u_macro (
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

endmodule
