// Peak tracking, table exponent weights and weighted sums of the fine passes.
module ftk_tile_softargmax
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [SM_W-1:0]      param_sm,

  // DOT PRODUCT
  input  logic                 dot_valid,
  input  logic [CTX_W-1:0]     dot_ctx,
  input  logic [2:0]           dot_row,
  input  logic [2:0]           dot_col,
  input  logic [1:0]           dot_pass,
  input  logic [DOT_W-1:0]     dot,

  // R3 PEAK AND FINAL DESCRIPTOR
  input  logic [DOT_W-1:0]     peak_reference,
  output logic                 peak_valid,
  output logic [CTX_W-1:0]     peak_ctx,
  output logic [DOT_W-1:0]     peak_new_value,
  output logic [5:0]           peak_new_rc,
  output logic                 peak_final,

  // R3 WEIGHTED SUMS
  output logic [CTX_W-1:0]     sum_read_ctx,
  output logic [CTX_W-1:0]     sum_ctx,
  input  logic [WSUM_W-1:0]    sum_w,
  input  logic [XSUM_W-1:0]    sum_x,
  input  logic [XSUM_W-1:0]    sum_y,
  output logic                 sum_write,
  output logic [WSUM_W-1:0]    sum_new_w,
  output logic [XSUM_W-1:0]    sum_new_x,
  output logic [XSUM_W-1:0]    sum_new_y
);

  localparam int DIFF_W = DOT_W + 1;
  localparam int MOMENT_W = WEIGHT_W + 2;

  // PEAK CANDIDATE
  assign peak_valid = dot_valid;
  assign peak_ctx = dot_ctx;
  assign peak_new_value = dot;
  assign peak_new_rc = {dot_row, dot_col};
  assign peak_final = dot_pass == 2'd3;

  // DIFFERENCE TO REFERENCE
  // The context file reads the reference in the cycle before the dot product.
  logic [DOT_W-1:0] reference;
  logic difference_valid;
  logic [DIFF_W-1:0] difference;
  logic [CTX_W-1:0] difference_ctx;
  logic [2:0] difference_row;
  logic [2:0] difference_col;

  always_ff @(posedge clk) begin
    reference <= peak_reference;
  end

  always_ff @(posedge clk) begin
    difference <= DIFF_W'($signed(dot)) - DIFF_W'($signed(reference));
    difference_ctx <= dot_ctx;
    difference_row <= dot_row;
    difference_col <= dot_col;
  end

  // EXPONENT
  logic exponent_valid;
  logic signed [DIFF_W-1:0] shifted;
  logic [8:0] exponent_next;
  logic [8:0] exponent;
  logic [CTX_W-1:0] exponent_ctx;
  logic [2:0] exponent_row;
  logic [2:0] exponent_col;

  assign shifted = $signed(difference) >>> param_sm;
  assign exponent_next = shifted > 21'sd128 ? 9'd128 : shifted < -21'sd128 ? 9'h180 : shifted[8:0];

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
    exponent_ctx <= difference_ctx;
    exponent_row <= difference_row;
    exponent_col <= difference_col;
  end

  // WEIGHT
  logic weight_valid;
  logic [4:0] weight_shift;
  logic [WEIGHT_W-1:0] weight;
  logic [MOMENT_W-1:0] weight_triple;
  logic [CTX_W-1:0] weight_ctx;
  logic [2:0] weight_row;
  logic [2:0] weight_col;

  // Integer part plus eight, 0..16, since the exponent is at least -8.
  logic [7:0] fraction;

  assign weight_shift = exponent[8:4] + 5'd8;

  ftk_tile_exp_table u_exp_table (
    .k(exponent[3:0]),
    .fraction(fraction)
  );

  // The triple weight comes from its own table entry and shifter, so the next stage
  // only selects.
  always_ff @(posedge clk) begin
    weight <= WEIGHT_W'(fraction) << weight_shift;
    weight_triple <= MOMENT_W'(10'(fraction) * 10'd3) << weight_shift;
    weight_ctx <= exponent_ctx;
    weight_row <= exponent_row;
    weight_col <= exponent_col;
  end

  // MOMENTS
  // The moment magnitudes and signs go to the sums separately, so no negation sits in
  // the stage before the sums.
  logic moment_valid;
  logic [WEIGHT_W-1:0] moment_w;
  logic [MOMENT_W-1:0] moment_x;
  logic [MOMENT_W-1:0] moment_y;
  logic negative_x;
  logic negative_y;
  logic [CTX_W-1:0] moment_ctx;
  logic forward;
  logic [WSUM_W-1:0] moment_sum_w;
  logic [XSUM_W-1:0] moment_sum_x;
  logic [XSUM_W-1:0] moment_sum_y;

  function automatic logic [MOMENT_W-1:0] moment(input logic [WEIGHT_W-1:0] w, input logic [MOMENT_W-1:0] w3,
                                                  input logic [2:0] index);
    case (index)
      3'd0, 3'd6: moment = w3;
      3'd1, 3'd5: moment = MOMENT_W'(w) << 1;
      3'd2, 3'd4: moment = MOMENT_W'(w);
      default: moment = '0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    moment_w <= weight;
    moment_x <= moment(weight, weight_triple, weight_col);
    moment_y <= moment(weight, weight_triple, weight_row);
    negative_x <= weight_col < 3'd3;
    negative_y <= weight_row < 3'd3;
    moment_ctx <= weight_ctx;
  end

  // SUM READ
  // The sums of a context are read with its weight, one stage ahead of the add. A write
  // of the same context in that cycle is forwarded in place of the stale read.
  assign sum_read_ctx = weight_ctx;
  assign forward = moment_valid && moment_ctx == weight_ctx;

  always_ff @(posedge clk) begin
    moment_sum_w <= forward ? sum_new_w : sum_w;
    moment_sum_x <= forward ? sum_new_x : sum_x;
    moment_sum_y <= forward ? sum_new_y : sum_y;
  end

  // WEIGHTED SUMS
  assign sum_ctx = moment_ctx;
  assign sum_write = moment_valid;
  assign sum_new_w = moment_sum_w + WSUM_W'(moment_w);
  assign sum_new_x = moment_sum_x + (XSUM_W'(moment_x) ^ {XSUM_W{negative_x}}) + XSUM_W'(negative_x);
  assign sum_new_y = moment_sum_y + (XSUM_W'(moment_y) ^ {XSUM_W{negative_y}}) + XSUM_W'(negative_y);

  // VALID LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      exponent_valid <= 1'b0;
      weight_valid <= 1'b0;
      moment_valid <= 1'b0;
    end else begin
      difference_valid <= dot_valid;
      exponent_valid <= difference_valid;
      weight_valid <= exponent_valid;
      moment_valid <= weight_valid;
    end
  end

endmodule
