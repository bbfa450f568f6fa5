// ----------------------------------------------------------------------------
// lre_ubuf.sv : unit buffer, two copies of four macros
// ----------------------------------------------------------------------------

module lre_ubuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,

  input  logic         wr_en,
  input  logic         wr_copy,
  input  logic [6:0]   wr_row,
  input  logic [3:0]   wr_word,
  input  logic [119:0] wr_data,

  input  logic         a_req,
  input  logic         a_copy,
  input  logic [6:0]   a_row,
  input  logic [3:0]   a_word,
  output logic         a_gnt,
  output logic         a_rvalid,
  output logic [119:0] a_rdata,

  input  logic         b_req,
  input  logic         b_copy,
  input  logic [6:0]   b_row,
  input  logic [3:0]   b_word,
  output logic         b_gnt,
  output logic         b_rvalid,
  output logic [119:0] b_rdata,

  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_odd,
  input  logic         bist_cmp,
  output logic [7:0]   bist_fail
);

  localparam int ROW_WORDS = lre_pkg::ROW_WORDS;

  // Macro and word of each port
  logic [2:0] wr_macro;
  logic [2:0] a_macro;
  logic [2:0] b_macro;
  logic [7:0] wr_addr;
  logic [7:0] a_addr;
  logic [7:0] b_addr;

  assign wr_macro = {wr_copy, wr_row[1:0]};
  assign a_macro  = {a_copy, a_row[1:0]};
  assign b_macro  = {b_copy, b_row[1:0]};
  assign wr_addr  = 8'(wr_row[6:2] * ROW_WORDS) + 8'(wr_word);
  assign a_addr   = 8'(a_row[6:2] * ROW_WORDS) + 8'(a_word);
  assign b_addr   = 8'(b_row[6:2] * ROW_WORDS) + 8'(b_word);

  // Arbitration between the read ports
  // b_first[m] is set when port A won the last conflict on macro m.
  logic [7:0] b_first;
  logic       conflict;
  logic       b_wins;

  assign conflict = a_req & b_req & (a_macro == b_macro);
  assign b_wins   = b_first[a_macro];
  assign a_gnt    = a_req & ~(conflict & b_wins);
  assign b_gnt    = b_req & ~(conflict & ~b_wins);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_first <= '0;
    end else if (conflict) begin
      b_first[a_macro] <= ~b_wins;
    end
  end

  // Request stage
  logic         wr_q;
  logic         a_q;
  logic         b_q;
  logic [2:0]   wr_macro_q;
  logic [2:0]   a_macro_q;
  logic [2:0]   b_macro_q;
  logic [7:0]   wr_addr_q;
  logic [7:0]   a_addr_q;
  logic [7:0]   b_addr_q;
  logic [119:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q <= 1'b0;
      a_q  <= 1'b0;
      b_q  <= 1'b0;
    end else begin
      wr_q <= wr_en;
      a_q  <= a_gnt;
      b_q  <= b_gnt;
    end
  end

  always_ff @(posedge clk) begin
    wr_macro_q <= wr_macro;
    a_macro_q  <= a_macro;
    b_macro_q  <= b_macro;
    wr_addr_q  <= wr_addr;
    a_addr_q   <= a_addr;
    b_addr_q   <= b_addr;
    wr_data_q  <= wr_data;
  end

  // The loader fills only a copy that no engine reads.
  always_comb begin
    assert (!(wr_q && a_q && wr_macro_q == a_macro_q));
    assert (!(wr_q && b_q && wr_macro_q == b_macro_q));
  end

  // Macros
  logic [119:0] mem_rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_mem
    logic       wr_hit;
    logic       a_hit;
    logic       b_hit;
    logic [7:0] addr;

    assign wr_hit = wr_q & (wr_macro_q == 3'(m));
    assign a_hit  = a_q & (a_macro_q == 3'(m));
    assign b_hit  = b_q & (b_macro_q == 3'(m));
    assign addr   = wr_hit ? wr_addr_q : (a_hit ? a_addr_q : b_addr_q);

    lre_ram_ubuf u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .bist_en   (bist_en),
      .ce        (wr_hit | a_hit | b_hit),
      .we        (wr_hit),
      .addr      (addr),
      .wdata     (wr_data_q),
      .rdata     (mem_rdata[m]),
      .bist_req  (bist_req),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_odd  (bist_odd),
      .bist_cmp  (bist_cmp),
      .bist_fail (bist_fail[m])
    );
  end

  // Read data
  logic       a_read;
  logic       b_read;
  logic [2:0] a_macro_r;
  logic [2:0] b_macro_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_read <= a_q;
      b_read <= b_q;
    end
  end

  always_ff @(posedge clk) begin
    a_macro_r <= a_macro_q;
    b_macro_r <= b_macro_q;
  end

  assign a_rvalid = a_read;
  assign b_rvalid = b_read;
  assign a_rdata  = mem_rdata[a_macro_r];
  assign b_rdata  = mem_rdata[b_macro_r];

endmodule
