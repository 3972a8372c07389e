// Template blend, confidence, loss test and result beats of a finished track.
module ftk_tile_update
  import ftk_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [BLEND_W-1:0]   param_blend,
  input  logic [LOSS_W-1:0]    param_loss,

  // OPERANDS
  input  logic                 operand_valid,
  input  logic [1:0]           operand_pass,
  input  logic [DESC_W-1:0]    operand_desc,
  input  logic [DESC_W-1:0]    operand_template,
  output logic [DESC_W-1:0]    final_blend,

  // CONFIDENCE
  input  logic [DOT_W-CONF_SHIFT-1:0] final_peak,
  output logic [CONF_W-1:0]    final_conf,
  output logic                 final_lost,

  // RESULT BEATS
  input  logic [1:0]           unload_beat,
  input  logic [ID_W-1:0]      unload_id,
  input  logic [GEN_W-1:0]     unload_gen,
  input  logic [FRAME_W-1:0]   unload_frame,
  input  logic [CAMERA_W-1:0]  unload_camera,
  input  logic [CONF_W-1:0]    unload_conf,
  input  logic [F_XY_W-1:0]    unload_x,
  input  logic [F_XY_W-1:0]    unload_y,
  input  logic                 unload_lost,
  input  logic                 unload_skipped,
  input  logic [DESC_W-1:0]    unload_template,
  output logic [63:0]          beat_word
);

  // LANE BLEND
  // Every candidate of the last fine pass is blended, and the context keeps the one whose
  // descriptor wins, which gives the same template as blending the winner afterwards.
  // The shifted step is registered ahead of the add and the clamp.
  logic [LANES*9-1:0] step_next;
  logic [LANES*9-1:0] step_p2;
  logic [DESC_W-1:0] template_p2;
  logic [DESC_W-1:0] blend_next;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic signed [8:0] difference;
    logic signed [9:0] sum;

    assign difference = 9'($signed(operand_desc[8*i +: 8])) - 9'($signed(operand_template[8*i +: 8]));
    assign step_next[9*i +: 9] = difference >>> param_blend;
    assign sum = 10'($signed(template_p2[8*i +: 8])) + 10'($signed(step_p2[9*i +: 9]));
    assign blend_next[8*i +: 8] = sum > 10'sd127 ? 8'sd127 : sum < -10'sd128 ? -8'sd128 : sum[7:0];
  end

  // BLEND LINE
  logic last_pass;
  logic blend_valid [2];
  logic blend_clk [3];
  logic [DESC_W-1:0] blend_p3;
  logic [DESC_W-1:0] blend_p4;

  assign last_pass = operand_valid && operand_pass == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blend_valid[0] <= 1'b0;
      blend_valid[1] <= 1'b0;
    end else begin
      blend_valid[0] <= last_pass;
      blend_valid[1] <= blend_valid[0];
    end
  end

  ftk_clock_gate u_gate0 (
    .CLK(clk),
    .ENA(last_pass),
    .SE(scan_en),
    .GCLK(blend_clk[0])
  );

  ftk_clock_gate u_gate1 (
    .CLK(clk),
    .ENA(blend_valid[0]),
    .SE(scan_en),
    .GCLK(blend_clk[1])
  );

  ftk_clock_gate u_gate2 (
    .CLK(clk),
    .ENA(blend_valid[1]),
    .SE(scan_en),
    .GCLK(blend_clk[2])
  );

  always_ff @(posedge blend_clk[0]) begin
    step_p2 <= step_next;
    template_p2 <= operand_template;
  end

  always_ff @(posedge blend_clk[1]) begin
    blend_p3 <= blend_next;
  end

  always_ff @(posedge blend_clk[2]) begin
    blend_p4 <= blend_p3;
  end

  assign final_blend = blend_p4;

  // CONFIDENCE AND LOSS
  assign final_conf = final_peak[11] ? 8'd0 : final_peak[10:8] != '0 ? 8'd255 : final_peak[7:0];
  assign final_lost = final_conf < param_loss;

  // RESULT BEATS
  // The context file picks the blended or the stored template with the status.
  logic [2:0] status;
  logic [63:0] fields;

  assign status = unload_skipped ? ST_SKIPPED : unload_lost ? ST_LOST : ST_OK;

  always_comb begin
    fields = '0;
    fields[F_ID_LSB +: ID_W] = unload_id;
    fields[F_GEN_LSB +: GEN_W] = unload_gen;
    fields[F_FRAME_LSB +: FRAME_W] = unload_frame;
    fields[F_STATUS_LSB +: 3] = status;
    fields[F_CAMERA_LSB +: CAMERA_W] = unload_camera;
    fields[F_CONF_LSB +: CONF_W] = unload_conf;
    fields[F_Y_LSB +: F_XY_W] = unload_y;
    fields[F_X_LSB +: F_XY_W] = unload_x;
  end

  always_comb begin
    case (unload_beat)
      2'd0: beat_word = fields;
      2'd1: beat_word = unload_template[63:0];
      default: beat_word = unload_template[127:64];
    endcase
  end

endmodule
