// Band writer that gathers descriptor octets, reserves their write cycles and counts frames and rows.
module ftk_top_band
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,          // track table swept

  // DESCRIPTOR PORT
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [DESC_W-1:0]             desc_data,
  input  logic                          desc_sof,
  input  logic [CAMERA_W-1:0]           desc_camera,

  // FRAMES
  input  logic                          fill_walked,     // the frame being filled is being walked
  input  logic                          fill_ended,      // and its walk has ended
  output logic                          frame_start,
  output logic [FRAME_W-1:0]            fill_frame,
  output logic [CAMERA_W-1:0]           fill_camera,
  output logic [1:0]                    sof_count,
  output logic                          sof_staged,      // an accepted desc_sof is in the input stage
  output logic                          sof_seen,
  output logic                          early_end,
  output logic [ROW_W-1:0]              rows_done,
  output logic                          rows_final,

  // SLOT TABLE
  output logic [3:0]                    next_claim_slot,
  input  logic                          claim_ok,
  output logic                          claim,
  output logic [ROW_W-1:0]              claim_row,

  // FEEDER AND BANKS
  output logic                          write_commit,
  output logic                          write_now,
  output logic [BAND_ADDR_W-1:0]        write_addr,
  output logic [BANKS-1:0][DESC_W-1:0]  write_data
);

  typedef enum logic [1:0] {
    MODE_DISCARD,
    MODE_HOLD,
    MODE_FILL
  } mode_t;

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_GATHER,
    BUF_FULL,
    BUF_COMMIT
  } buffer_t;

  // The bank registers take a committed octet six cycles after the commit decision.
  localparam int WRITE_LEAD = 6;

  mode_t                      mode;
  logic                       any_frame;
  logic [CAMERA_W-1:0]        hold_camera;
  logic [6:0]                 column;
  logic [ROW_W-1:0]           row;
  logic                       gather_buffer;
  logic [ROW_W-1:0]           next_claim_row;
  logic                       commit_buffer;

  buffer_t                    buffer_state [2];
  logic [2:0]                 buffer_wait [2];
  logic [BAND_ADDR_W-1:0]     buffer_addr [2];
  logic                       buffer_first [2];
  logic                       buffer_last [2];
  logic [ROW_W-1:0]           buffer_row [2];
  logic [BANKS-1:0][DESC_W-1:0] buffer_data [2];

  // INPUT STAGE
  // The accepted beat is registered before it is decoded, so that the port reaches only
  // these flops and the ready register. The fields load in every cycle and are read
  // only behind in_valid.
  logic                in_valid;
  logic                in_sof;
  logic [CAMERA_W-1:0] in_camera;
  logic [DESC_W-1:0]   in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= desc_valid && desc_ready;
  end

  always_ff @(posedge clk) begin
    in_sof <= desc_sof;
    in_camera <= desc_camera;
    in_data <= desc_data;
  end

  // BEAT DECODE
  logic accept;
  logic start_beat;
  logic early_beat;
  logic fill_beat;
  logic store_beat;
  logic [2:0] store_position;
  logic octet_done;
  logic frame_done;

  assign accept = in_valid;
  assign start_beat = accept && in_sof;
  assign early_beat = start_beat && mode == MODE_FILL;
  assign fill_beat = accept && !in_sof && mode == MODE_FILL;
  assign store_beat = start_beat || fill_beat;
  assign store_position = start_beat ? 3'd0 : column[2:0];
  assign octet_done = fill_beat && column[2:0] == 3'd7;
  assign frame_done = fill_beat && column == 7'd127 && row == ROW_W'(MAP_H - 1);

  // COMMIT DECISION
  logic commit_go;
  logic release_hold;

  assign commit_go = buffer_state[commit_buffer] == BUF_FULL
                  && (!buffer_first[commit_buffer] || claim_ok)
                  && !early_beat;

  // The held first beat waits until the older octets have reached their banks, until the
  // frame before has been taken up by the walk, and after an early end until that frame is over.
  assign release_hold = mode == MODE_HOLD && buffer_state[!gather_buffer] == BUF_FREE
                     && (rows_final ? fill_ended : fill_walked);
  assign frame_start = release_hold;

  // BUFFER STATES
  buffer_t buffer_state_next [2];
  logic [2:0] buffer_wait_next [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      buffer_state_next[j] = buffer_state[j];
      buffer_wait_next[j] = buffer_wait[j];

      if (buffer_state[j] == BUF_COMMIT) begin
        buffer_wait_next[j] = buffer_wait[j] - 3'd1;
        if (buffer_wait[j] == 3'd1)
          buffer_state_next[j] = BUF_FREE;
      end

      if (commit_go && commit_buffer == 1'(j)) begin
        buffer_state_next[j] = BUF_COMMIT;
        buffer_wait_next[j] = 3'(WRITE_LEAD);
      end

      if (early_beat && (buffer_state[j] == BUF_GATHER || buffer_state[j] == BUF_FULL))
        buffer_state_next[j] = BUF_FREE;

      if (store_beat && gather_buffer == 1'(j)) begin
        if (octet_done)
          buffer_state_next[j] = BUF_FULL;
        else
          buffer_state_next[j] = BUF_GATHER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        buffer_state[j] <= BUF_FREE;
        buffer_wait[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        buffer_state[j] <= buffer_state_next[j];
        buffer_wait[j] <= buffer_wait_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (octet_done && gather_buffer == 1'(j)) begin
        buffer_addr[j] <= {row[3:0], column[6:3]};
        buffer_first[j] <= column[6:3] == 4'd0;
        buffer_last[j] <= column[6:3] == 4'd15;
        buffer_row[j] <= row;
      end
    end
  end

  // OCTET DATA
  for (genvar j = 0; j < 2; j++) begin : g_buffer
    for (genvar k = 0; k < BANKS; k++) begin : g_position
      logic position_clk;

      ftk_clock_gate u_gate (
        .CLK(clk),
        .ENA(store_beat && gather_buffer == 1'(j) && store_position == 3'(k)),
        .SE(scan_en),
        .GCLK(position_clk)
      );

      logic [DESC_W-1:0] position_data;

      always_ff @(posedge position_clk) begin
        position_data <= in_data;
      end

      assign buffer_data[j][k] = position_data;
    end
  end

  // POSITION AND MODE
  mode_t mode_next;

  always_comb begin
    mode_next = mode;
    if (start_beat)
      mode_next = MODE_HOLD;
    else if (release_hold)
      mode_next = MODE_FILL;
    else if (frame_done)
      mode_next = MODE_DISCARD;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_DISCARD;
      gather_buffer <= 1'b0;
      commit_buffer <= 1'b0;
      column <= '0;
      row <= '0;
    end else begin
      mode <= mode_next;
      if (octet_done)
        gather_buffer <= !gather_buffer;
      if (early_beat)
        commit_buffer <= gather_buffer;
      else if (commit_go)
        commit_buffer <= !commit_buffer;
      if (start_beat) begin
        column <= 7'd1;
        row <= '0;
      end else if (fill_beat) begin
        column <= column + 7'd1;
        if (column == 7'd127)
          row <= row + ROW_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat)
      hold_camera <= in_camera;
  end

  // READY
  // A port beat is decoded a cycle after it transfers, so ready looks one beat further
  // ahead. Both outcomes of the port beat are formed from the state after the staged
  // beat, and the port beat only picks one. The walk flags only rise while a first beat
  // is held, so a release foreseen from this cycle's flags takes place in the next.
  logic                 gather_next;
  logic [2:0]           column_next;
  logic                 rows_final_next;
  logic                 release_next;
  buffer_t              idle_state [2];
  logic                 idle_writable [2];
  logic                 ready_idle;
  logic                 ready_fill;

  assign gather_next = octet_done ? !gather_buffer : gather_buffer;
  assign column_next = start_beat ? 3'd1 : (fill_beat ? column[2:0] + 3'd1 : column[2:0]);
  assign rows_final_next = (rows_final || early_beat) && !release_hold;
  assign release_next = mode_next == MODE_HOLD && buffer_state_next[!gather_next] == BUF_FREE
                     && (rows_final_next ? fill_ended : fill_walked);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      idle_state[j] = buffer_state_next[j];
      if (buffer_state_next[j] == BUF_COMMIT && buffer_wait_next[j] == 3'd1)
        idle_state[j] = BUF_FREE;
      idle_writable[j] = idle_state[j] == BUF_FREE || idle_state[j] == BUF_GATHER;
    end
  end

  assign ready_idle = enable && !(mode_next == MODE_HOLD && !release_next) && idle_writable[gather_next];
  assign ready_fill = enable && (column_next != 3'd7 || idle_writable[!gather_next]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_ready <= 1'b0;
    else if (!(desc_valid && desc_ready))
      desc_ready <= ready_idle;
    else if (desc_sof)
      desc_ready <= 1'b0;
    else if (mode_next == MODE_FILL)
      desc_ready <= ready_fill;
    else
      desc_ready <= ready_idle;
  end

  assign sof_staged = start_beat;

  // FRAMES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_frame <= 1'b0;
      fill_frame <= '0;
      fill_camera <= '0;
      sof_count <= '0;
      early_end <= 1'b0;
      sof_seen <= 1'b0;
      rows_final <= 1'b0;
    end else begin
      early_end <= early_beat;
      sof_seen <= start_beat;
      if (start_beat)
        sof_count <= sof_count + 2'd1;
      if (early_beat)
        rows_final <= 1'b1;
      if (release_hold) begin
        any_frame <= 1'b1;
        fill_frame <= any_frame ? fill_frame + FRAME_W'(1) : '0;
        fill_camera <= hold_camera;
        rows_final <= 1'b0;
      end
    end
  end

  // WRITE PIPELINE
  logic [WRITE_LEAD:1]    pipe_valid;
  logic [WRITE_LEAD:1]    pipe_buffer;
  logic [WRITE_LEAD:1]    pipe_last;
  logic [BAND_ADDR_W-1:0] pipe_addr [WRITE_LEAD:1];
  logic [ROW_W-1:0]       pipe_row [WRITE_LEAD:1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[WRITE_LEAD-1:1], commit_go};
  end

  always_ff @(posedge clk) begin
    pipe_buffer[1] <= commit_buffer;
    pipe_last[1] <= buffer_last[commit_buffer];
    pipe_addr[1] <= buffer_addr[commit_buffer];
    pipe_row[1] <= buffer_row[commit_buffer];
    for (int k = 2; k <= WRITE_LEAD; k++) begin
      pipe_buffer[k] <= pipe_buffer[k-1];
      pipe_last[k] <= pipe_last[k-1];
      pipe_addr[k] <= pipe_addr[k-1];
      pipe_row[k] <= pipe_row[k-1];
    end
  end

  assign write_commit = pipe_valid[1];
  assign write_now = pipe_valid[WRITE_LEAD];
  assign write_addr = pipe_addr[WRITE_LEAD];

  // WRITE DATA SELECT
  // One copy of the buffer select for every 32 bits of each bank, since a single
  // register reached all 1,024 write-data bits through a long buffer tree. The copies
  // load in every cycle and matter only in the write cycle after write_now.
  localparam int SELECT_BITS = 32;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    for (genvar q = 0; q < DESC_W / SELECT_BITS; q++) begin : g_bits
      localparam int LOW = q * SELECT_BITS;
      logic select_copy;

      ftk_keep_reg u_select (
        .clk(clk),
        .d(pipe_buffer[WRITE_LEAD]),
        .q(select_copy)
      );

      assign write_data[b][LOW +: SELECT_BITS] = buffer_data[select_copy][b][LOW +: SELECT_BITS];
    end
  end

  // ROWS
  // A row counts as done once its last octet is in the bank registers, and no longer
  // moves after the frame has ended early.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rows_done <= '0;
    else if (release_hold)
      rows_done <= '0;
    else if (write_now && pipe_last[WRITE_LEAD] && !rows_final)
      rows_done <= pipe_row[WRITE_LEAD] + ROW_W'(1);
  end

  // CLAIMS
  assign next_claim_slot = next_claim_row[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_claim_row <= '0;
      claim <= 1'b0;
    end else begin
      claim <= commit_go && buffer_first[commit_buffer];
      if (release_hold)
        next_claim_row <= '0;
      else if (commit_go && buffer_first[commit_buffer])
        next_claim_row <= next_claim_row + ROW_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go)
      claim_row <= buffer_row[commit_buffer];
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    store_beat |-> buffer_state[gather_buffer] == BUF_FREE || buffer_state[gather_buffer] == BUF_GATHER)
    else $error("descriptor beat stored into octet buffer %0d on its way out", gather_buffer);

  assert property (@(posedge clk) disable iff (!rst_n) accept && !in_sof |-> mode != MODE_HOLD)
    else $error("descriptor beat taken while a first beat is held");

endmodule
