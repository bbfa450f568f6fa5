// ----------------------------------------------------------------------------
// lre_regs.sv : register port and domain crossings
// ----------------------------------------------------------------------------

module lre_regs (
  input  logic        reg_clk,
  input  logic        rst_n_reg,
  input  logic        core_rst_in_reg,
  input  logic        clk,
  input  logic        rst_n_core,
  input  logic        reg_rst_in_core,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bist_start_write,
  input  logic [4:0]  bist_status,
  input  logic [23:0] bist_result,
  input  logic [15:0] bist_cycles,
  input  logic        err_pulse,
  input  logic        record_pulse,
  input  logic        dp_idle,
  input  logic [1:0]  copy_free,
  input  logic        loader_in_unit
);

  localparam logic [31:0] ID_VALUE = 32'h4C52_4501;

  // Core register selects {addr[5], addr[1:0]}
  localparam logic [2:0] SEL_BIST_CTRL   = 3'b000;
  localparam logic [2:0] SEL_BIST_STATUS = 3'b001;
  localparam logic [2:0] SEL_BIST_RESULT = 3'b010;
  localparam logic [2:0] SEL_BIST_CYCLES = 3'b011;
  localparam logic [2:0] SEL_ERR_COUNT   = 3'b100;
  localparam logic [2:0] SEL_UNIT_COUNT  = 3'b101;
  localparam logic [2:0] SEL_DP_STATUS   = 3'b110;

  // --------------------------------------------------------------------------
  // Register domain
  // --------------------------------------------------------------------------

  // Port inputs
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    if (!rst_n_reg) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Address decode
  logic is_id;
  logic is_scratch;
  logic is_port_status;
  logic is_core;

  assign is_id          = addr_q == 8'h00;
  assign is_scratch     = addr_q == 8'h01;
  assign is_port_status = addr_q == 8'h02;
  assign is_core        = (addr_q[7:2] == 6'b000100) || (addr_q[7:2] == 6'b001000 && addr_q[1:0] != 2'b11);

  // Transfer control
  // The boundary flops lag the port by one cycle, so the request is ignored
  // in the acknowledge cycle and the one after it, which still show the
  // transfer that has just completed.
  logic ack_q;
  logic gap_q;
  logic pend_q;
  logic ack_sync;
  logic idle;
  logic accept;
  logic local_done;
  logic core_refuse;
  logic core_launch;
  logic core_reply;
  logic core_abort;
  logic finish;

  assign idle        = !ack_q && !gap_q && !pend_q;
  assign accept      = idle && req_q;
  assign local_done  = accept && !is_core;
  assign core_refuse = accept && is_core && core_rst_in_reg;
  assign core_launch = accept && is_core && !core_rst_in_reg && !ack_sync;
  assign core_reply  = pend_q && ack_sync;
  assign core_abort  = pend_q && !ack_sync && core_rst_in_reg;
  assign finish      = local_done || core_refuse || core_reply || core_abort;

  always_ff @(posedge reg_clk) begin
    if (!rst_n_reg) begin
      ack_q  <= 1'b0;
      gap_q  <= 1'b0;
      pend_q <= 1'b0;
    end else begin
      ack_q  <= finish;
      gap_q  <= ack_q;
      pend_q <= core_launch || (pend_q && !core_reply && !core_abort);
    end
  end

  // Acknowledge falls with the reset, not at the next edge
  assign reg_ack = ack_q && rst_n_reg;

  // Held request, stable from launch to the next launch
  logic       req_we;
  logic [2:0] req_sel;
  logic       req_bit0;

  always_ff @(posedge reg_clk) begin
    if (core_launch) begin
      req_we   <= we_q;
      req_sel  <= {addr_q[5], addr_q[1:0]};
      req_bit0 <= wdata_q[0];
    end
  end

  // Local registers
  logic [31:0] scratch;
  logic        core_reset_hit;

  always_ff @(posedge reg_clk) begin
    if (!rst_n_reg) begin
      scratch <= '0;
    end else if (local_done && we_q && is_scratch) begin
      scratch <= wdata_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n_reg) begin
      core_reset_hit <= 1'b0;
    end else if (core_refuse || core_abort) begin
      core_reset_hit <= 1'b1;
    end else if (local_done && we_q && is_port_status && wdata_q[0]) begin
      core_reset_hit <= 1'b0;
    end
  end

  // Read data
  logic [23:0] core_rdata;
  logic [31:0] local_rdata;
  logic [31:0] reply_data;

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_scratch) begin
      local_rdata = scratch;
    end else if (is_port_status) begin
      local_rdata = {31'd0, core_reset_hit};
    end
  end

  always_comb begin
    reply_data = '0;
    if (core_reply && !req_we) begin
      reply_data = {8'd0, core_rdata};
    end else if (local_done && !we_q) begin
      reply_data = local_rdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= reply_data;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic core_ack;
  logic req_sync;

  lre_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n_reg),
    .d     (core_ack),
    .q     (ack_sync)
  );

  lre_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (pend_q),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  // Handshake, cleared by either reset
  // The request synchronizer and req_prev reset high, so after a reset a
  // request is served only once the request line has been seen low. A request
  // left over from before the reset is never served.
  logic link_rst_n;
  logic req_prev;
  logic serve;
  logic exec_q;

  assign link_rst_n = rst_n_core && !reg_rst_in_core;
  assign serve      = req_sync && !req_prev;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      req_prev <= 1'b1;
      exec_q   <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      req_prev <= req_sync;
      exec_q   <= serve;
      if (exec_q) begin
        core_ack <= 1'b1;
      end else if (!req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Request capture
  logic       exec_we;
  logic [2:0] exec_sel;
  logic       exec_bit0;

  always_ff @(posedge clk) begin
    if (serve) begin
      exec_we   <= req_we;
      exec_sel  <= req_sel;
      exec_bit0 <= req_bit0;
    end
  end

  // Write strobes
  logic err_clear;

  assign err_clear        = exec_q && exec_we && exec_sel == SEL_ERR_COUNT;
  assign bist_start_write = exec_q && exec_we && exec_sel == SEL_BIST_CTRL && exec_bit0;

  // Counters
  logic [7:0]  err_count;
  logic [15:0] unit_count;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      err_count <= '0;
    end else if (err_clear) begin
      err_count <= '0;
    end else if (err_pulse && err_count != 8'hFF) begin
      err_count <= err_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      unit_count <= '0;
    end else if (record_pulse) begin
      unit_count <= unit_count + 16'd1;
    end
  end

  // Held read data
  // No reset: a reply already on its way to the register domain must keep
  // its value through a core reset.
  logic [23:0] read_mux;

  always_comb begin
    case (exec_sel)
      SEL_BIST_STATUS: read_mux = {19'd0, bist_status};
      SEL_BIST_RESULT: read_mux = bist_result;
      SEL_BIST_CYCLES: read_mux = {8'd0, bist_cycles};
      SEL_ERR_COUNT:   read_mux = {16'd0, err_count};
      SEL_UNIT_COUNT:  read_mux = {8'd0, unit_count};
      SEL_DP_STATUS:   read_mux = {20'd0, loader_in_unit, copy_free, dp_idle};
      default:         read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (exec_q) begin
      core_rdata <= read_mux;
    end
  end

endmodule
