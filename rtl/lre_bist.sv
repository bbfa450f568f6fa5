// ----------------------------------------------------------------------------
// lre_bist.sv : March C- controller for all 24 macros
// ----------------------------------------------------------------------------

module lre_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_mode,
  input  logic        bist_start_pin,
  input  logic        bist_start_write,
  input  logic        dp_idle,
  output logic [4:0]  bist_status,
  output logic [23:0] bist_result,
  output logic [15:0] bist_cycles,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        dp_clear,
  output logic        ubuf_bist_req,
  output logic        ubuf_bist_we,
  output logic [7:0]  ubuf_bist_addr,
  output logic        ubuf_bist_data,
  output logic        ubuf_bist_odd,
  output logic        ubuf_bist_cmp,
  output logic        bank_bist_req,
  output logic        bank_bist_we,
  output logic [7:0]  bank_bist_addr,
  output logic        bank_bist_data,
  output logic        bank_bist_odd,
  output logic        bank_bist_cmp,
  output logic        sgr_bist_req,
  output logic        sgr_bist_we,
  output logic [7:0]  sgr_bist_addr,
  output logic        sgr_bist_data,
  output logic        sgr_bist_odd,
  output logic        sgr_bist_cmp,
  input  logic [7:0]  ubuf_fail,
  input  logic [11:0] bank_fail,
  input  logic [3:0]  sgr_fail
);

  // Cycles from the last operation to the end of the run. The bus register in
  // the wrapper, the macro read and the compare take three cycles, the bank
  // adder registers up to two more, and the fail capture here one.
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  // --------------------------------------------------------------------------
  // Start and refusal
  // --------------------------------------------------------------------------

  // Pin edge
  // The synchronizer and the edge flop reset high, so a pin held high through
  // a reset does not start a run.
  logic pin_sync;
  logic pin_prev;
  logic pin_rise;

  lre_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_pin),
    .q     (pin_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_prev <= 1'b1;
    end else begin
      pin_prev <= pin_sync;
    end
  end

  assign pin_rise = pin_sync && !pin_prev;

  logic busy;
  logic start_req;
  logic start;
  logic refused;

  assign start_req = pin_rise || bist_start_write;
  // The raw pin, as it selects the macro muxes that the run drives
  assign start     = start_req && bist_en && !busy && dp_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (start) begin
      refused <= 1'b0;
    end else if (start_req) begin
      refused <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------

  // Elements M0 to M5, one word of every group per address step. The 64 and
  // 128 word groups run in step with the 256 word group and skip the
  // addresses above their size. The second pass repeats them with the odd
  // bits of every word inverted.
  logic [2:0] element;
  logic       pass;
  logic       last_element;
  logic       phase;
  logic [7:0] addr;
  logic       drain;
  logic [2:0] drain_count;
  logic       running;
  logic       draining;
  logic       two_ops;
  logic       down;
  logic       op_we;
  logic       op_data;
  logic       word_end;
  logic       element_end;
  logic       addr_hold;
  logic       run_end;

  assign running      = busy && !drain;
  assign draining     = busy && drain;
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign down         = element == 3'd3 || element == 3'd4;
  assign op_we        = element == 3'd0 || (two_ops && phase);
  assign op_data      = two_ops && (phase ^ (element == 3'd2 || element == 3'd4));
  assign word_end     = !two_ops || phase;
  assign element_end  = word_end && (down ? addr == 8'd0 : addr == 8'd255);
  assign last_element = element == 3'd5;
  assign run_end      = draining && drain_count == DRAIN_LAST;

  // M3 starts where M2 ends and M5 where M4 ends
  assign addr_hold   = element == 3'd2 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (run_end) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element     <= 3'd0;
      pass        <= 1'b0;
      phase       <= 1'b0;
      addr        <= 8'd0;
      drain       <= 1'b0;
      drain_count <= 3'd0;
    end else if (running) begin
      phase <= !word_end;
      if (word_end && !(element_end && addr_hold)) begin
        addr <= down ? addr - 8'd1 : addr + 8'd1;
      end
      if (element_end) begin
        element <= last_element ? 3'd0 : element + 3'd1;
        pass    <= pass | last_element;
        drain   <= last_element && pass;
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // Bus registers
  logic       bus_req_ubuf;
  logic       bus_req_bank;
  logic       bus_req_sgr;
  logic       bus_cmp_ubuf;
  logic       bus_cmp_bank;
  logic       bus_cmp_sgr;
  logic       bus_we;
  logic       bus_data;
  logic       bus_data_odd;
  logic [7:0] bus_addr;
  logic       in_bank;
  logic       in_sgr;

  assign in_bank = addr[7:6] == 2'b00;
  assign in_sgr  = !addr[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req_ubuf <= 1'b0;
      bus_req_bank <= 1'b0;
      bus_req_sgr  <= 1'b0;
      bus_cmp_ubuf <= 1'b0;
      bus_cmp_bank <= 1'b0;
      bus_cmp_sgr  <= 1'b0;
    end else begin
      bus_req_ubuf <= running;
      bus_req_bank <= running && in_bank;
      bus_req_sgr  <= running && in_sgr;
      bus_cmp_ubuf <= running && !op_we;
      bus_cmp_bank <= running && in_bank && !op_we;
      bus_cmp_sgr  <= running && in_sgr && !op_we;
    end
  end

  always_ff @(posedge clk) begin
    bus_we       <= op_we;
    bus_data     <= op_data;
    bus_data_odd <= op_data ^ pass;
    bus_addr     <= addr;
  end

  assign ubuf_bist_req  = bus_req_ubuf;
  assign ubuf_bist_we   = bus_we;
  assign ubuf_bist_addr = bus_addr;
  assign ubuf_bist_data = bus_data;
  assign ubuf_bist_odd  = bus_data_odd;
  assign ubuf_bist_cmp  = bus_cmp_ubuf;
  assign bank_bist_req  = bus_req_bank;
  assign bank_bist_we   = bus_we;
  assign bank_bist_addr = bus_addr;
  assign bank_bist_data = bus_data;
  assign bank_bist_odd  = bus_data_odd;
  assign bank_bist_cmp  = bus_cmp_bank;
  assign sgr_bist_req   = bus_req_sgr;
  assign sgr_bist_we    = bus_we;
  assign sgr_bist_addr  = bus_addr;
  assign sgr_bist_data  = bus_data;
  assign sgr_bist_odd   = bus_data_odd;
  assign sgr_bist_cmp   = bus_cmp_sgr;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [23:0] fail_now;
  logic [23:0] result_next;

  assign fail_now    = {sgr_fail, bank_fail, ubuf_fail};
  assign result_next = bist_result | fail_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_result <= '0;
      bist_cycles <= '0;
    end else if (start) begin
      bist_result <= '0;
      bist_cycles <= '0;
    end else if (busy) begin
      bist_result <= result_next;
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      dp_clear  <= 1'b0;
    end else begin
      dp_clear <= run_end;
      if (start) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (run_end) begin
        bist_done <= 1'b1;
        bist_fail <= |result_next;
      end
    end
  end

  assign bist_status = {bist_mode, refused, busy, bist_fail, bist_done};

endmodule
