// Track-table word layout and helpers shared by the top-level units.
package ftk_top_pkg;

  import ftk_pkg::*;

  // STATE WORD
  // Position, confidence and age sit where the result word keeps them.
  localparam int S_X_LSB = 0;
  localparam int S_Y_LSB = 13;
  localparam int S_CONF_LSB = 26;
  localparam int S_AGE_LSB = 34;
  localparam int S_CAMERA_LSB = 42;
  localparam int S_GEN_LSB = 44;
  localparam int S_LIVE = 48;
  localparam int S_NEXT_LSB = 49;
  localparam int S_NEXT_VALID = 58;          // link field: valid bit above the id

  // ROW LISTS
  localparam int ROW_W = 7;
  localparam int BUCKET_LO = INTERIOR_LO;
  localparam int BUCKET_HI = INTERIOR_Y_HI;
  localparam int LIST_SETS = 5;             // one per camera and the set being walked
  localparam int SET_W = 3;
  localparam int LINK_W = ID_W + 1;         // valid bit above the id
  localparam int USERS_W = 7;               // unfinished tracks per band slot
  localparam int ROW_REACH = 6;             // rows a track may read on each side of its bucket

  // TABLE OPERATIONS
  localparam logic [2:0] TABLE_READ = 3'd1;
  localparam logic [2:0] TABLE_TAKE = 3'd2;
  localparam logic [2:0] TABLE_POP = 3'd3;
  localparam logic [2:0] TABLE_LINK = 3'd4;
  localparam logic [2:0] TABLE_FREE = 3'd5;
  localparam int REQUESTERS = 3;
  localparam int REQ_WRITEBACK = 0;
  localparam int REQ_DISPATCH = 1;
  localparam int REQ_SEED = 2;

  // Bucket of a stored position: the row of its start center.
  function automatic logic [ROW_W-1:0] center_row(input logic [F_XY_W-1:0] y);
    logic [F_XY_W:0] sum;
    logic [7:0] rounded;
    sum = {1'b0, y} + (F_XY_W+1)'(32);
    rounded = 8'(sum >> POS_FRAC);
    if (rounded < 8'(INTERIOR_LO))
      center_row = ROW_W'(INTERIOR_LO);
    else if (rounded > 8'(INTERIOR_Y_HI))
      center_row = ROW_W'(INTERIOR_Y_HI);
    else
      center_row = rounded[ROW_W-1:0];
  endfunction

  // Band slots that a track of the given bucket needs. A track of bucket y needs rows
  // y-6 to y+6, at most one per slot. Each slot gets a need bit and the upper bits of
  // that row, since a slot only ever holds rows congruent to its index. Upper bits 6 and
  // 7 mark rows past the map and above it.
  function automatic logic [4*BAND_ROWS-1:0] rows_needed(input logic [ROW_W-1:0] bucket);
    logic [6:0] low;
    logic [3:0] offset;
    logic [2:0] upper;
    low = bucket - 7'd6;
    for (int s = 0; s < BAND_ROWS; s++) begin
      offset = 4'(s) - low[3:0];
      upper = low[6:4] + 3'(4'(s) < low[3:0]);
      rows_needed[4*s +: 4] = {offset <= 4'(2 * ROW_REACH) && upper < 3'd6, upper};
    end
  endfunction

  function automatic logic [63:0] make_result(
    input logic [ID_W-1:0] id,
    input logic [GEN_W-1:0] generation,
    input logic [FRAME_W-1:0] frame,
    input logic [2:0] status,
    input logic [AGE_W-1:0] age,
    input logic [CONF_W-1:0] conf,
    input logic [F_XY_W-1:0] y,
    input logic [F_XY_W-1:0] x
  );
    make_result = {id, generation, frame, status, age, conf, y, x};
  endfunction

endpackage
