// Pass end of every context: truncating divides and the next window center.
module ftk_tile_divide
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,

  // PASS END READ
  input  logic [CONTEXTS-1:0]  ended,
  output logic                 divide_claim,
  output logic [CTX_W-1:0]     claim_ctx,
  input  logic [1:0]           divide_pass,
  input  logic [6:0]           divide_c0x,
  input  logic [6:0]           divide_c0y,
  input  logic [6:0]           divide_cx,
  input  logic [6:0]           divide_cy,
  input  logic [5:0]           divide_best_rc,
  input  logic [DOT_W-CONF_SHIFT-1:0] divide_peak,
  input  logic [WSUM_W-1:0]    divide_w,
  input  logic [XSUM_W-1:0]    divide_x,
  input  logic [XSUM_W-1:0]    divide_y,

  // CONFIDENCE
  output logic [DOT_W-CONF_SHIFT-1:0] final_peak,
  input  logic [CONF_W-1:0]    final_conf,
  input  logic                 final_lost,

  // W3
  output logic                 end_valid,
  output logic                 end_last,
  output logic [6:0]           end_cx,
  output logic [6:0]           end_cy,
  output logic [F_XY_W-1:0]    end_px,
  output logic [F_XY_W-1:0]    end_py,
  output logic [CONF_W-1:0]    end_conf,
  output logic                 end_lost
);

  localparam int QUOTIENT_W = 8;
  localparam int REMAINDER_W = XSUM_W + POS_FRAC;

  // STEPS
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] MAGNITUDE = 3'd2;
  localparam logic [2:0] DIVIDE = 3'd3;
  localparam logic [2:0] POSITION = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;

  logic [2:0] step;
  logic [2:0] count;

  // PICK LOWEST ENDED
  always_comb begin
    claim_ctx = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (ended[i]) claim_ctx = CTX_W'(i);
    end
  end

  assign divide_claim = step == IDLE && ended != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE:
          if (divide_claim) step <= READ;
        READ:
          step <= divide_pass == 2'd0 ? FINISH : MAGNITUDE;
        MAGNITUDE:
          step <= DIVIDE;
        DIVIDE:
          if (count == 3'd0) step <= POSITION;
        POSITION:
          step <= FINISH;
        default:
          step <= IDLE;
      endcase
    end
  end

  // DIVIDERS
  // Both quotients are at most 192 in magnitude because |X| and |Y| never exceed 3W, so eight
  // restoring steps from bit 7 down give the whole truncated quotient. Two quotient bits per
  // step missed the clock at the slow corner.
  logic [REMAINDER_W-1:0] divisor;
  logic [REMAINDER_W-1:0] remainder_x;
  logic [REMAINDER_W-1:0] remainder_y;
  logic [QUOTIENT_W-1:0] quotient_x;
  logic [QUOTIENT_W-1:0] quotient_y;
  logic negative_x;
  logic negative_y;
  logic [XSUM_W-1:0] sum_x;
  logic [XSUM_W-1:0] sum_y;
  logic [XSUM_W-1:0] magnitude_x;
  logic [XSUM_W-1:0] magnitude_y;
  logic [REMAINDER_W:0] trial_x;
  logic [REMAINDER_W:0] trial_y;

  assign magnitude_x = negative_x ? XSUM_W'(0) - sum_x : sum_x;
  assign magnitude_y = negative_y ? XSUM_W'(0) - sum_y : sum_y;
  assign trial_x = {1'b0, remainder_x} - {1'b0, divisor};
  assign trial_y = {1'b0, remainder_y} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    case (step)
      READ: begin
        divisor <= REMAINDER_W'(divide_w) << (QUOTIENT_W - 1);
        sum_x <= divide_x;
        sum_y <= divide_y;
        negative_x <= divide_x[XSUM_W-1];
        negative_y <= divide_y[XSUM_W-1];
        count <= 3'(QUOTIENT_W - 1);
      end
      MAGNITUDE: begin
        remainder_x <= {magnitude_x, POS_FRAC'(0)};
        remainder_y <= {magnitude_y, POS_FRAC'(0)};
      end
      DIVIDE: begin
        if (!trial_x[REMAINDER_W]) remainder_x <= trial_x[REMAINDER_W-1:0];
        if (!trial_y[REMAINDER_W]) remainder_y <= trial_y[REMAINDER_W-1:0];
        quotient_x <= {quotient_x[QUOTIENT_W-2:0], !trial_x[REMAINDER_W]};
        quotient_y <= {quotient_y[QUOTIENT_W-2:0], !trial_y[REMAINDER_W]};
        divisor <= divisor >> 1;
        count <= count - 3'd1;
      end
      default: begin
      end
    endcase
  end

  // PASS FIELDS
  // The pass, center and clamp bounds are copied in the read step, so the pass end does
  // not run through the context file's read mux.
  function automatic logic [7:0] low_bound(input logic [6:0] start);
    low_bound = {1'b0, start} < 8'(INTERIOR_LO + 3) ? 8'(INTERIOR_LO) : {1'b0, start} - 8'd3;
  endfunction

  function automatic logic [7:0] high_bound(input logic [6:0] start, input logic [6:0] high);
    high_bound = {1'b0, start} + 8'd3 > {1'b0, high} ? {1'b0, high} : {1'b0, start} + 8'd3;
  endfunction

  logic last_pass;
  logic [6:0] center_x;
  logic [6:0] center_y;
  logic [7:0] low_x;
  logic [7:0] low_y;
  logic [7:0] high_x;
  logic [7:0] high_y;

  always_ff @(posedge clk) begin
    if (step == READ) begin
      last_pass <= divide_pass == 2'd3;
      final_peak <= divide_peak;
      center_x <= divide_cx;
      center_y <= divide_cy;
      low_x <= low_bound(divide_c0x);
      low_y <= low_bound(divide_c0y);
      high_x <= high_bound(divide_c0x, 7'(INTERIOR_X_HI));
      high_y <= high_bound(divide_c0y, 7'(INTERIOR_Y_HI));
    end
  end

  // POSITION AND NEXT CENTER
  // The coarse pass moves to its best window position, a fine pass to its rounded position.
  // Because the center is a whole position, round(64c + q) is c + ((q + 32) >>> 6).
  logic [9:0] signed_x;
  logic [9:0] signed_y;
  logic [7:0] offset_x;
  logic [7:0] offset_y;
  logic [F_XY_W-1:0] position_x;
  logic [F_XY_W-1:0] position_y;
  logic [7:0] candidate_x;
  logic [7:0] candidate_y;

  assign signed_x = negative_x ? 10'd0 - 10'(quotient_x) : 10'(quotient_x);
  assign signed_y = negative_y ? 10'd0 - 10'(quotient_y) : 10'(quotient_y);
  assign offset_x = 8'($signed(signed_x + 10'd32) >>> POS_FRAC);
  assign offset_y = 8'($signed(signed_y + 10'd32) >>> POS_FRAC);

  always_ff @(posedge clk) begin
    if (step == POSITION) begin
      position_x <= {center_x, POS_FRAC'(0)} + F_XY_W'($signed(signed_x));
      position_y <= {center_y, POS_FRAC'(0)} + F_XY_W'($signed(signed_y));
    end
  end

  always_ff @(posedge clk) begin
    if (step == READ) begin
      candidate_x <= {1'b0, divide_c0x} + 8'(divide_best_rc[2:0]) - 8'd3;
      candidate_y <= {1'b0, divide_c0y} + 8'(divide_best_rc[5:3]) - 8'd3;
    end else if (step == POSITION) begin
      candidate_x <= {1'b0, center_x} + offset_x;
      candidate_y <= {1'b0, center_y} + offset_y;
    end
  end

  function automatic logic [6:0] clamp_center(input logic [7:0] candidate, input logic [7:0] low,
                                                input logic [7:0] high);
    if (candidate < low) clamp_center = low[6:0];
    else if (candidate > high) clamp_center = high[6:0];
    else clamp_center = candidate[6:0];
  endfunction

  // W3
  assign end_valid = step == FINISH;
  assign end_last = last_pass;
  assign end_cx = clamp_center(candidate_x, low_x, high_x);
  assign end_cy = clamp_center(candidate_y, low_y, high_y);
  assign end_px = position_x;
  assign end_py = position_y;
  assign end_conf = final_conf;
  assign end_lost = final_lost;

  // PASS END CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    !(step == READ && divide_pass != 2'd0) || divide_w != '0);
  assert property (@(posedge clk) disable iff (!reset_n)
    !(step == DIVIDE && count == 3'(QUOTIENT_W - 1)) || remainder_x < (divisor << 1) && remainder_y < (divisor << 1));

endmodule
