// ----------------------------------------------------------------------------
// lre_rst_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module lre_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_n = test_mode ? rst_pin_n : sync;

endmodule
