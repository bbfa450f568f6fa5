// ----------------------------------------------------------------------------
// lre_seq.sv : copy states, unit numbers and engine jobs
// ----------------------------------------------------------------------------

module lre_seq (
  input  logic        clk,
  input  logic        rst_n,

  output logic [1:0]  free,
  input  logic        load_start,
  input  logic        load_copy,
  input  logic        load_done,
  input  logic [21:0] load_desc,
  input  logic        load_abort,

  output logic        corr_start,
  input  logic        corr_idle,
  output logic        corr_copy,
  output logic [35:0] corr_desc,
  input  logic        corr_copy_done,

  output logic        sgr_start,
  input  logic        sgr_idle,
  output logic        sgr_copy,
  output logic [35:0] sgr_desc,
  input  logic        sgr_copy_done,

  input  logic        hold,
  input  logic        pack_empty,
  output logic        dp_idle
);

  localparam int UNIT_NO_W = lre_pkg::UNIT_NO_W;

  // Copy states
  logic [1:0]           loading;
  logic [1:0]           corr_owes;
  logic [1:0]           sgr_owes;
  logic                 load_slot;
  logic [UNIT_NO_W-1:0] unit_no;
  logic [35:0]          desc [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_start && load_copy == 1'(c)) begin
          loading[c] <= 1'b1;
        end else if ((load_abort || load_done) && load_slot == 1'(c)) begin
          loading[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_slot <= load_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_no <= '0;
    end else if (load_done) begin
      unit_no <= unit_no + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      desc[load_slot] <= {unit_no, load_desc};
    end
  end

  // Job queues
  // Each engine keeps the copies it still owes a read in arrival order.
  // The first corr_started of them have been handed over.
  logic       corr_order [2];
  logic       corr_head;
  logic [1:0] corr_count;
  logic [1:0] corr_started;
  logic       corr_take;
  logic       sgr_order [2];
  logic       sgr_head;
  logic [1:0] sgr_count;
  logic [1:0] sgr_started;
  logic       sgr_take;

  assign corr_start = ~hold & (corr_count > corr_started);
  assign corr_copy  = corr_order[corr_head ^ corr_started[0]];
  assign corr_desc  = desc[corr_copy];
  assign corr_take  = corr_start & corr_idle;

  assign sgr_start  = ~hold & (sgr_count > sgr_started);
  assign sgr_copy   = sgr_order[sgr_head ^ sgr_started[0]];
  assign sgr_desc   = desc[sgr_copy];
  assign sgr_take   = sgr_start & sgr_idle;

  always_ff @(posedge clk) begin
    if (load_done) begin
      corr_order[corr_head ^ corr_count[0]] <= load_slot;
      sgr_order[sgr_head ^ sgr_count[0]]    <= load_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_head    <= 1'b0;
      corr_count   <= 2'd0;
      corr_started <= 2'd0;
      sgr_head     <= 1'b0;
      sgr_count    <= 2'd0;
      sgr_started  <= 2'd0;
    end else begin
      corr_head    <= corr_head ^ corr_copy_done;
      corr_count   <= corr_count + 2'(load_done) - 2'(corr_copy_done);
      corr_started <= corr_started + 2'(corr_take) - 2'(corr_copy_done);
      sgr_head     <= sgr_head ^ sgr_copy_done;
      sgr_count    <= sgr_count + 2'(load_done) - 2'(sgr_copy_done);
      sgr_started  <= sgr_started + 2'(sgr_take) - 2'(sgr_copy_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_owes <= 2'b00;
      sgr_owes  <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_done && load_slot == 1'(c)) begin
          corr_owes[c] <= 1'b1;
          sgr_owes[c]  <= 1'b1;
        end else begin
          if (corr_copy_done && corr_order[corr_head] == 1'(c)) begin
            corr_owes[c] <= 1'b0;
          end
          if (sgr_copy_done && sgr_order[sgr_head] == 1'(c)) begin
            sgr_owes[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    assert (!(corr_copy_done && corr_started == 2'd0));
    assert (!(sgr_copy_done && sgr_started == 2'd0));
    assert (!(load_done && (corr_count == 2'd2 || sgr_count == 2'd2)));
  end

  assign free    = ~loading & ~corr_owes & ~sgr_owes;
  assign dp_idle = (free == 2'b11) & ~load_start & corr_idle & sgr_idle & pack_empty;

endmodule
