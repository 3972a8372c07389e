// Seed command port: START and DROP decode, id allocation and the seed results.
module ftk_top_seed
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,          // track table swept

  // SEED PORT
  input  logic                 seed_valid,
  output logic                 seed_ready,
  input  logic [63:0]          seed_data,
  input  logic                 seed_last,

  // FRAMES
  input  logic [1:0]           sof_count,       // frame starts seen on the descriptor port
  input  logic                 sof_staged,      // and one more on its way in
  input  logic [1:0]           walk_count,      // walks started
  output logic                 hold,            // a START is on its way into the lists
  output logic                 hold_tag_valid,
  output logic [1:0]           hold_tag,        // frame starts before its last beat

  // TRACK TABLE
  input  logic [ID_W:0]        free_count,
  output logic                 req_valid,
  output logic [2:0]           req_op,
  output logic [ID_W-1:0]      req_id,
  output logic [CAMERA_W-1:0]  req_camera,
  output logic [ROW_W-1:0]     req_bucket,
  output logic [63:0]          req_state,
  output logic                 req_template_write,
  output logic [DESC_W-1:0]    req_template,
  input  logic                 req_grant,
  input  logic                 rsp_valid,
  input  logic [ID_W-1:0]      rsp_id,
  input  logic [63:0]          rsp_state,
  output logic                 drop_set,
  output logic [ID_W-1:0]      drop_id,

  // RESULTS
  output logic                 result_valid,
  output logic [63:0]          result_word,
  input  logic                 result_accept
);

  typedef enum logic [3:0] {
    SEED_COLLECT,
    SEED_DECIDE,
    SEED_POP,
    SEED_POP_WAIT,
    SEED_LINK,
    SEED_LINK_WAIT,
    SEED_CHECK,
    SEED_CHECK_WAIT,
    SEED_RESULT
  } seed_state_t;

  seed_state_t state;
  seed_state_t state_next;

  // INPUT STAGE
  // The accepted beat is registered before it is decoded, so that the port reaches only
  // these flops and the ready register. The fields load in every cycle and are read
  // only behind in_valid.
  logic        in_valid;
  logic        in_last;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= seed_valid && seed_ready;
  end

  always_ff @(posedge clk) begin
    in_last <= seed_last;
    in_data <= seed_data;
  end

  // BEATS
  logic [1:0]  beat_count;
  logic [3:0]  beat0_head;       // opcode and camera
  logic [31:0] beat0_low;        // position, or id and generation
  logic [63:0] beat1;
  logic [63:0] beat2;
  logic        command_start;
  logic        command_drop;
  logic        accept;
  logic        last_accept;

  assign accept = in_valid;
  assign last_accept = accept && in_last;

  logic start_shaped;

  assign start_shaped = beat_count == 2'd2 && beat0_head[3:2] == OP_START;

  logic [1:0] beat_count_next;

  always_comb begin
    beat_count_next = beat_count;
    if (accept)
      beat_count_next = in_last ? 2'd0 : (beat_count == 2'd3 ? 2'd3 : beat_count + 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      command_start <= 1'b0;
      command_drop <= 1'b0;
    end else if (accept) begin
      beat_count <= beat_count_next;
      if (in_last) begin
        command_start <= start_shaped;
        command_drop <= beat_count == 2'd0 && in_data[63:62] == OP_DROP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      case (beat_count)
        2'd0: begin
          beat0_head <= in_data[63:60];
          beat0_low <= in_data[31:0];
        end
        2'd1: beat1 <= in_data;
        2'd2: beat2 <= in_data;
        default: begin
        end
      endcase
    end
  end

  // START FIELDS
  logic [POS_W-1:0]    start_x;
  logic [POS_W-1:0]    start_y;
  logic [CAMERA_W-1:0] start_camera;
  logic                start_inside;
  logic [GEN_W-1:0]    start_generation;
  logic [ID_W-1:0]     start_id;

  assign start_x = beat0_low[15:0];
  assign start_y = beat0_low[31:16];
  assign start_camera = beat0_head[1:0];
  assign start_inside = start_x < POS_W'(MAP_W * 64) && start_y < POS_W'(MAP_H * 64);

  // FRAME TAG
  // A START joins the first frame whose start comes after its last beat. The band's count
  // one cycle after the last beat covers exactly the frame starts up to that beat.
  logic tag_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_tag_valid <= 1'b0;
      hold_tag <= '0;
      tag_pending <= 1'b0;
    end else begin
      tag_pending <= last_accept && start_shaped;
      if (tag_pending) begin
        hold_tag <= sof_count;
        hold_tag_valid <= 1'b1;
      end
      if (last_accept) begin
        hold <= start_shaped;
        hold_tag_valid <= 1'b0;
      end else if ((state == SEED_DECIDE && !(start_inside && free_count != '0))
                   || (state == SEED_LINK && req_grant)) begin
        hold <= 1'b0;
        hold_tag_valid <= 1'b0;
      end
    end
  end

  // CONTROL
  // While a frame waits for its walk, no command may begin, but one already begun goes on.
  always_comb begin
    state_next = state;
    case (state)
      SEED_COLLECT: begin
        if (last_accept)
          state_next = SEED_DECIDE;
      end
      SEED_DECIDE: begin
        if (command_start && start_inside && free_count != '0)
          state_next = SEED_POP;
        else if (command_start)
          state_next = SEED_RESULT;
        else if (command_drop)
          state_next = SEED_CHECK;
        else
          state_next = SEED_COLLECT;
      end
      SEED_POP: begin
        if (req_grant)
          state_next = SEED_POP_WAIT;
      end
      SEED_POP_WAIT: begin
        if (rsp_valid)
          state_next = SEED_LINK;
      end
      SEED_LINK: begin
        if (req_grant)
          state_next = SEED_LINK_WAIT;
      end
      SEED_LINK_WAIT: begin
        state_next = SEED_RESULT;
      end
      SEED_CHECK: begin
        if (req_grant)
          state_next = SEED_CHECK_WAIT;
      end
      SEED_CHECK_WAIT: begin
        if (rsp_valid)
          state_next = SEED_COLLECT;
      end
      SEED_RESULT: begin
        if (result_accept)
          state_next = SEED_COLLECT;
      end
      default: begin
        state_next = SEED_COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= SEED_COLLECT;
    else
      state <= state_next;
  end

  // A port beat is decoded a cycle after it transfers, so ready needs the decode to stay
  // in SEED_COLLECT for one more beat. The port beat adds only its last flag and whether
  // a command is under way.
  logic port_accept;
  logic frames_walked;

  assign port_accept = seed_valid && seed_ready;
  assign frames_walked = sof_count == walk_count && !sof_staged;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seed_ready <= 1'b0;
    else
      seed_ready <= enable && state_next == SEED_COLLECT && !(port_accept && seed_last)
                 && (frames_walked || beat_count_next != 2'd0 || port_accept);
  end

  always_ff @(posedge clk) begin
    if (state == SEED_POP_WAIT && rsp_valid) begin
      start_id <= rsp_id;
      start_generation <= rsp_state[S_GEN_LSB +: GEN_W];
    end
  end

  // TABLE REQUESTS
  // The id of the new track comes from the pop, so its link waits for the walk of every
  // frame that started before the START's last beat.
  logic link_allowed;

  assign link_allowed = hold_tag_valid && hold_tag == walk_count;

  always_comb begin
    req_valid = 1'b0;
    req_op = TABLE_READ;
    req_id = beat0_low[12:4];
    case (state)
      SEED_POP: begin
        req_valid = 1'b1;
        req_op = TABLE_POP;
      end
      SEED_LINK, SEED_LINK_WAIT: begin
        req_valid = state == SEED_LINK && link_allowed;
        req_op = TABLE_LINK;
        req_id = start_id;
      end
      SEED_CHECK: begin
        req_valid = 1'b1;
        req_op = TABLE_READ;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    req_state = '0;
    req_state[S_X_LSB +: F_XY_W] = start_x[F_XY_W-1:0];
    req_state[S_Y_LSB +: F_XY_W] = start_y[F_XY_W-1:0];
    req_state[S_CAMERA_LSB +: CAMERA_W] = start_camera;
    req_state[S_GEN_LSB +: GEN_W] = start_generation;
    req_state[S_LIVE] = 1'b1;
  end

  assign req_camera = start_camera;
  assign req_bucket = center_row(start_y[F_XY_W-1:0]);
  assign req_template_write = 1'b1;
  assign req_template = {beat2, beat1};

  // DROP CHECK
  logic [GEN_W-1:0] drop_generation;

  assign drop_generation = beat0_low[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_set <= 1'b0;
    else
      drop_set <= state == SEED_CHECK_WAIT && rsp_valid && rsp_state[S_LIVE]
               && rsp_state[S_GEN_LSB +: GEN_W] == drop_generation;
  end

  always_ff @(posedge clk) begin
    drop_id <= beat0_low[12:4];
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      if (result_accept)
        result_valid <= 1'b0;
      if (state == SEED_DECIDE && command_start && !(start_inside && free_count != '0))
        result_valid <= 1'b1;
      if (state == SEED_LINK_WAIT)
        result_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEED_DECIDE)
      result_word <= make_result(ID_W'(0), GEN_W'(0), FRAME_W'(0),
                                    start_inside ? ST_FULL : ST_REJECTED, AGE_W'(0), CONF_W'(0),
                                    start_y[F_XY_W-1:0], start_x[F_XY_W-1:0]);
    else if (state == SEED_LINK_WAIT)
      result_word <= make_result(start_id, start_generation, FRAME_W'(0), ST_STARTED,
                                    AGE_W'(0), CONF_W'(0), start_y[F_XY_W-1:0], start_x[F_XY_W-1:0]);
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> state == SEED_COLLECT)
    else $error("seed beat taken while a command is decided");

endmodule
