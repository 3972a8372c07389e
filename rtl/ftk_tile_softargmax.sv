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
  output logic [CTX_W-1:0]     peak_ctx,
  input  logic [DOT_W-1:0]     peak_value,
  input  logic [5:0]           peak_rc,
  input  logic [DOT_W-1:0]     peak_reference,
  output logic                 peak_write,
  output logic [DOT_W-1:0]     peak_new_value,
  output logic [5:0]           peak_new_rc,
  output logic                 final_write,

  // R3 WEIGHTED SUMS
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

  // PEAK
  // The sign bit is flipped so that one unsigned compare orders the dot products, and the
  // inverted window position breaks ties toward the lowest index.
  logic [DOT_W+5:0] candidate_key;
  logic [DOT_W+5:0] peak_key;

  assign peak_ctx = dot_ctx;
  assign candidate_key = {~dot[DOT_W-1], dot[DOT_W-2:0], ~{dot_row, dot_col}};
  assign peak_key = {~peak_value[DOT_W-1], peak_value[DOT_W-2:0], ~peak_rc};
  assign peak_write = dot_valid && candidate_key > peak_key;
  assign peak_new_value = dot;
  assign peak_new_rc = {dot_row, dot_col};
  assign final_write = peak_write && dot_pass == 2'd3;

  // DIFFERENCE TO REFERENCE
  logic difference_valid;
  logic [DIFF_W-1:0] difference;
  logic [CTX_W-1:0] difference_ctx;
  logic [2:0] difference_row;
  logic [2:0] difference_col;

  always_ff @(posedge clk) begin
    difference <= DIFF_W'($signed(dot)) - DIFF_W'($signed(peak_reference));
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
  assign weight_shift = exponent[8:4] + 5'd8;

  // The triple weight comes from its own table entry and shifter, so the next stage
  // only selects.
  always_ff @(posedge clk) begin
    weight <= WEIGHT_W'(exp_fraction(exponent[3:0])) << weight_shift;
    weight_triple <= MOMENT_W'(10'(exp_fraction(exponent[3:0])) * 10'd3) << weight_shift;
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

  // WEIGHTED SUMS
  assign sum_ctx = moment_ctx;
  assign sum_write = moment_valid;
  assign sum_new_w = sum_w + WSUM_W'(moment_w);
  assign sum_new_x = sum_x + (XSUM_W'(moment_x) ^ {XSUM_W{negative_x}}) + XSUM_W'(negative_x);
  assign sum_new_y = sum_y + (XSUM_W'(moment_y) ^ {XSUM_W{negative_y}}) + XSUM_W'(negative_y);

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
