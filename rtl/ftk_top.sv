// Jargeau-FTK top level: band buffer, track table, dispatch and feed for eight tracker tiles.
module ftk_top
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  // DESCRIPTORS
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,
  input  logic          desc_sof,
  input  logic [1:0]    desc_camera,

  // SEEDS
  input  logic          seed_valid,
  output logic          seed_ready,
  input  logic [63:0]   seed_data,
  input  logic          seed_last,

  // RESULTS
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,

  // REGISTER PORT
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // SCAN
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]   scan_in,          // [23:16] reach the top's chains after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]   scan_out
);

  localparam int UNIT_COPIES = 11;
  localparam int RST_BAND = 0;
  localparam int RST_SLOTS = 1;
  localparam int RST_FEEDER = 2;
  localparam int RST_TABLE = 3;
  localparam int RST_LISTS = 4;
  localparam int RST_SEED = 5;
  localparam int RST_DISPATCH = 6;
  localparam int RST_WRITEBACK = 7;
  localparam int RST_RESULTS = 8;
  localparam int RST_FRAME = 9;
  localparam int RST_CFG = 10;

  // RESETS
  logic [UNIT_COPIES-1:0] unit_rst_n;
  logic [TILES-1:0]       tile_rst_n;
  logic                   cfg_unit_rst_n;

  ftk_top_reset #(
    .UNIT_COPIES(UNIT_COPIES)
  ) u_reset (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_in_n(core_rst_n),
    .cfg_rst_in_n(cfg_rst_n),
    .core_rst_n(unit_rst_n),
    .tile_rst_n(tile_rst_n),
    .cfg_rst_n(cfg_unit_rst_n)
  );

  // SHARED SIGNALS
  logic                        swept;
  logic [ID_W:0]               free_count;

  logic                        frame_start;
  logic [FRAME_W-1:0]          fill_frame;
  logic [CAMERA_W-1:0]         fill_camera;
  logic [1:0]                  sof_count;
  logic                        sof_staged;
  logic                        sof_seen;
  logic                        early_end;
  logic [ROW_W-1:0]            rows_done;
  logic                        rows_final;
  logic                        fill_walked;
  logic                        fill_ended;
  logic                        frame_waiting;

  logic                        walk_start;
  logic [FRAME_W-1:0]          walk_frame;
  logic [ROW_W-1:0]            walk_rows_done;
  logic                        walk_final;
  logic                        walking;
  logic [1:0]                  walk_count;
  logic                        frame_end;
  logic [ROW_W-1:0]            walk_bucket;
  logic                        walker_done;

  logic [3:0]                  next_claim_slot;
  logic                        claim_ok;
  logic                        claim;
  logic [ROW_W-1:0]            claim_row;

  logic                        write_commit;
  logic                        write_now;
  logic [BAND_ADDR_W-1:0]      write_addr;
  logic [BANKS-1:0][DESC_W-1:0] write_data;

  logic                        use_add;
  logic [BAND_ROWS-1:0][3:0]   use_add_need;
  logic                        use_drop;
  logic [BAND_ROWS-1:0][3:0]   use_drop_need;
  logic                        track_out;
  logic                        track_back;
  logic                        walk_word;
  logic                        back_word;

  logic                        hold;
  logic                        hold_tag_valid;
  logic [1:0]                  hold_tag;

  logic                        drop_set;
  logic [ID_W-1:0]             drop_id;

  logic [HASH_T_W-1:0]         param_hash_t;
  logic [SM_W-1:0]             param_sm;
  logic [BLEND_W-1:0]          param_blend;
  logic [LOSS_W-1:0]           param_loss;
  logic                        settings_valid;
  logic [31:0]                 settings_value;
  logic [31:0]                 status_value;

  // BAND WRITER
  ftk_top_band u_band (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_BAND]),
    .scan_en(scan_en),
    .enable(swept),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_sof(desc_sof),
    .desc_camera(desc_camera),
    .fill_walked(fill_walked),
    .fill_ended(fill_ended),
    .frame_start(frame_start),
    .fill_frame(fill_frame),
    .fill_camera(fill_camera),
    .sof_count(sof_count),
    .sof_staged(sof_staged),
    .sof_seen(sof_seen),
    .early_end(early_end),
    .rows_done(rows_done),
    .rows_final(rows_final),
    .next_claim_slot(next_claim_slot),
    .claim_ok(claim_ok),
    .claim(claim),
    .claim_row(claim_row),
    .write_commit(write_commit),
    .write_now(write_now),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  ftk_top_slots u_slots (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_SLOTS]),
    .next_claim_slot(next_claim_slot),
    .claim_ok(claim_ok),
    .claim(claim),
    .claim_row(claim_row),
    .fill_frame(fill_frame),
    .walk_frame(walk_frame),
    .walking(walking),
    .walk_bucket(walk_bucket),
    .frame_waiting(frame_waiting),
    .frame_end(frame_end),
    .use_add(use_add),
    .use_add_need(use_add_need),
    .use_drop(use_drop),
    .use_drop_need(use_drop_need)
  );

  // FEEDER AND BAND BANKS
  logic [TILES-1:0]                  win_slot_valid;
  logic [TILES-1:0][2:0]             win_slot_bank;
  logic [TILES-1:0]                  win_req_valid;
  logic [TILES-1:0][BAND_ADDR_W-1:0] win_req_addr;
  logic [TILES-1:0]                  win_data_valid;
  logic [TILES-1:0][DESC_W-1:0]      win_data;
  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BAND_ADDR_W-1:0] bank_addr;
  logic [BANKS-1:0][DESC_W-1:0]      bank_rdata;

  ftk_top_feeder u_feeder (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_FEEDER]),
    .scan_en(scan_en),
    .write_commit(write_commit),
    .write_now(write_now),
    .write_addr(write_addr),
    .win_slot_valid(win_slot_valid),
    .win_slot_bank(win_slot_bank),
    .win_req_valid(win_req_valid),
    .win_req_addr(win_req_addr),
    .win_data_valid(win_data_valid),
    .win_data(win_data),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_rdata(bank_rdata)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_band
    ftk_sram_256x128 u_sram (
      .clk(core_clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(write_data[b]),
      .rdata(bank_rdata[b])
    );
  end

  // TRACK TABLE
  logic [REQUESTERS-1:0]               req_valid;
  logic [REQUESTERS-1:0][2:0]          req_op;
  logic [REQUESTERS-1:0][ID_W-1:0]     req_id;
  logic [REQUESTERS-1:0][CAMERA_W-1:0] req_camera;
  logic [REQUESTERS-1:0][ROW_W-1:0]    req_bucket;
  logic [REQUESTERS-1:0][63:0]         req_state;
  logic [REQUESTERS-1:0]               req_template_read;
  logic [REQUESTERS-1:0]               req_template_write;
  logic [REQUESTERS-1:0][DESC_W-1:0]   req_template;
  logic [REQUESTERS-1:0]               req_grant;
  logic [REQUESTERS-1:0]               rsp_valid;
  logic                                rsp_empty;
  logic [ID_W-1:0]                     rsp_id;
  logic [63:0]                         rsp_state;
  logic [DESC_W-1:0]                   rsp_template;
  logic                                rsp_drop;

  logic [(1<<CAMERA_W)-1:0][SET_W-1:0] camera_set;
  logic [SET_W-1:0]                    walk_set;
  logic [LIST_SETS-1:0]                head_select;
  logic [LIST_SETS-1:0][ROW_W-1:0]     head_index;
  logic [LINK_W-1:0]                   head;
  logic                                head_write;
  logic [LINK_W-1:0]                   head_value;

  logic [1:0]                          state_ce;
  logic                                state_we;
  logic [7:0]                          state_addr;
  logic [1:0][63:0]                    state_wdata;
  logic [1:0][63:0]                    state_rdata;
  logic [1:0]                          template_ce;
  logic                                template_we;
  logic [7:0]                          template_addr;
  logic [DESC_W-1:0]                   template_wdata;
  logic [1:0][DESC_W-1:0]              template_rdata;

  ftk_top_table u_table (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_TABLE]),
    .swept(swept),
    .free_count(free_count),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_id(req_id),
    .req_camera(req_camera),
    .req_bucket(req_bucket),
    .req_state(req_state),
    .req_template_read(req_template_read),
    .req_template_write(req_template_write),
    .req_template(req_template),
    .req_grant(req_grant),
    .rsp_valid(rsp_valid),
    .rsp_empty(rsp_empty),
    .rsp_id(rsp_id),
    .rsp_state(rsp_state),
    .rsp_template(rsp_template),
    .rsp_drop(rsp_drop),
    .drop_set(drop_set),
    .drop_id(drop_id),
    .camera_set(camera_set),
    .walk_set(walk_set),
    .head_select(head_select),
    .head_index(head_index),
    .head(head),
    .head_write(head_write),
    .head_value(head_value),
    .state_ce(state_ce),
    .state_we(state_we),
    .state_addr(state_addr),
    .state_wdata(state_wdata),
    .state_rdata(state_rdata),
    .template_ce(template_ce),
    .template_we(template_we),
    .template_addr(template_addr),
    .template_wdata(template_wdata),
    .template_rdata(template_rdata)
  );

  for (genvar h = 0; h < 2; h++) begin : g_table
    ftk_sram_256x64 u_state (
      .clk(core_clk),
      .ce(state_ce[h]),
      .we(state_we),
      .addr(state_addr),
      .wdata(state_wdata[h]),
      .rdata(state_rdata[h])
    );

    ftk_sram_256x128 u_template (
      .clk(core_clk),
      .ce(template_ce[h]),
      .we(template_we),
      .addr(template_addr),
      .wdata(template_wdata),
      .rdata(template_rdata[h])
    );
  end

  ftk_top_lists u_lists (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_LISTS]),
    .walk_start(walk_start),
    .walk_camera(fill_camera),
    .camera_set(camera_set),
    .walk_set(walk_set),
    .head_select(head_select),
    .head_index(head_index),
    .head(head),
    .head_write(head_write),
    .head_value(head_value)
  );

  // SEEDS
  logic        seed_result_valid;
  logic [63:0] seed_result_word;
  logic        seed_result_accept;

  ftk_top_seed u_seed (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_SEED]),
    .enable(swept),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .seed_last(seed_last),
    .sof_count(sof_count),
    .sof_staged(sof_staged),
    .walk_count(walk_count),
    .hold(hold),
    .hold_tag_valid(hold_tag_valid),
    .hold_tag(hold_tag),
    .free_count(free_count),
    .req_valid(req_valid[REQ_SEED]),
    .req_op(req_op[REQ_SEED]),
    .req_id(req_id[REQ_SEED]),
    .req_camera(req_camera[REQ_SEED]),
    .req_bucket(req_bucket[REQ_SEED]),
    .req_state(req_state[REQ_SEED]),
    .req_template_write(req_template_write[REQ_SEED]),
    .req_template(req_template[REQ_SEED]),
    .req_grant(req_grant[REQ_SEED]),
    .rsp_valid(rsp_valid[REQ_SEED]),
    .rsp_id(rsp_id),
    .rsp_state(rsp_state),
    .drop_set(drop_set),
    .drop_id(drop_id),
    .result_valid(seed_result_valid),
    .result_word(seed_result_word),
    .result_accept(seed_result_accept)
  );

  assign req_template_read[REQ_SEED] = 1'b0;

  // DISPATCH
  logic [TILES-1:0]  trk_in_valid;
  logic [TILES-1:0]  trk_in_ready;
  logic [63:0]       trk_in_data;
  logic              trk_in_last;
  logic              walk_result_valid;
  logic [63:0]       walk_result_word;
  logic              walk_result_accept;

  ftk_top_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_DISPATCH]),
    .walk_start(walk_start),
    .walk_frame(walk_frame),
    .walk_rows_done(walk_rows_done),
    .walk_final(walk_final),
    .walk_bucket(walk_bucket),
    .walker_done(walker_done),
    .req_valid(req_valid[REQ_DISPATCH]),
    .req_op(req_op[REQ_DISPATCH]),
    .req_id(req_id[REQ_DISPATCH]),
    .req_camera(req_camera[REQ_DISPATCH]),
    .req_bucket(req_bucket[REQ_DISPATCH]),
    .req_state(req_state[REQ_DISPATCH]),
    .req_grant(req_grant[REQ_DISPATCH]),
    .rsp_valid(rsp_valid[REQ_DISPATCH]),
    .rsp_empty(rsp_empty),
    .rsp_id(rsp_id),
    .rsp_state(rsp_state),
    .rsp_template(rsp_template),
    .rsp_drop(rsp_drop),
    .use_add(use_add),
    .use_add_need(use_add_need),
    .track_out(track_out),
    .result_valid(walk_result_valid),
    .result_word(walk_result_word),
    .result_accept(walk_result_accept),
    .walk_word(walk_word),
    .trk_in_valid(trk_in_valid),
    .trk_in_ready(trk_in_ready),
    .trk_in_data(trk_in_data),
    .trk_in_last(trk_in_last)
  );

  assign req_template_read[REQ_DISPATCH] = 1'b1;
  assign req_template_write[REQ_DISPATCH] = 1'b0;
  assign req_template[REQ_DISPATCH] = '0;

  // WRITE-BACK
  logic [TILES-1:0]        trk_out_valid;
  logic [TILES-1:0]        trk_out_ready;
  logic [TILES-1:0][63:0]  trk_out_data;
  logic [TILES-1:0]        trk_out_last;
  logic                    back_result_valid;
  logic [63:0]             back_result_word;
  logic                    back_result_accept;

  ftk_top_writeback u_writeback (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_WRITEBACK]),
    .scan_en(scan_en),
    .trk_out_valid(trk_out_valid),
    .trk_out_ready(trk_out_ready),
    .trk_out_data(trk_out_data),
    .trk_out_last(trk_out_last),
    .req_valid(req_valid[REQ_WRITEBACK]),
    .req_op(req_op[REQ_WRITEBACK]),
    .req_id(req_id[REQ_WRITEBACK]),
    .req_camera(req_camera[REQ_WRITEBACK]),
    .req_bucket(req_bucket[REQ_WRITEBACK]),
    .req_state(req_state[REQ_WRITEBACK]),
    .req_template_write(req_template_write[REQ_WRITEBACK]),
    .req_template(req_template[REQ_WRITEBACK]),
    .req_grant(req_grant[REQ_WRITEBACK]),
    .rsp_valid(rsp_valid[REQ_WRITEBACK]),
    .rsp_state(rsp_state),
    .rsp_drop(rsp_drop),
    .use_drop(use_drop),
    .use_drop_need(use_drop_need),
    .track_back(track_back),
    .result_valid(back_result_valid),
    .result_word(back_result_word),
    .result_accept(back_result_accept),
    .back_word(back_word)
  );

  assign req_template_read[REQ_WRITEBACK] = 1'b0;

  // FRAMES
  logic        end_valid;
  logic [63:0] end_word;
  logic        end_accept;

  ftk_top_frame u_frame (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_FRAME]),
    .sof_seen(sof_seen),
    .frame_start(frame_start),
    .fill_frame(fill_frame),
    .rows_done(rows_done),
    .rows_final(rows_final),
    .early_end(early_end),
    .fill_walked(fill_walked),
    .fill_ended(fill_ended),
    .frame_waiting(frame_waiting),
    .walk_start(walk_start),
    .walk_frame(walk_frame),
    .walk_rows_done(walk_rows_done),
    .walk_final(walk_final),
    .walking(walking),
    .walk_count(walk_count),
    .frame_end(frame_end),
    .walker_done(walker_done),
    .hold(hold),
    .hold_tag_valid(hold_tag_valid),
    .hold_tag(hold_tag),
    .track_out(track_out),
    .track_back(track_back),
    .walk_word(walk_word),
    .back_word(back_word),
    .end_valid(end_valid),
    .end_word(end_word),
    .end_accept(end_accept),
    .settings_valid(settings_valid),
    .settings_value(settings_value),
    .param_hash_t(param_hash_t),
    .param_sm(param_sm),
    .param_blend(param_blend),
    .param_loss(param_loss),
    .free_count(free_count),
    .status_value(status_value)
  );

  // RESULTS
  ftk_top_results #(
    .SOURCES(4),
    .DEPTH(3)
  ) u_results (
    .clk(core_clk),
    .rst_n(unit_rst_n[RST_RESULTS]),
    .word_valid({seed_result_valid, end_valid, walk_result_valid, back_result_valid}),
    .word({seed_result_word, end_word, walk_result_word, back_result_word}),
    .word_accept({seed_result_accept, end_accept, walk_result_accept, back_result_accept}),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // REGISTER FILE
  ftk_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_unit_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .core_clk(core_clk),
    .core_rst_n(unit_rst_n[RST_CFG]),
    .settings_valid(settings_valid),
    .settings_value(settings_value),
    .status_value(status_value)
  );

  // TILES
  for (genvar i = 0; i < TILES; i++) begin : g_tile
    ftk_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(tile_rst_n[i]),
      .param_hash_t(param_hash_t),
      .param_sm(param_sm),
      .param_blend(param_blend),
      .param_loss(param_loss),
      .win_slot_valid(win_slot_valid[i]),
      .win_slot_bank(win_slot_bank[i]),
      .win_req_valid(win_req_valid[i]),
      .win_req_addr(win_req_addr[i]),
      .win_data_valid(win_data_valid[i]),
      .win_data(win_data[i]),
      .win_rows_frame(fill_frame),
      .win_rows_done(rows_done),
      .win_rows_final(rows_final),
      .trk_in_valid(trk_in_valid[i]),
      .trk_in_ready(trk_in_ready[i]),
      .trk_in_data(trk_in_data),
      .trk_in_last(trk_in_last),
      .trk_out_valid(trk_out_valid[i]),
      .trk_out_ready(trk_out_ready[i]),
      .trk_out_data(trk_out_data[i]),
      .trk_out_last(trk_out_last[i]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*i+1:2*i]),
      .scan_out(scan_out[2*i+1:2*i])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[23:16] = '0;

endmodule
