// Walker of the frame's row lists: loads tracks into free tile contexts and reports those it cannot run.
module ftk_top_dispatch
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // WALK
  input  logic                        walk_start,
  input  logic [FRAME_W-1:0]          walk_frame,
  input  logic [ROW_W-1:0]            walk_rows_done,
  input  logic                        walk_final,
  output logic [ROW_W-1:0]            walk_bucket,
  output logic                        walker_done,

  // TRACK TABLE
  output logic                        req_valid,
  output logic [2:0]                  req_op,
  output logic [ID_W-1:0]             req_id,
  output logic [CAMERA_W-1:0]         req_camera,
  output logic [ROW_W-1:0]            req_bucket,
  output logic [63:0]                 req_state,
  input  logic                        req_grant,
  input  logic                        rsp_valid,
  input  logic                        rsp_empty,
  input  logic [ID_W-1:0]             rsp_id,
  input  logic [63:0]                 rsp_state,
  input  logic [DESC_W-1:0]           rsp_template,
  input  logic                        rsp_drop,

  // BAND USERS AND TRACK COUNTS
  output logic                        use_add,
  output logic [BAND_ROWS-1:0][3:0]   use_add_need,
  output logic                        track_out,

  // RESULTS
  output logic                        result_valid,
  output logic [63:0]                 result_word,
  input  logic                        result_accept,
  output logic                        walk_word,

  // TILE LOADS
  output logic [TILES-1:0]            trk_in_valid,
  input  logic [TILES-1:0]            trk_in_ready,
  output logic [63:0]                 trk_in_data,
  output logic                        trk_in_last
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_BUCKET,
    WALK_WAIT,
    WALK_TRACK,
    WALK_RELEASE,
    WALK_SEND,
    WALK_RESULT,
    WALK_FOLLOW,
    WALK_NEXT,
    WALK_DONE
  } walker_state_t;

  walker_state_t state;

  // TRACK REGISTER
  logic [ID_W-1:0]   track_id;
  logic [63:0]       track_state;
  logic [DESC_W-1:0] track_template;
  logic              track_drop;

  logic [F_XY_W-1:0]   track_x;
  logic [F_XY_W-1:0]   track_y;
  logic [CONF_W-1:0]   track_conf;
  logic [AGE_W-1:0]    track_age;
  logic [CAMERA_W-1:0] track_camera;
  logic [GEN_W-1:0]    track_generation;
  logic                track_next_valid;
  logic [ID_W-1:0]     track_next;

  assign track_x = track_state[S_X_LSB +: F_XY_W];
  assign track_y = track_state[S_Y_LSB +: F_XY_W];
  assign track_conf = track_state[S_CONF_LSB +: CONF_W];
  assign track_age = track_state[S_AGE_LSB +: AGE_W];
  assign track_camera = track_state[S_CAMERA_LSB +: CAMERA_W];
  assign track_generation = track_state[S_GEN_LSB +: GEN_W];
  assign track_next_valid = track_state[S_NEXT_VALID];
  assign track_next = track_state[S_NEXT_LSB +: ID_W];

  always_ff @(posedge clk) begin
    if (state == WALK_WAIT && rsp_valid && !rsp_empty) begin
      track_id <= rsp_id;
      track_state <= rsp_state;
      track_template <= rsp_template;
      track_drop <= rsp_drop;
    end
  end

  // TILE CHOICE
  // The search for a ready tile starts after the tile loaded last. It uses the readies
  // registered on arrival from the tiles, which can only have fallen through a load
  // that ended several cycles before a new one is chosen.
  logic [2:0]       last_tile;
  logic [TILES-1:0] ready_seen;
  logic             tile_found;
  logic [2:0]       tile_choice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= '0;
    else
      ready_seen <= trk_in_ready;
  end

  always_comb begin
    tile_found = 1'b0;
    tile_choice = '0;
    for (int k = TILES; k >= 1; k--) begin
      if (ready_seen[3'(last_tile + 3'(k))]) begin
        tile_found = 1'b1;
        tile_choice = 3'(last_tile + 3'(k));
      end
    end
  end

  // BEATS
  // The three beats of a load go out in consecutive cycles without looking at the
  // tile's live ready, which arrives too late from the far tiles to steer the walker.
  // A tile lowers ready only in the cycle after the last beat of a load, and the next
  // load is chosen from readies registered after that, so the chosen tile takes every
  // beat. Assertions at the end of the module check both.
  logic [1:0] beat;

  // CONTROL
  logic rows_ready;
  logic bucket_last;

  // Bucket y goes out once row y - 1 is complete, so its tracks load while row y
  // arrives. Each tile fetches only rows that are complete (win_rows_done).
  assign rows_ready = walk_final || walk_rows_done >= walk_bucket;
  assign bucket_last = walk_bucket == ROW_W'(BUCKET_HI);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      walk_bucket <= ROW_W'(BUCKET_LO);
      walker_done <= 1'b0;
      last_tile <= 3'(TILES - 1);
      trk_in_valid <= '0;
      beat <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_start) begin
            state <= WALK_BUCKET;
            walk_bucket <= ROW_W'(BUCKET_LO);
          end
        end
        WALK_BUCKET: begin
          if (req_grant)
            state <= WALK_WAIT;
        end
        WALK_WAIT: begin
          if (rsp_valid && rsp_empty)
            state <= WALK_NEXT;
          else if (rsp_valid)
            state <= WALK_TRACK;
        end
        WALK_TRACK: begin
          // A track that cannot run in this frame goes straight back to the lists.
          if (track_drop || walk_final) begin
            state <= WALK_RELEASE;
          end else if (tile_found) begin
            state <= WALK_SEND;
            last_tile <= tile_choice;
            trk_in_valid <= TILES'(1) << tile_choice;
            beat <= '0;
          end
        end
        WALK_RELEASE: begin
          if (req_grant)
            state <= WALK_RESULT;
        end
        WALK_SEND: begin
          if (beat == 2'd2) begin
            trk_in_valid <= '0;
            state <= WALK_FOLLOW;
          end
          beat <= beat + 2'd1;
        end
        WALK_RESULT: begin
          if (result_accept)
            state <= WALK_FOLLOW;
        end
        WALK_FOLLOW: begin
          if (!track_next_valid)
            state <= WALK_NEXT;
          else if (req_grant)
            state <= WALK_WAIT;
        end
        WALK_NEXT: begin
          if (bucket_last) begin
            state <= WALK_DONE;
            walker_done <= 1'b1;
          end else begin
            state <= WALK_BUCKET;
            walk_bucket <= walk_bucket + ROW_W'(1);
          end
        end
        WALK_DONE: begin
          if (walk_start) begin
            state <= WALK_BUCKET;
            walk_bucket <= ROW_W'(BUCKET_LO);
            walker_done <= 1'b0;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // TABLE REQUESTS
  // The table reads the state word in the cycle after the grant, so it may not depend
  // on the walker's state.
  always_comb begin
    req_valid = 1'b0;
    req_op = TABLE_READ;
    req_id = track_next;
    req_camera = track_camera;
    req_bucket = walk_bucket;
    req_state = track_state;
    if (track_drop) begin
      req_state[S_LIVE] = 1'b0;
      req_state[S_GEN_LSB +: GEN_W] = track_generation + GEN_W'(1);
    end
    case (state)
      WALK_BUCKET: begin
        req_valid = rows_ready;
        req_op = TABLE_TAKE;
      end
      WALK_RELEASE: begin
        req_valid = 1'b1;
        req_id = track_id;
        req_op = track_drop ? TABLE_FREE : TABLE_LINK;
      end
      WALK_FOLLOW: begin
        req_valid = track_next_valid;
        req_op = TABLE_READ;
      end
      default: begin
      end
    endcase
  end

  // TILE LOAD DATA
  always_ff @(posedge clk) begin
    if (state == WALK_TRACK && !(track_drop || walk_final) && tile_found) begin
      trk_in_data <= {track_id, track_generation, walk_frame, 3'd0, track_camera, 6'd0, track_conf, track_y, track_x};
      trk_in_last <= 1'b0;
    end else if (state == WALK_SEND) begin
      trk_in_data <= beat == 2'd0 ? track_template[63:0] : track_template[127:64];
      trk_in_last <= beat == 2'd1;
    end
  end

  // BAND USERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_add <= 1'b0;
      track_out <= 1'b0;
    end else begin
      use_add <= state == WALK_TRACK && !(track_drop || walk_final) && tile_found;
      track_out <= state == WALK_TRACK && !(track_drop || walk_final) && tile_found;
    end
  end

  always_ff @(posedge clk) begin
    use_add_need <= rows_needed(walk_bucket);
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (state == WALK_RELEASE && req_grant)
      result_valid <= 1'b1;
    else if (result_accept)
      result_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (state == WALK_RELEASE)
      result_word <= make_result(track_id, track_generation, walk_frame, track_drop ? ST_DROPPED : ST_SKIPPED,
                                 track_age, track_conf, track_y, track_x);
  end

  assign walk_word = result_valid && result_accept;

  // TILE READY CHECKS
  // The loops name the checks, since a statement label would be left behind when the
  // four-state check blanks assertions for Icarus.
  for (genvar k = 0; k < TILES; k++) begin : g_every_beat_taken
    assert property (@(posedge clk) disable iff (!rst_n)
      !trk_in_valid[k] || trk_in_ready[k]);
  end

  for (genvar k = 0; k < TILES; k++) begin : g_ready_falls_after_last_beat
    assert property (@(posedge clk) disable iff (!rst_n)
      !$fell(trk_in_ready[k]) || $past(trk_in_valid[k] && trk_in_ready[k] && trk_in_last));
  end

endmodule
