// ----------------------------------------------------------------------------
// fakeram_256x128.sv : simulation model of the 256x128 single-port macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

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

  // A write cycle leaves the read data undefined; an idle cycle keeps it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | {124'd0, fault_on, 3'd0};
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
