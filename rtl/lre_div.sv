// ----------------------------------------------------------------------------
// lre_div.sv : shared 48/32-bit signed divider
// ----------------------------------------------------------------------------

module lre_div
  import lre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req0,
  input  logic [DIV_NUM_W-1:0] num0,
  input  logic [DIV_DEN_W-1:0] den0,
  output logic                 gnt0,
  output logic                 done0,
  output logic [31:0]          quo0,
  output logic                 zero0,

  input  logic                 req1,
  input  logic [DIV_NUM_W-1:0] num1,
  input  logic [DIV_DEN_W-1:0] den1,
  output logic                 gnt1,
  output logic                 done1,
  output logic [31:0]          quo1,
  output logic                 zero1
);

  // Schedule, counted from the grant cycle
  localparam int SIGN_CYCLE = DIV_LATENCY - 1;
  localparam int SAT_CYCLE  = SIGN_CYCLE - 1;
  localparam int ITER_LAST  = SAT_CYCLE - 1;
  localparam int ITER_FIRST = ITER_LAST - DIV_NUM_W + 1;
  localparam int MAG_CYCLE  = ITER_FIRST - 1;

  logic       busy;
  logic [5:0] cycle;
  logic       client;
  logic       priority1;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  always_comb begin
    gnt0 = 1'b0;
    gnt1 = 1'b0;
    if (!busy) begin
      if (req0 && (!req1 || !priority1)) begin
        gnt0 = 1'b1;
      end else if (req1) begin
        gnt1 = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      cycle     <= '0;
      client    <= 1'b0;
      priority1 <= 1'b0;
    end else begin
      if (gnt0 || gnt1) begin
        busy      <= 1'b1;
        cycle     <= 6'd1;
        client    <= gnt1;
        priority1 <= gnt0;
      end else if (busy) begin
        cycle <= cycle + 6'd1;
        if (cycle == 6'(SIGN_CYCLE)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [DIV_NUM_W-1:0] op_num;
  logic [DIV_DEN_W-1:0] op_den;

  always_ff @(posedge clk) begin
    if (gnt0 || gnt1) begin
      op_num <= gnt1 ? num1 : num0;
      op_den <= gnt1 ? den1 : den0;
    end
  end

  // ==========================================================================
  // Magnitudes and restoring iteration
  // ==========================================================================

  // The numerator register shifts its bits out at the top and takes the
  // quotient bits in at the bottom. The remainder stays below the divisor,
  // so 31 bits hold it even for a divisor of 2**31.
  logic [DIV_NUM_W-1:0] quotient;
  logic [30:0]          remainder;
  logic [DIV_DEN_W-1:0] den_mag;
  logic                 negative;
  logic                 zero_den;
  logic [DIV_DEN_W:0]   trial;

  assign trial = {1'b0, remainder, quotient[DIV_NUM_W-1]} - {1'b0, den_mag};

  always_ff @(posedge clk) begin
    if (busy && cycle == 6'(MAG_CYCLE)) begin
      quotient  <= op_num[DIV_NUM_W-1] ? -op_num : op_num;
      remainder <= '0;
      den_mag   <= op_den[DIV_DEN_W-1] ? -op_den : op_den;
      negative  <= op_num[DIV_NUM_W-1] ^ op_den[DIV_DEN_W-1];
      zero_den  <= op_den == '0;
    end else if (busy && cycle >= 6'(ITER_FIRST) && cycle <= 6'(ITER_LAST)) begin
      if (!trial[DIV_DEN_W]) begin
        remainder <= trial[30:0];
        quotient  <= {quotient[DIV_NUM_W-2:0], 1'b1};
      end else begin
        remainder <= {remainder[29:0], quotient[DIV_NUM_W-1]};
        quotient  <= {quotient[DIV_NUM_W-2:0], 1'b0};
      end
    end
  end

  // ==========================================================================
  // Saturation and sign
  // ==========================================================================

  // A zero divisor sets every quotient bit, so it saturates like any other
  // overflow and needs no path of its own.
  logic        over_pos;
  logic        over_neg;
  logic [31:0] mag_sat;
  logic [31:0] quo_out;
  logic        zero_out;
  logic        done_out;
  logic        done_client;

  assign over_pos = |quotient[DIV_NUM_W-1:31];
  assign over_neg = (|quotient[DIV_NUM_W-1:32]) || (quotient[31] && (|quotient[30:0]));

  always_ff @(posedge clk) begin
    if (busy && cycle == 6'(SAT_CYCLE)) begin
      if (negative) begin
        mag_sat <= over_neg ? 32'h8000_0000 : quotient[31:0];
      end else begin
        mag_sat <= over_pos ? 32'h7fff_ffff : quotient[31:0];
      end
    end
    if (busy && cycle == 6'(SIGN_CYCLE)) begin
      quo_out  <= negative ? -mag_sat : mag_sat;
      zero_out <= zero_den;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_out    <= 1'b0;
      done_client <= 1'b0;
    end else begin
      done_out    <= busy && cycle == 6'(SIGN_CYCLE);
      done_client <= client;
    end
  end

  assign done0 = done_out && !done_client;
  assign done1 = done_out && done_client;
  assign quo0  = quo_out;
  assign quo1  = quo_out;
  assign zero0 = zero_out;
  assign zero1 = zero_out;

endmodule
