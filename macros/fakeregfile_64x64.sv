// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : simulation model of the 64x64 two-port macro
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // Fault injection for the BIST testbench
  // +macro_fault=NAME sticks data bit 3 at one in every macro whose instance
  // path contains NAME.
  string instance_path;
  string fault_name;
  logic  fault_on;

  initial begin
    instance_path = $sformatf("%m");
    fault_on = 1'b0;
    if ($value$plusargs("macro_fault=%s", fault_name)) begin
      for (int start = 0; start + fault_name.len() <= instance_path.len(); start++) begin
        if (instance_path.substr(start, start + fault_name.len() - 1) == fault_name) begin
          fault_on = 1'b1;
        end
      end
    end
  end

  // Both ports run on one clock in this design. A read of the word that is
  // written on the same edge returns unknown data and must never happen.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (waddr_in != raddr_in)
        else $error("fakeregfile_64x64: read and write of word %0d on one edge", raddr_in);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | {60'd0, fault_on, 3'd0};
    end
  end

endmodule
