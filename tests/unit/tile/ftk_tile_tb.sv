// Developer testbench of one tile against a band model and the reference results.
`timescale 1ns / 1ps

module ftk_tile_tb #(
  parameter int CONTEXTS = 6
);
  import ftk_pkg::*;

  localparam int MAX_FRAMES = 4;
  localparam int MAX_TRACKS = 512;
  localparam int RECORD = 8;
  localparam int SLOTS = 16;

  // CASE
  logic [DESC_W-1:0] frame_words [MAX_FRAMES * FRAME_POSITIONS];
  logic [63:0] records [MAX_TRACKS * RECORD];
  logic [31:0] meta [16];
  int frames;
  int tracks;
  int frame_rows [MAX_FRAMES];
  int frame_numbers [MAX_FRAMES];
  string case_dir;
  int seed;
  int row_cycles;
  int grant_gap;
  int valid_gap;
  int ready_gap;
  int timeout;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic [HASH_T_W-1:0] param_hash_t;
  logic [SM_W-1:0] param_sm;
  logic [BLEND_W-1:0] param_blend;
  logic [LOSS_W-1:0] param_loss;
  logic win_slot_valid = 1'b0;
  logic [2:0] win_slot_bank = '0;
  logic win_req_valid;
  logic [BAND_ADDR_W-1:0] win_req_addr;
  logic win_data_valid;
  logic [DESC_W-1:0] win_data;
  logic [FRAME_W-1:0] win_rows_frame = '0;
  logic [6:0] win_rows_done = '0;
  logic win_rows_final = 1'b0;
  logic trk_in_valid = 1'b0;
  logic trk_in_ready;
  logic [63:0] trk_in_data = '0;
  logic trk_in_last = 1'b0;
  logic trk_out_valid;
  logic trk_out_ready = 1'b0;
  logic [63:0] trk_out_data;
  logic trk_out_last;
  logic [1:0] scan_out;

  ftk_tile #(
    .CONTEXTS(CONTEXTS)
  ) dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .param_hash_t,
    .param_sm,
    .param_blend,
    .param_loss,
    .win_slot_valid,
    .win_slot_bank,
    .win_req_valid,
    .win_req_addr,
    .win_data_valid,
    .win_data,
    .win_rows_frame,
    .win_rows_done,
    .win_rows_final,
    .trk_in_valid,
    .trk_in_ready,
    .trk_in_data,
    .trk_in_last,
    .trk_out_valid,
    .trk_out_ready,
    .trk_out_data,
    .trk_out_last,
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out
  );

  // BENCH STATE
  longint cycle = 0;
  logic [2:0] grant_bank [8];
  logic grant_valid [8];
  logic data_valid_line [4];
  logic [DESC_W-1:0] data_line [4];
  int slot_frame [SLOTS];
  int slot_row [SLOTS];
  int writer_frame = 0;
  int rows_done = 0;
  int row_timer = 0;
  bit writer_done = 0;
  bit dispatched [MAX_TRACKS];
  bit finished [MAX_TRACKS];
  int next_track = 0;
  int load_beat = 0;
  int finished_count = 0;
  int failures = 0;
  int checks = 0;
  int unload_beat = 0;
  logic [63:0] unload_words [3];
  longint first_load = -1;
  longint last_unload = 0;
  longint granted = 0;
  longint requested = 0;

  assign win_data_valid = data_valid_line[3];
  assign win_data = data_line[3];

  function automatic int info_of(int t, int field);
    logic [63:0] info;
    info = records[t * RECORD + 6];
    return int'(info[8 * field +: 8]);
  endfunction

  // A slot may be overwritten only when no unfinished track still needs the row it holds.
  function automatic bit slot_needed(int slot);
    for (int t = 0; t < tracks; t++) begin
      if (!finished[t] && info_of(t, 3) == slot_frame[slot] && info_of(t, 1) <= slot_row[slot]
          && slot_row[slot] <= info_of(t, 2)) return 1;
    end
    return 0;
  endfunction

  function automatic bit frame_finished(int f);
    for (int t = 0; t < tracks; t++) begin
      if (info_of(t, 3) == f && !finished[t]) return 0;
    end
    return 1;
  endfunction

  function automatic bit may_dispatch(int t);
    int f;
    f = info_of(t, 3);
    if (f < writer_frame) return 1;
    if (f > writer_frame) return 0;
    return rows_done > info_of(t, 0);
  endfunction

  // BAND WRITER
  always @(posedge clk) begin
    if (rst_n && !writer_done) begin
      if (rows_done == frame_rows[writer_frame]) begin
        if (frame_rows[writer_frame] < MAP_H) win_rows_final <= 1'b1;
        if (writer_frame + 1 == frames) begin
          writer_done <= 1;
        end else if (frame_rows[writer_frame] == MAP_H || frame_finished(writer_frame)) begin
          writer_frame <= writer_frame + 1;
          rows_done <= 0;
          win_rows_final <= 1'b0;
          win_rows_frame <= FRAME_W'(frame_numbers[writer_frame + 1]);
          win_rows_done <= '0;
        end
      end else if (row_timer > 0) begin
        row_timer <= row_timer - 1;
      end else if (!slot_needed(rows_done % SLOTS)) begin
        slot_frame[rows_done % SLOTS] <= writer_frame;
        slot_row[rows_done % SLOTS] <= rows_done;
        rows_done <= rows_done + 1;
        win_rows_done <= 7'(rows_done + 1);
        row_timer <= row_cycles;
      end
    end
  end

  // GRANTS AND BAND READS
  always @(posedge clk) begin
    int bank;
    int slot;
    int x;
    int position;
    cycle <= cycle + 1;
    win_slot_valid <= rst_n && ($urandom_range(99) >= grant_gap);
    win_slot_bank <= 3'(cycle % 8);
    for (int s = 7; s > 0; s--) begin
      grant_bank[s] <= grant_bank[s-1];
      grant_valid[s] <= grant_valid[s-1];
    end
    grant_bank[0] <= win_slot_bank;
    grant_valid[0] <= win_slot_valid;

    for (int s = 3; s > 0; s--) begin
      data_valid_line[s] <= data_valid_line[s-1];
      data_line[s] <= data_line[s-1];
    end
    data_valid_line[0] <= win_req_valid;
    if (first_load >= 0 && finished_count < tracks) begin
      granted += longint'(grant_valid[2]);
      requested += longint'(win_req_valid);
    end
    data_line[0] <= 'x;
    if (win_req_valid) begin
      if (!grant_valid[2]) begin
        $display("ERROR cycle %0d: request without a grant", cycle);
        failures++;
      end
      bank = int'(grant_bank[2]);
      slot = int'(win_req_addr[7:4]);
      x = int'(win_req_addr[3:0]) * 8 + bank;
      if (slot_row[slot] < 0) begin
        $display("ERROR cycle %0d: read of an empty band slot %0d", cycle, slot);
        failures++;
      end else begin
        position = slot_frame[slot] * FRAME_POSITIONS + slot_row[slot] * MAP_W + x;
        data_line[0] <= frame_words[position];
      end
    end
  end

  // KNOWN CONTROL OUTPUTS
  // Only a four-state simulator can see unknown values here. The reduction stands in for
  // $isunknown, which Icarus gets wrong on a concatenation.
  always @(posedge clk) begin
    if (rst_n && cycle > 8 && (^{win_req_valid, trk_in_ready, trk_out_valid, trk_out_last, scan_out}) === 1'bx) begin
      $display("ERROR cycle %0d: unknown control output %b %b %b %b %b", cycle, win_req_valid, trk_in_ready,
               trk_out_valid, trk_out_last, scan_out);
      failures++;
    end
  end

  // TRACK LOAD
  always @(posedge clk) begin
    if (trk_in_valid && trk_in_ready) begin
      if (first_load < 0) first_load = cycle;
      if (load_beat == 2) begin
        dispatched[next_track] = 1;
        next_track++;
        load_beat = 0;
      end else begin
        load_beat++;
      end
    end
    if (!rst_n || next_track >= tracks || (load_beat == 0 && !may_dispatch(next_track))
        || $urandom_range(99) < valid_gap) begin
      trk_in_valid <= 1'b0;
    end else begin
      trk_in_valid <= 1'b1;
      trk_in_data <= records[next_track * RECORD + load_beat];
      trk_in_last <= load_beat == 2;
    end
  end

  // TRACK UNLOAD
  always @(posedge clk) begin
    int id;
    trk_out_ready <= rst_n && $urandom_range(99) >= ready_gap;
    if (trk_out_valid && trk_out_ready) begin
      unload_words[unload_beat] = trk_out_data;
      if (trk_out_last != (unload_beat == 2)) begin
        $display("ERROR cycle %0d: trk_out_last on beat %0d", cycle, unload_beat);
        failures++;
      end
      if (unload_beat == 2) begin
        id = int'(unload_words[0][63:55]);
        checks++;
        if (id >= tracks || !dispatched[id] || finished[id]) begin
          $display("ERROR cycle %0d: unexpected unload of id %0d", cycle, id);
          failures++;
        end else begin
          for (int b = 0; b < 3; b++) begin
            if (unload_words[b] !== records[id * RECORD + 3 + b]) begin
              $display("ERROR cycle %0d: id %0d beat %0d is %016x, expected %016x", cycle, id, b,
                       unload_words[b], records[id * RECORD + 3 + b]);
              failures++;
            end
          end
          finished[id] = 1;
          finished_count++;
        end
        last_unload = cycle;
        unload_beat = 0;
      end else begin
        unload_beat++;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("row_cycles=%d", row_cycles)) row_cycles = 4;
    if (!$value$plusargs("grant_gap=%d", grant_gap)) grant_gap = 12;
    if (!$value$plusargs("valid_gap=%d", valid_gap)) valid_gap = 10;
    if (!$value$plusargs("ready_gap=%d", ready_gap)) ready_gap = 10;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 400000;
    void'($urandom(seed));
    $readmemh({case_dir, "/meta.hex"}, meta);
    frames = int'(meta[0]);
    tracks = int'(meta[1]);
    param_hash_t = meta[2][6:0];
    param_sm = meta[2][12:8];
    param_blend = meta[2][18:16];
    param_loss = meta[2][31:24];
    for (int f = 0; f < frames; f++) begin
      frame_rows[f] = int'(meta[3 + f]);
      frame_numbers[f] = int'(meta[3 + frames + f]);
    end
    $readmemh({case_dir, "/frames.hex"}, frame_words, 0, frames * FRAME_POSITIONS - 1);
    $readmemh({case_dir, "/tracks.hex"}, records, 0, tracks * RECORD - 1);
    for (int s = 0; s < SLOTS; s++) begin
      slot_frame[s] = -1;
      slot_row[s] = -1;
    end
    for (int s = 0; s < 4; s++) data_valid_line[s] = 1'b0;
    for (int s = 0; s < 8; s++) grant_valid[s] = 1'b0;
    win_rows_frame = FRAME_W'(frame_numbers[0]);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while (finished_count < tracks && cycle < timeout) @(posedge clk);
    repeat (20) @(posedge clk);

    if (finished_count < tracks) begin
      $display("ERROR: timeout with %0d of %0d tracks finished", finished_count, tracks);
      failures++;
    end
    if (trk_out_valid) begin
      $display("ERROR: unload beyond the expected tracks");
      failures++;
    end
    $display("FIGURE cycles_per_track %0.1f", real'(last_unload - first_load) / real'(tracks));
    $display("FIGURE slot_use %0.3f", real'(requested) / real'(granted));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
