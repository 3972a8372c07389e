// Tracker tile running the four window passes of up to CONTEXTS tracks at once.
module ftk_tile
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // SETTINGS
  input  logic [HASH_T_W-1:0]   param_hash_t,
  input  logic [SM_W-1:0]       param_sm,
  input  logic [BLEND_W-1:0]    param_blend,
  input  logic [LOSS_W-1:0]     param_loss,

  // WINDOW FETCH
  input  logic                  win_slot_valid,
  input  logic [2:0]            win_slot_bank,
  output logic                  win_req_valid,
  output logic [BAND_ADDR_W-1:0] win_req_addr,
  input  logic                  win_data_valid,
  input  logic [DESC_W-1:0]     win_data,
  input  logic [FRAME_W-1:0]    win_rows_frame,
  input  logic [6:0]            win_rows_done,
  input  logic                  win_rows_final,

  // TRACK LOAD AND UNLOAD
  input  logic                  trk_in_valid,
  output logic                  trk_in_ready,
  input  logic [63:0]           trk_in_data,
  input  logic                  trk_in_last,
  output logic                  trk_out_valid,
  input  logic                  trk_out_ready,
  output logic [63:0]           trk_out_data,
  output logic                  trk_out_last,

  // SCAN
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out
);

  localparam int CTX_W = $clog2(CONTEXTS);

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // RESET STAGE
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // SETTINGS REGISTER
  // Settings are static while any track is in the tile, so one register stage only
  // takes the pins out of the pass logic.
  logic [HASH_T_W-1:0] hash_t;
  logic [7:0] hash_floor;
  logic [SM_W-1:0] sm;
  logic [BLEND_W-1:0] blend;
  logic [LOSS_W-1:0] loss;

  always_ff @(posedge core_clk) begin
    hash_t <= param_hash_t;
    hash_floor <= 8'd0 - {1'b0, param_hash_t};
    sm <= param_sm;
    blend <= param_blend;
    loss <= param_loss;
  end

  // CONTEXT FLAGS AND ISSUE VIEW
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] free_next;
  logic [CONTEXTS-1:0] done;
  logic [CONTEXTS-1:0] ended;
  logic [CONTEXTS-1:0] fetching;
  logic [CONTEXTS-1:0] abort;
  logic [48:0] mask [CONTEXTS];
  logic [6:0] center_x [CONTEXTS];
  logic [6:0] center_y [CONTEXTS];
  logic [FRAME_W-1:0] frame [CONTEXTS];

  // LOAD AND UNLOAD
  logic load_valid;
  logic [CTX_W-1:0] load_ctx;
  logic [CONTEXTS-1:0] load_select;
  logic [1:0] load_beat;
  logic [63:0] load_data;
  logic [15:0] load_hash;
  logic [6:0] load_c0x;
  logic [6:0] load_c0y;
  logic unload_claim;
  logic [CTX_W-1:0] unload_claim_ctx;
  logic unload_free;
  logic [1:0] unload_beat;
  logic [63:0] beat_word;
  logic [ID_W-1:0] unload_id;
  logic [GEN_W-1:0] unload_gen;
  logic [FRAME_W-1:0] unload_frame;
  logic [CAMERA_W-1:0] unload_camera;
  logic [CONF_W-1:0] unload_conf;
  logic [F_XY_W-1:0] unload_x;
  logic [F_XY_W-1:0] unload_y;
  logic unload_lost;
  logic unload_skipped;
  logic [DESC_W-1:0] unload_template;

  // ISSUE AND TAG
  logic [CONTEXTS-1:0] r1_select;
  logic [2:0] eligible_row [CONTEXTS];
  logic [2:0] eligible_col [CONTEXTS];
  logic [6:0] r1_x;
  logic [3:0] r1_y;
  logic [1:0] r1_pass;
  logic tag_valid;
  logic [CTX_W-1:0] tag_ctx;
  logic [2:0] tag_row;
  logic [2:0] tag_col;
  logic [1:0] tag_pass;

  // CORRELATION
  logic [CTX_W-1:0] r2_ctx;
  logic [DESC_W-1:0] r2_template;
  logic [HASH_W-1:0] r2_hash;
  logic [DESC_W-1:0] input_desc;
  logic operand_valid;
  logic [1:0] operand_pass;
  logic [DESC_W-1:0] operand_desc;
  logic [DESC_W-1:0] operand_template;
  logic dot_valid;
  logic [CTX_W-1:0] dot_ctx;
  logic [2:0] dot_row;
  logic [2:0] dot_col;
  logic [1:0] dot_pass;
  logic [DOT_W-1:0] dot;
  logic [CTX_W-1:0] reference_ctx;

  // SOFT-ARGMAX STATE
  logic best_valid;
  logic [CTX_W-1:0] best_ctx;
  logic [11:0] best_value;
  logic [DOT_W-1:0] peak_reference;
  logic peak_valid;
  logic [CTX_W-1:0] peak_ctx;
  logic [DOT_W-1:0] peak_new_value;
  logic [5:0] peak_new_rc;
  logic peak_final;
  logic [DESC_W-1:0] final_blend;
  logic [CTX_W-1:0] sum_read_ctx;
  logic [CTX_W-1:0] sum_ctx;
  logic [WSUM_W-1:0] sum_w;
  logic [XSUM_W-1:0] sum_x;
  logic [XSUM_W-1:0] sum_y;
  logic sum_write;
  logic [WSUM_W-1:0] sum_new_w;
  logic [XSUM_W-1:0] sum_new_x;
  logic [XSUM_W-1:0] sum_new_y;

  // PASS END
  logic divide_claim;
  logic [CTX_W-1:0] claim_ctx;
  logic [1:0] divide_pass;
  logic [6:0] divide_c0x;
  logic [6:0] divide_c0y;
  logic [6:0] divide_cx;
  logic [6:0] divide_cy;
  logic [5:0] divide_best_rc;
  logic [DOT_W-CONF_SHIFT-1:0] divide_peak;
  logic [WSUM_W-1:0] divide_w;
  logic [XSUM_W-1:0] divide_x;
  logic [XSUM_W-1:0] divide_y;
  logic [DOT_W-CONF_SHIFT-1:0] final_peak;
  logic [CONF_W-1:0] final_conf;
  logic final_lost;
  logic end_valid;
  logic end_last;
  logic [6:0] end_cx;
  logic [6:0] end_cy;
  logic [F_XY_W-1:0] end_px;
  logic [F_XY_W-1:0] end_py;
  logic [CONF_W-1:0] end_conf;
  logic end_lost;

  // UNITS
  ftk_tile_trk #(
    .CONTEXTS(CONTEXTS)
  ) u_trk (
    .clk(core_clk),
    .reset_n,
    .trk_in_valid,
    .trk_in_ready,
    .trk_in_data,
    .trk_in_last,
    .trk_out_valid,
    .trk_out_ready,
    .trk_out_data,
    .trk_out_last,
    .free,
    .free_next,
    .done,
    .load_valid,
    .load_ctx,
    .load_select,
    .load_beat,
    .load_data,
    .load_c0x,
    .load_c0y,
    .unload_claim,
    .unload_claim_ctx,
    .unload_free,
    .unload_beat,
    .beat_word
  );

  ftk_tile_issue #(
    .CONTEXTS(CONTEXTS)
  ) u_issue (
    .clk(core_clk),
    .reset_n,
    .win_slot_valid,
    .win_slot_bank,
    .win_req_valid,
    .win_req_addr,
    .win_data_valid,
    .win_rows_frame,
    .win_rows_done,
    .win_rows_final,
    .fetching,
    .mask,
    .center_x,
    .center_y,
    .frame,
    .load_claim(load_valid && load_beat == 2'd0),
    .load_ctx,
    .r1_select,
    .eligible_row,
    .eligible_col,
    .r1_x,
    .r1_y,
    .r1_pass,
    .abort,
    .tag_valid,
    .tag_ctx,
    .tag_row,
    .tag_col,
    .tag_pass
  );

  ftk_tile_ctx_file #(
    .CONTEXTS(CONTEXTS)
  ) u_ctx_file (
    .clk(core_clk),
    .reset_n,
    .scan_en,
    .load_valid,
    .load_select,
    .load_beat,
    .load_data,
    .load_hash,
    .load_c0x,
    .load_c0y,
    .unload_claim,
    .unload_claim_ctx,
    .unload_free,
    .unload_id,
    .unload_gen,
    .unload_frame,
    .unload_camera,
    .unload_conf,
    .unload_x,
    .unload_y,
    .unload_lost,
    .unload_skipped,
    .unload_template,
    .free,
    .free_next,
    .done,
    .ended,
    .fetching,
    .mask,
    .center_x,
    .center_y,
    .frame,
    .r1_select,
    .r1_x,
    .r1_y,
    .r1_pass,
    .eligible_row,
    .eligible_col,
    .abort,
    .r2_ctx,
    .r2_template,
    .r2_hash,
    .best_valid,
    .best_ctx,
    .best_value,
    .reference_ctx,
    .peak_reference,
    .peak_valid,
    .peak_ctx,
    .peak_new_value,
    .peak_new_rc,
    .peak_final,
    .final_blend,
    .sum_read_ctx,
    .sum_ctx,
    .sum_w,
    .sum_x,
    .sum_y,
    .sum_write,
    .sum_new_w,
    .sum_new_x,
    .sum_new_y,
    .divide_claim,
    .claim_ctx,
    .divide_pass,
    .divide_c0x,
    .divide_c0y,
    .divide_cx,
    .divide_cy,
    .divide_best_rc,
    .divide_peak,
    .divide_w,
    .divide_x,
    .divide_y,
    .end_valid,
    .end_last,
    .end_cx,
    .end_cy,
    .end_px,
    .end_py,
    .end_conf,
    .end_lost
  );

  ftk_tile_corr #(
    .CONTEXTS(CONTEXTS)
  ) u_corr (
    .clk(core_clk),
    .reset_n,
    .scan_en,
    .win_data_valid,
    .win_data,
    .tag_valid,
    .tag_ctx,
    .tag_row,
    .tag_col,
    .tag_pass,
    .r2_ctx,
    .r2_template,
    .input_desc,
    .operand_valid,
    .operand_pass,
    .operand_desc,
    .operand_template,
    .reference_ctx,
    .dot_valid,
    .dot_ctx,
    .dot_row,
    .dot_col,
    .dot_pass,
    .dot
  );

  ftk_tile_hash #(
    .CONTEXTS(CONTEXTS)
  ) u_hash (
    .clk(core_clk),
    .reset_n,
    .param_hash_t(hash_t),
    .param_hash_floor(hash_floor),
    .load_data,
    .load_hash,
    .tag_valid,
    .tag_ctx,
    .tag_row,
    .tag_col,
    .tag_pass,
    .input_desc,
    .r2_hash,
    .best_valid,
    .best_ctx,
    .best_value
  );

  ftk_tile_softargmax #(
    .CONTEXTS(CONTEXTS)
  ) u_softargmax (
    .clk(core_clk),
    .reset_n,
    .param_sm(sm),
    .dot_valid,
    .dot_ctx,
    .dot_row,
    .dot_col,
    .dot_pass,
    .dot,
    .peak_reference,
    .peak_valid,
    .peak_ctx,
    .peak_new_value,
    .peak_new_rc,
    .peak_final,
    .sum_read_ctx,
    .sum_ctx,
    .sum_w,
    .sum_x,
    .sum_y,
    .sum_write,
    .sum_new_w,
    .sum_new_x,
    .sum_new_y
  );

  ftk_tile_divide #(
    .CONTEXTS(CONTEXTS)
  ) u_divide (
    .clk(core_clk),
    .reset_n,
    .ended,
    .divide_claim,
    .claim_ctx,
    .divide_pass,
    .divide_c0x,
    .divide_c0y,
    .divide_cx,
    .divide_cy,
    .divide_best_rc,
    .divide_peak,
    .divide_w,
    .divide_x,
    .divide_y,
    .final_peak,
    .final_conf,
    .final_lost,
    .end_valid,
    .end_last,
    .end_cx,
    .end_cy,
    .end_px,
    .end_py,
    .end_conf,
    .end_lost
  );

  ftk_tile_update u_update (
    .clk(core_clk),
    .reset_n,
    .scan_en,
    .param_blend(blend),
    .param_loss(loss),
    .operand_valid,
    .operand_pass,
    .operand_desc,
    .operand_template,
    .final_blend,
    .final_peak,
    .final_conf,
    .final_lost,
    .unload_beat,
    .unload_id,
    .unload_gen,
    .unload_frame,
    .unload_camera,
    .unload_conf,
    .unload_x,
    .unload_y,
    .unload_lost,
    .unload_skipped,
    .unload_template,
    .beat_word
  );

endmodule
