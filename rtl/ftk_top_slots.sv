// Band slot table: the frame and row held in each slot and the tracks that still need it.
module ftk_top_slots
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // BAND WRITER
  input  logic [3:0]           next_claim_slot,
  output logic                 claim_ok,
  input  logic                 claim,
  input  logic [ROW_W-1:0]     claim_row,
  input  logic [FRAME_W-1:0]   fill_frame,

  // FRAMES
  input  logic [FRAME_W-1:0]   walk_frame,
  input  logic                 walking,         // buckets of walk_frame are still being walked
  input  logic [ROW_W-1:0]     walk_bucket,     // every lower bucket has been dispatched
  input  logic                 frame_waiting,   // fill_frame has not been walked yet
  input  logic                 frame_end,       // every track of walk_frame has finished

  // USERS
  // Each event gives, per slot, whether a track needs it and the upper bits of that row.
  input  logic                          use_add,
  input  logic [BAND_ROWS-1:0][3:0]     use_add_need,
  input  logic                          use_drop,
  input  logic [BAND_ROWS-1:0][3:0]     use_drop_need
);

  localparam int SLOTS = BAND_ROWS;

  logic [SLOTS-1:0]              slot_valid;
  logic [FRAME_W-1:0]            slot_frame [SLOTS];
  logic [ROW_W-1:0]              slot_row [SLOTS];
  logic [USERS_W-1:0]            slot_current [SLOTS];   // users of the row held
  logic [USERS_W-1:0]            slot_coming [SLOTS];    // users of the next row to come

  // USER EVENTS
  logic                  add_event;
  logic                  drop_event;
  logic [SLOTS-1:0][3:0] add_need;
  logic [SLOTS-1:0][3:0] drop_need;

  assign add_event = use_add;
  assign add_need = use_add_need;
  assign drop_event = use_drop;
  assign drop_need = use_drop_need;

  // COUNTS
  function automatic logic [USERS_W-1:0] pick(input logic [USERS_W-1:0] count, input logic up, input logic down);
    logic [USERS_W-1:0] more;
    logic [USERS_W-1:0] less;
    more = count + USERS_W'(1);
    less = count - USERS_W'(1);
    pick = up == down ? count : (up ? more : less);
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               valid;
    logic               live;
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
    logic [USERS_W-1:0] current;
    logic [USERS_W-1:0] coming;
    logic               add_here;
    logic               drop_here;
    logic               claim_here;
    logic               holds_add;
    logic               holds_drop;

    assign add_here = add_event && add_need[s][3];
    assign drop_here = drop_event && drop_need[s][3];
    assign claim_here = claim && claim_row[3:0] == 4'(s);
    assign holds_add = live && row[6:4] == add_need[s][2:0];
    assign holds_drop = live && row[6:4] == drop_need[s][2:0];

    // Whether the slot holds a row of the walked frame is registered, to keep the frame
    // compare out of the count update. It is one cycle late only after a walk start or a
    // frame end, when no count event is under way.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        live <= 1'b0;
      end else begin
        if (claim_here)
          valid <= 1'b1;
        else if (frame_end && frame == walk_frame)
          valid <= 1'b0;
        if (claim_here)
          live <= fill_frame == walk_frame;
        else
          live <= valid && frame == walk_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_here) begin
        frame <= fill_frame;
        row <= claim_row;
      end
    end

    // Users counted against the coming row become users of the row when it is claimed.
    // Both neighbours of each count are formed first and chosen last, to keep the count
    // adders off the path through the row compare.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current <= '0;
        coming <= '0;
      end else if (claim_here) begin
        current <= pick(coming, add_here, drop_here);
        coming <= '0;
      end else begin
        current <= pick(current, add_here && holds_add, drop_here && holds_drop);
        coming <= pick(coming, add_here && !holds_add, drop_here && !holds_drop);
      end
    end

    assign slot_valid[s] = valid;
    assign slot_frame[s] = frame;
    assign slot_row[s] = row;
    assign slot_current[s] = current;
    assign slot_coming[s] = coming;
  end

  // CLAIM CHECK
  // A slot is free once nobody still reads its row and the walk has passed every bucket
  // that could need it. Counts still in the event pipeline hold the answer back.
  logic [3:0] next_slot;
  logic       next_busy;
  logic       next_unwalked;
  logic       next_unstarted;

  assign next_slot = next_claim_slot;
  assign next_busy = slot_current[next_slot] != '0;
  assign next_unwalked = slot_valid[next_slot] && walking && slot_frame[next_slot] == walk_frame
                      && walk_bucket <= slot_row[next_slot] + ROW_W'(ROW_REACH);
  assign next_unstarted = slot_valid[next_slot] && frame_waiting && slot_frame[next_slot] == fill_frame;

  always_ff @(posedge clk) begin
    if (!rst_n)
      claim_ok <= 1'b0;
    else
      claim_ok <= !next_busy && !next_unwalked && !next_unstarted && !use_add;
  end

  // ASSERTIONS
  logic [3:0] claim_slot;

  assign claim_slot = claim_row[3:0];

  assert property (@(posedge clk) disable iff (!rst_n) claim |-> slot_current[claim_slot] == '0)
    else $error("band slot %0d overwritten while its row is in use", claim_slot);

  assert property (@(posedge clk) disable iff (!rst_n)
    claim |-> !(slot_valid[claim_slot] && walking && slot_frame[claim_slot] == walk_frame
                && walk_bucket <= slot_row[claim_slot] + ROW_W'(ROW_REACH)))
    else $error("band slot %0d overwritten before the walk passed its row", claim_slot);

  for (genvar s = 0; s < SLOTS; s++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(slot_current[s] == '0 && slot_coming[s] == '0 && drop_event && drop_need[s][3]))
      else $error("band slot %0d user count below zero", s);
  end

endmodule
