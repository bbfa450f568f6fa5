// ----------------------------------------------------------------------------
// lre_clk_mux.sv : register clock mux for test mode
// ----------------------------------------------------------------------------

module lre_clk_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
