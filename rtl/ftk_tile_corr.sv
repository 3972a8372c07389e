// Sixteen-lane INT8 dot product of each fetched descriptor with its template.
module ftk_tile_corr
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // BAND DATA
  input  logic                 win_data_valid,
  input  logic [DESC_W-1:0]    win_data,

  // TAG AT THE INPUT REGISTER
  input  logic                 tag_valid,
  input  logic [CTX_W-1:0]     tag_ctx,
  input  logic [2:0]           tag_row,
  input  logic [2:0]           tag_col,
  input  logic [1:0]           tag_pass,

  // R2 CORRELATION OPERAND
  output logic [CTX_W-1:0]     r2_ctx,
  input  logic [DESC_W-1:0]    r2_template,

  // OPERANDS
  output logic [DESC_W-1:0]    input_desc,
  output logic                 operand_valid,
  output logic [1:0]           operand_pass,
  output logic [DESC_W-1:0]    operand_desc,
  output logic [DESC_W-1:0]    operand_template,

  // REFERENCE READ
  output logic [CTX_W-1:0]     reference_ctx,

  // DOT PRODUCT
  output logic                 dot_valid,
  output logic [CTX_W-1:0]     dot_ctx,
  output logic [2:0]           dot_row,
  output logic [2:0]           dot_col,
  output logic [1:0]           dot_pass,
  output logic [DOT_W-1:0]     dot
);

  localparam int PRODUCT_W = 16;
  localparam int QUAD_W = 18;

  // INPUT REGISTER
  logic input_clk;

  ftk_clock_gate u_input_gate (
    .CLK(clk),
    .ENA(win_data_valid),
    .SE(scan_en),
    .GCLK(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc <= win_data;
  end

  assign r2_ctx = tag_ctx;

  // BOOTH DIGITS
  // Radix-4 Booth digits of every descriptor lane are decoded ahead of the operand
  // register, so the product stage starts at the row select.
  logic [4*LANES-1:0] one_next;
  logic [4*LANES-1:0] two_next;
  logic [4*LANES-1:0] negate_next;

  for (genvar i = 0; i < LANES; i++) begin : g_digits
    logic [8:0] multiplier;

    assign multiplier = {input_desc[8*i +: 8], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [2:0] triple;

      assign triple = multiplier[2*j +: 3];
      assign one_next[4*i+j] = triple[1] ^ triple[0];
      assign two_next[4*i+j] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
      assign negate_next[4*i+j] = triple[2] && !(triple[1] && triple[0]);
    end
  end

  // OPERAND REGISTER
  logic operand_clk;
  logic [CTX_W-1:0] operand_ctx;
  logic [2:0] operand_row;
  logic [2:0] operand_col;
  logic [4*LANES-1:0] operand_one;
  logic [4*LANES-1:0] operand_two;
  logic [4*LANES-1:0] operand_negate;

  ftk_clock_gate u_operand_gate (
    .CLK(clk),
    .ENA(tag_valid),
    .SE(scan_en),
    .GCLK(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_desc <= input_desc;
    operand_one <= one_next;
    operand_two <= two_next;
    operand_negate <= negate_next;
    operand_template <= r2_template;
    operand_ctx <= tag_ctx;
    operand_row <= tag_row;
    operand_col <= tag_col;
    operand_pass <= tag_pass;
  end

  // LANE PRODUCTS
  // The Booth digits of the descriptor lane select the template lane, so each product
  // is a sum of four rows and their negation bits.
  logic [LANES-1:0][PRODUCT_W-1:0] product_next;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [7:0] multiplicand;
    logic [8:0] booth_row [4];
    logic [3:0] negate;

    assign multiplicand = operand_template[8*i +: 8];

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [8:0] magnitude;

      assign negate[j] = operand_negate[4*i+j];
      assign magnitude = operand_one[4*i+j] ? {multiplicand[7], multiplicand}
                       : operand_two[4*i+j] ? {multiplicand, 1'b0} : 9'd0;
      assign booth_row[j] = negate[j] ? ~magnitude : magnitude;
    end

    assign product_next[i] = PRODUCT_W'($signed(booth_row[0]))
                           + (PRODUCT_W'($signed(booth_row[1])) << 2)
                           + (PRODUCT_W'($signed(booth_row[2])) << 4)
                           + (PRODUCT_W'($signed(booth_row[3])) << 6)
                           + {9'd0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};
  end

  logic product_valid;
  logic product_clk;
  // Packed, since synthesis names the registers of an unpacked array in another order
  // than sign-off's reading of the RTL.
  logic [LANES-1:0][PRODUCT_W-1:0] product;
  logic [CTX_W-1:0] product_ctx;
  logic [2:0] product_row;
  logic [2:0] product_col;
  logic [1:0] product_pass;

  ftk_clock_gate u_product_gate (
    .CLK(clk),
    .ENA(operand_valid),
    .SE(scan_en),
    .GCLK(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
    product_ctx <= operand_ctx;
    product_row <= operand_row;
    product_col <= operand_col;
    product_pass <= operand_pass;
  end

  // QUAD SUMS
  logic quad_valid;
  logic [3:0][QUAD_W-1:0] quad;
  logic [CTX_W-1:0] quad_ctx;
  logic [2:0] quad_row;
  logic [2:0] quad_col;
  logic [1:0] quad_pass;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad[q] <= QUAD_W'($signed(product[4*q]))
               + QUAD_W'($signed(product[4*q+1]))
               + QUAD_W'($signed(product[4*q+2]))
               + QUAD_W'($signed(product[4*q+3]));
    end
    quad_ctx <= product_ctx;
    quad_row <= product_row;
    quad_col <= product_col;
    quad_pass <= product_pass;
  end

  assign reference_ctx = quad_ctx;

  // DOT PRODUCT
  always_ff @(posedge clk) begin
    dot <= DOT_W'($signed(quad[0])) + DOT_W'($signed(quad[1]))
         + DOT_W'($signed(quad[2])) + DOT_W'($signed(quad[3]));
    dot_ctx <= quad_ctx;
    dot_row <= quad_row;
    dot_col <= quad_col;
    dot_pass <= quad_pass;
  end

  // VALID LINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      quad_valid <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      operand_valid <= tag_valid;
      product_valid <= operand_valid;
      quad_valid <= product_valid;
      dot_valid <= quad_valid;
    end
  end

endmodule
