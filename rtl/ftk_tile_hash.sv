// Descriptor hash, Hamming distance and coarse argmin of the tile.
module ftk_tile_hash
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [HASH_T_W-1:0]  param_hash_t,
  input  logic [7:0]           param_hash_floor,

  // TEMPLATE BEAT HASH
  input  logic [63:0]          load_data,
  output logic [15:0]          load_hash,

  // INPUT REGISTER
  input  logic                 tag_valid,
  input  logic [CTX_W-1:0]     tag_ctx,
  input  logic [2:0]           tag_row,
  input  logic [2:0]           tag_col,
  input  logic [1:0]           tag_pass,
  input  logic [DESC_W-1:0]    input_desc,
  input  logic [HASH_W-1:0]    r2_hash,

  // R3 COARSE ARGMIN
  output logic                 best_valid,
  output logic [CTX_W-1:0]     best_ctx,
  output logic [11:0]          best_value
);

  // Bit 2i is the sign of lane i, bit 2i+1 is set when its magnitude reaches the threshold.
  // A negative lane is compared with the negated threshold (the floor), so no lane is negated.
  function automatic logic [1:0] lane_hash(input logic [7:0] value, input logic [HASH_T_W-1:0] threshold,
                                           input logic [7:0] floor);
    lane_hash = {value[7] ? $signed(value) <= $signed(floor) : value >= {1'b0, threshold}, value[7]};
  endfunction

  // TEMPLATE BEAT HASH
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_hash[2*i +: 2] = lane_hash(load_data[8*i +: 8], param_hash_t, param_hash_floor);
    end
  end

  // HASH DIFFERENCE
  logic [HASH_W-1:0] desc_hash;
  logic difference_valid;
  logic [HASH_W-1:0] difference;
  logic [CTX_W-1:0] difference_ctx;
  logic [5:0] difference_rc;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      desc_hash[2*i +: 2] = lane_hash(input_desc[8*i +: 8], param_hash_t, param_hash_floor);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) difference_valid <= 1'b0;
    else difference_valid <= tag_valid && tag_pass == 2'd0;
  end

  always_ff @(posedge clk) begin
    difference <= desc_hash ^ r2_hash;
    difference_ctx <= tag_ctx;
    difference_rc <= {tag_row, tag_col};
  end

  // HAMMING DISTANCE
  logic [5:0] distance_next;
  logic distance_valid;
  logic [5:0] distance;
  logic [CTX_W-1:0] distance_ctx;
  logic [5:0] distance_rc;

  always_comb begin
    distance_next = '0;
    for (int i = 0; i < HASH_W; i++) begin
      distance_next = distance_next + 6'(difference[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) distance_valid <= 1'b0;
    else distance_valid <= difference_valid;
  end

  always_ff @(posedge clk) begin
    distance <= distance_next;
    distance_ctx <= difference_ctx;
    distance_rc <= difference_rc;
  end

  // COARSE ARGMIN KEY
  // Distance above window position makes one key, so ties go to the lowest window index
  // whatever the arrival order.
  assign best_valid = distance_valid;
  assign best_ctx = distance_ctx;
  assign best_value = {distance, distance_rc};

endmodule
