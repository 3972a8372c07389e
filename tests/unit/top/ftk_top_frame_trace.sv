// Printed trace of frame turnover in the top: frames in the band, the walk and the list sets.
module ftk_top_frame_trace
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                desc_sof_taken,
  input  logic                                sof_staged,
  input  logic                                early_end,
  input  logic                                frame_start,
  input  logic                                walk_start,
  input  logic                                frame_end,
  input  logic [1:0]                          band_mode,
  input  logic                                rows_final,
  input  logic [FRAME_W-1:0]                  fill_frame,
  input  logic                                frame_waiting,
  input  logic [FRAME_W-1:0]                  walk_frame,
  input  logic [1:0]                          walk_state,
  input  logic [6:0]                          in_flight,
  input  logic [1:0]                          sof_count,
  input  logic [1:0]                          walk_count,
  input  logic                                seed_ready,
  input  logic [(1<<CAMERA_W)-1:0][SET_W-1:0] camera_set,
  input  logic [SET_W-1:0]                    walk_set,
  input  logic [LIST_SETS-1:0][BUCKET_HI-BUCKET_LO:0][LINK_W-1:0] heads
);

  // BUCKETS IN USE PER SET
  function automatic string set_use();
    int used;
    string text;
    text = "";
    for (int p = 0; p < LIST_SETS; p++) begin
      used = 0;
      for (int y = 0; y <= BUCKET_HI - BUCKET_LO; y++)
        if (heads[p][y][LINK_W-1])
          used++;
      text = {text, $sformatf(" set%0d:%0d", p, used)};
    end
    return text;
  endfunction

  function automatic string mode_name(input logic [1:0] mode);
    case (mode)
      2'd0: return "discard";
      2'd1: return "hold";
      default: return "fill";
    endcase
  endfunction

  // EVENTS
  string events;

  always @(posedge clk) begin
    if (rst_n) begin
      events = "";
      if (desc_sof_taken) events = {events, " sof_taken"};
      if (sof_staged) events = {events, " sof_decoded"};
      if (early_end) events = {events, " early_end"};
      if (frame_start) events = {events, " frame_start"};
      if (walk_start) events = {events, " walk_start"};
      if (frame_end) events = {events, " frame_end"};
      if (events != "")
        $display("TRACE %0t:%s | band fill %0d %s final %b | walk frame %0d state %0d in_flight %0d waiting %b | sof %0d walks %0d seed_ready %b | camera0 set %0d walk set %0d |%s",
                 $time, events, fill_frame, mode_name(band_mode), rows_final, walk_frame, walk_state, in_flight,
                 frame_waiting, sof_count, walk_count, seed_ready, camera_set[0], walk_set, set_use());
    end
  end

endmodule

bind ftk_top ftk_top_frame_trace u_frame_trace (
  .clk(core_clk),
  .rst_n(u_frame.rst_n),
  .desc_sof_taken(desc_valid && desc_ready && desc_sof),
  .sof_staged(sof_staged),
  .early_end(early_end),
  .frame_start(frame_start),
  .walk_start(walk_start),
  .frame_end(frame_end),
  .band_mode(u_band.mode),
  .rows_final(rows_final),
  .fill_frame(fill_frame),
  .frame_waiting(frame_waiting),
  .walk_frame(walk_frame),
  .walk_state(u_frame.state),
  .in_flight(u_frame.in_flight),
  .sof_count(sof_count),
  .walk_count(walk_count),
  .seed_ready(seed_ready),
  .camera_set(camera_set),
  .walk_set(walk_set),
  .heads(u_lists.heads)
);
