// Frame turnover: walk start and end, tracks in flight, frame-end words and per-frame settings.
module ftk_top_frame
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BAND WRITER
  input  logic                  sof_seen,
  input  logic                  frame_start,
  input  logic [FRAME_W-1:0]    fill_frame,
  input  logic [ROW_W-1:0]      rows_done,
  input  logic                  rows_final,
  input  logic                  early_end,
  output logic                  fill_walked,     // the walk of the frame being filled has started
  output logic                  fill_ended,      // and that frame has ended
  output logic                  frame_waiting,

  // WALK
  output logic                  walk_start,
  output logic [FRAME_W-1:0]    walk_frame,
  output logic [ROW_W-1:0]      walk_rows_done,
  output logic                  walk_final,
  output logic                  walking,
  output logic [1:0]            walk_count,
  output logic                  frame_end,
  input  logic                  walker_done,

  // SEED HOLD
  input  logic                  hold,
  input  logic                  hold_tag_valid,
  input  logic [1:0]            hold_tag,

  // TRACKS AND WORDS OF THE WALKED FRAME
  input  logic                  track_out,
  input  logic                  track_back,
  input  logic                  walk_word,
  input  logic                  back_word,

  // FRAME-END WORD
  output logic                  end_valid,
  output logic [63:0]           end_word,
  input  logic                  end_accept,

  // SETTINGS
  input  logic                  settings_valid,
  input  logic [31:0]           settings_value,
  output logic [HASH_T_W-1:0]   param_hash_t,
  output logic [SM_W-1:0]       param_sm,
  output logic [BLEND_W-1:0]    param_blend,
  output logic [LOSS_W-1:0]     param_loss,

  // STATUS
  input  logic [ID_W:0]         free_count,
  output logic [31:0]           status_value
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_RUN,
    WALK_END
  } walk_state_t;

  walk_state_t state;
  logic        walk_is_fill;
  logic [6:0]  in_flight;
  logic [F_XY_W-1:0] words;
  logic        settled;

  // WALK START
  // A START on its way into the lists holds back the walk of any frame that began after it.
  logic start_blocked;

  assign start_blocked = hold && (!hold_tag_valid || hold_tag == walk_count);
  assign walk_start = state == WALK_IDLE && frame_waiting && !start_blocked;
  assign walking = state == WALK_RUN;
  assign fill_walked = !frame_waiting;
  assign fill_ended = !frame_waiting && state == WALK_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      frame_waiting <= 1'b0;
      walk_is_fill <= 1'b0;
      walk_frame <= '0;
      walk_count <= '0;
      walk_rows_done <= '0;
      walk_final <= 1'b0;
      end_valid <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (frame_start)
        frame_waiting <= 1'b1;
      else if (walk_start)
        frame_waiting <= 1'b0;

      if (walk_start || walk_is_fill) begin
        walk_rows_done <= rows_done;
        walk_final <= rows_final;
      end

      if (frame_start)
        walk_is_fill <= 1'b0;
      else if (walk_start)
        walk_is_fill <= 1'b1;

      settled <= 1'b0;
      case (state)
        WALK_IDLE: begin
          if (walk_start) begin
            state <= WALK_RUN;
            walk_frame <= fill_frame;
            walk_count <= walk_count + 2'd1;
          end
        end
        WALK_RUN: begin
          if (walker_done)
            state <= WALK_END;
        end
        WALK_END: begin
          // Counts settle for a cycle after the last track is back before the word is formed.
          settled <= in_flight == '0 && !end_valid;
          if (settled && !end_valid)
            end_valid <= 1'b1;
          if (end_valid && end_accept) begin
            end_valid <= 1'b0;
            state <= WALK_IDLE;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  assign frame_end = end_valid && end_accept;

  always_ff @(posedge clk) begin
    end_word <= make_result(ID_W'(0), GEN_W'(0), walk_frame, ST_FRAME_END, AGE_W'(0), CONF_W'(0),
                            F_XY_W'(0), words);
  end

  // TRACKS IN FLIGHT AND WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      words <= '0;
    end else begin
      in_flight <= in_flight + 7'(track_out) - 7'(track_back);
      if (walk_start)
        words <= '0;
      else
        words <= words + F_XY_W'(walk_word) + F_XY_W'(back_word);
    end
  end

  // SETTINGS
  // A received value is pending until a desc_sof is accepted, stays with that beat while it
  // is held, goes with its frame when the frame starts, and takes effect when the frame's
  // walk begins, after every track of the frame before it is back.
  localparam int FIELDS_W = HASH_T_W + SM_W + BLEND_W + LOSS_W;

  // Bits outside the four fields always read 0.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [FIELDS_W-1:0] fields_of(input logic [31:0] value);
    fields_of = {value[31:24], value[18:16], value[12:8], value[6:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [FIELDS_W-1:0] settings_pending;
  logic [FIELDS_W-1:0] settings_held;
  logic [FIELDS_W-1:0] settings_captured;
  logic [FIELDS_W-1:0] settings_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_pending <= fields_of(SETTINGS_RESET);
      settings_held <= fields_of(SETTINGS_RESET);
      settings_captured <= fields_of(SETTINGS_RESET);
      settings_active <= fields_of(SETTINGS_RESET);
    end else begin
      if (settings_valid)
        settings_pending <= fields_of(settings_value);
      if (sof_seen)
        settings_held <= settings_pending;
      if (frame_start)
        settings_captured <= sof_seen ? settings_pending : settings_held;
      if (walk_start)
        settings_active <= settings_captured;
    end
  end

  assign {param_loss, param_blend, param_sm, param_hash_t} = settings_active;

  // STATUS
  logic [15:0] early_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      early_count <= '0;
    else if (early_end && early_count != 16'hFFFF)
      early_count <= early_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_value <= '0;
    else
      status_value <= {10'(TRACKS - 32'(free_count)), fill_frame, early_count};
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(track_back && in_flight == '0 && !track_out))
    else $error("track written back with none in flight");

  assert property (@(posedge clk) disable iff (!rst_n) frame_start |-> !frame_waiting)
    else $error("second frame started before the first was walked");

endmodule
