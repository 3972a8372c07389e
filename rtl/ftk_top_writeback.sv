// Unloads finished tracks from the tiles and writes them back to the track table and the lists.
module ftk_top_writeback
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // TILE UNLOADS
  input  logic [TILES-1:0]          trk_out_valid,
  output logic [TILES-1:0]          trk_out_ready,
  input  logic [TILES-1:0][63:0]    trk_out_data,
  input  logic [TILES-1:0]          trk_out_last,

  // TRACK TABLE
  output logic                      req_valid,
  output logic [2:0]                req_op,
  output logic [ID_W-1:0]           req_id,
  output logic [CAMERA_W-1:0]       req_camera,
  output logic [ROW_W-1:0]          req_bucket,
  output logic [63:0]               req_state,
  output logic                      req_template_write,
  output logic [DESC_W-1:0]         req_template,
  input  logic                      req_grant,
  input  logic                      rsp_valid,
  input  logic [63:0]               rsp_state,
  input  logic                      rsp_drop,

  // BAND USERS AND TRACK COUNTS
  output logic                      use_drop,
  output logic [BAND_ROWS-1:0][3:0] use_drop_need,
  output logic                      track_back,

  // RESULTS
  output logic                      result_valid,
  output logic [63:0]               result_word,
  input  logic                      result_accept,
  output logic                      back_word
);

  typedef enum logic [2:0] {
    BACK_PICK,
    BACK_BEATS,
    BACK_WAIT,
    BACK_DECIDE,
    BACK_WRITE
  } back_state_t;

  back_state_t state;
  logic [2:0]  tile;
  logic [2:0]  last_tile;
  logic [1:0]  beat;

  // TILE CHOICE
  // Valids are registered on arrival from the tiles. A tile holds its valid until the
  // unload, so a registered valid is never stale.
  logic [TILES-1:0] valid_seen;
  logic             tile_found;
  logic [2:0]       tile_choice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_seen <= '0;
    else
      valid_seen <= trk_out_valid & ~trk_out_ready;
  end

  always_comb begin
    tile_found = 1'b0;
    tile_choice = '0;
    for (int k = TILES; k >= 1; k--) begin
      if (valid_seen[3'(last_tile + 3'(k))]) begin
        tile_found = 1'b1;
        tile_choice = 3'(last_tile + 3'(k));
      end
    end
  end

  // BEAT REGISTERS
  logic        beat_taken;
  logic [63:0] beat_data;
  logic [63:0] beat_word [3];

  // A tile holds its valid until the unload and, once a track's first beat is taken,
  // loads the next beat in the same cycle (ftk_tile_trk's out_load), so with ready high
  // the three beats come in consecutive cycles. Ready is raised only for a tile whose
  // valid was seen, so a beat is taken in every cycle of BACK_BEATS and the live valid
  // is not read here; the assertions at the end of the module hold this in every run.
  assign beat_taken = state == BACK_BEATS;

  // Each byte of the unload data has its own copy of the tile choice, since one register
  // drove all 64 bits of the tile multiplexer through long buffer trees.
  localparam int SLICE_W = 8;
  logic [2:0] tile_next;

  assign tile_next = state == BACK_PICK && tile_found ? tile_choice : tile;

  for (genvar s = 0; s < 64 / SLICE_W; s++) begin : g_slice
    logic [2:0]                    slice_tile;
    logic [TILES-1:0][SLICE_W-1:0] slice_data;

    ftk_keep_reg #(.WIDTH(3)) u_tile (
      .clk(clk),
      .d(tile_next),
      .q(slice_tile)
    );

    for (genvar i = 0; i < TILES; i++) begin : g_tile
      assign slice_data[i] = trk_out_data[i][s*SLICE_W +: SLICE_W];
    end

    assign beat_data[s*SLICE_W +: SLICE_W] = slice_data[slice_tile];
  end

  for (genvar k = 0; k < 3; k++) begin : g_beat
    logic beat_clk;

    ftk_clock_gate u_gate (
      .CLK(clk),
      .ENA(beat_taken && beat == 2'(k)),
      .SE(scan_en),
      .GCLK(beat_clk)
    );

    logic [63:0] beat_reg;

    always_ff @(posedge beat_clk) begin
      beat_reg <= beat_data;
    end

    assign beat_word[k] = beat_reg;
  end

  // TRACK FIELDS
  logic [ID_W-1:0]     back_id;
  logic [FRAME_W-1:0]  back_frame;
  logic [2:0]          back_status;
  logic [CONF_W-1:0]   back_conf;
  logic [F_XY_W-1:0]   back_y;
  logic [F_XY_W-1:0]   back_x;

  assign back_id = beat_word[0][F_ID_LSB +: ID_W];
  assign back_frame = beat_word[0][F_FRAME_LSB +: FRAME_W];
  assign back_status = beat_word[0][F_STATUS_LSB +: 3];
  assign back_conf = beat_word[0][F_CONF_LSB +: CONF_W];
  assign back_y = beat_word[0][F_Y_LSB +: F_XY_W];
  assign back_x = beat_word[0][F_X_LSB +: F_XY_W];

  logic [63:0]         stored;
  logic                stored_known;
  logic                stored_drop;
  logic [F_XY_W-1:0]   stored_x;
  logic [F_XY_W-1:0]   stored_y;
  logic [CONF_W-1:0]   stored_conf;
  logic [AGE_W-1:0]    stored_age;
  logic [CAMERA_W-1:0] stored_camera;
  logic [GEN_W-1:0]    stored_generation;
  logic [AGE_W-1:0]    older_age;

  assign stored_x = stored[S_X_LSB +: F_XY_W];
  assign stored_y = stored[S_Y_LSB +: F_XY_W];
  assign stored_conf = stored[S_CONF_LSB +: CONF_W];
  assign stored_age = stored[S_AGE_LSB +: AGE_W];
  assign stored_camera = stored[S_CAMERA_LSB +: CAMERA_W];
  assign stored_generation = stored[S_GEN_LSB +: GEN_W];
  assign older_age = stored_age == '1 ? stored_age : stored_age + AGE_W'(1);

  // The tile no longer reads the band once it gives the track back, so the rows of the
  // track's bucket are released as soon as the stored word shows that bucket. The bucket
  // and the slots it covers take a cycle each after the SRAM read.
  logic [ROW_W-1:0] stored_bucket;

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      stored <= rsp_state;
      stored_drop <= rsp_drop;
      stored_bucket <= center_row(rsp_state[S_Y_LSB +: F_XY_W]);
    end
    if (stored_known)
      use_drop_need <= rows_needed(stored_bucket);
  end

  // DECISION
  // DROP and LOST free the id; SKIPPED keeps the stored track; OK takes the tile's result.
  logic              free_track;
  logic              keep_track;
  logic [63:0]       write_word;
  logic [ROW_W-1:0]  write_bucket;

  always_ff @(posedge clk) begin
    if (state == BACK_DECIDE && !result_valid) begin
      free_track <= stored_drop || back_status == ST_LOST;
      keep_track <= !stored_drop && back_status == ST_SKIPPED;
      write_word <= stored;
      if (stored_drop) begin
        write_word[S_LIVE] <= 1'b0;
        write_word[S_GEN_LSB +: GEN_W] <= stored_generation + GEN_W'(1);
        result_word <= make_result(back_id, stored_generation, back_frame, ST_DROPPED,
                                   stored_age, stored_conf, stored_y, stored_x);
      end else if (back_status == ST_LOST) begin
        write_word[S_LIVE] <= 1'b0;
        write_word[S_GEN_LSB +: GEN_W] <= stored_generation + GEN_W'(1);
        result_word <= make_result(back_id, stored_generation, back_frame, ST_LOST,
                                   stored_age, back_conf, back_y, back_x);
      end else if (back_status == ST_SKIPPED) begin
        write_bucket <= center_row(stored_y);
        result_word <= make_result(back_id, stored_generation, back_frame, ST_SKIPPED,
                                   stored_age, stored_conf, stored_y, stored_x);
      end else begin
        write_word[S_X_LSB +: F_XY_W] <= back_x;
        write_word[S_Y_LSB +: F_XY_W] <= back_y;
        write_word[S_CONF_LSB +: CONF_W] <= back_conf;
        write_word[S_AGE_LSB +: AGE_W] <= older_age;
        write_bucket <= center_row(back_y);
        result_word <= make_result(back_id, stored_generation, back_frame, ST_OK,
                                   older_age, back_conf, back_y, back_x);
      end
    end
  end

  // CONTROL
  // The stored word is read as soon as beat 0 has given the id, while the other beats
  // arrive. The result word waits in its register, so the next unload can start at once.
  logic read_sent;
  logic read_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BACK_PICK;
      tile <= '0;
      last_tile <= 3'(TILES - 1);
      beat <= '0;
      trk_out_ready <= '0;
      read_sent <= 1'b0;
      read_back <= 1'b0;
    end else begin
      if (req_grant && state != BACK_WRITE)
        read_sent <= 1'b1;
      if (rsp_valid)
        read_back <= 1'b1;
      case (state)
        BACK_PICK: begin
          read_sent <= 1'b0;
          read_back <= 1'b0;
          if (tile_found) begin
            state <= BACK_BEATS;
            tile <= tile_choice;
            last_tile <= tile_choice;
            beat <= '0;
            trk_out_ready <= TILES'(1) << tile_choice;
          end
        end
        BACK_BEATS: begin
          if (beat_taken) begin
            beat <= beat + 2'd1;
            if (beat == 2'd2) begin
              trk_out_ready <= '0;
              state <= BACK_WAIT;
            end
          end
        end
        BACK_WAIT: begin
          if (read_back || rsp_valid)
            state <= BACK_DECIDE;
        end
        BACK_DECIDE: begin
          if (!result_valid)
            state <= BACK_WRITE;
        end
        BACK_WRITE: begin
          if (req_grant)
            state <= BACK_PICK;
        end
        default: begin
          state <= BACK_PICK;
        end
      endcase
    end
  end

  // TABLE REQUESTS
  always_comb begin
    req_valid = ((state == BACK_BEATS && beat != 2'd0) || state == BACK_WAIT) && !read_sent;
    req_op = TABLE_READ;
    if (state == BACK_WRITE) begin
      req_valid = 1'b1;
      req_op = free_track ? TABLE_FREE : TABLE_LINK;
    end
  end

  assign req_id = back_id;
  assign req_camera = stored_camera;
  assign req_bucket = write_bucket;
  assign req_state = write_word;
  assign req_template_write = !free_track && !keep_track;
  assign req_template = {beat_word[2], beat_word[1]};

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_known <= 1'b0;
      use_drop <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stored_known <= rsp_valid;
      use_drop <= stored_known;
      if (state == BACK_WRITE && req_grant)
        result_valid <= 1'b1;
      else if (result_accept)
        result_valid <= 1'b0;
    end
  end

  assign back_word = result_valid && result_accept;
  assign track_back = back_word;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) beat_taken |-> trk_out_last[tile] == (beat == 2'd2))
    else $error("tile %0d unload beat %0d has the wrong last flag", tile, beat);

  assert property (@(posedge clk) disable iff (!rst_n) state == BACK_DECIDE |-> stored[S_LIVE])
    else $error("track %0d written back while not live", back_id);

  // TILE VALID CHECKS
  // A tile offers a beat in every cycle of its ready, and its ready is raised only while
  // it offers one. The loops name the checks, since a statement label would be left
  // behind when the four-state check blanks assertions for Icarus.
  for (genvar k = 0; k < TILES; k++) begin : g_every_ready_offered
    assert property (@(posedge clk) disable iff (!rst_n)
      !trk_out_ready[k] || trk_out_valid[k]);
  end

endmodule
