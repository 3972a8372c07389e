// Shared widths, codes and field positions of the tracker.
package ftk_pkg;

  // MAP AND WINDOW
  localparam int MAP_W = 128;
  localparam int MAP_H = 96;
  localparam int FRAME_POSITIONS = MAP_W * MAP_H;
  localparam int INTERIOR_LO = 3;
  localparam int INTERIOR_X_HI = 124;
  localparam int INTERIOR_Y_HI = 92;
  localparam int WINDOW = 7;
  localparam int WINDOW_POSITIONS = WINDOW * WINDOW;

  // DATA WIDTHS
  localparam int LANES = 16;
  localparam int DESC_W = 128;
  localparam int POS_W = 16;          // Q10.6
  localparam int POS_FRAC = 6;
  localparam int HASH_W = 32;
  localparam int DOT_W = 20;
  localparam int WEIGHT_W = 24;
  localparam int WSUM_W = 30;
  localparam int XSUM_W = 32;
  localparam int CONF_SHIFT = 8;

  // TRACK TABLE
  localparam int TRACKS = 512;
  localparam int ID_W = 9;
  localparam int GEN_W = 4;
  localparam int FRAME_W = 6;
  localparam int CAMERA_W = 2;
  localparam int AGE_W = 8;
  localparam int CONF_W = 8;

  // BAND BUFFER
  localparam int BANKS = 8;
  localparam int BAND_ROWS = 16;
  localparam int BAND_ADDR_W = 8;
  localparam int TILES = 8;

  // SETTINGS
  localparam int HASH_T_W = 7;
  localparam int SM_W = 5;
  localparam int BLEND_W = 3;
  localparam int LOSS_W = 8;
  localparam logic [31:0] SETTINGS_RESET = 32'h0803_0610;
  localparam logic [31:0] ID_VALUE = 32'h4654_4B01;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SETTINGS = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;

  // SEED OPCODES
  localparam logic [1:0] OP_START = 2'b01;
  localparam logic [1:0] OP_DROP = 2'b10;

  // RESULT STATUS
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_LOST = 3'd1;
  localparam logic [2:0] ST_DROPPED = 3'd2;
  localparam logic [2:0] ST_SKIPPED = 3'd3;
  localparam logic [2:0] ST_STARTED = 3'd4;
  localparam logic [2:0] ST_REJECTED = 3'd5;
  localparam logic [2:0] ST_FULL = 3'd6;
  localparam logic [2:0] ST_FRAME_END = 3'd7;

  // RESULT AND TRACK WORD FIELDS
  localparam int F_ID_LSB = 55;
  localparam int F_GEN_LSB = 51;
  localparam int F_FRAME_LSB = 45;
  localparam int F_STATUS_LSB = 42;
  localparam int F_AGE_LSB = 34;
  localparam int F_CAMERA_LSB = 40;   // track words only, inside the result's age field
  localparam int F_CONF_LSB = 26;
  localparam int F_Y_LSB = 13;
  localparam int F_X_LSB = 0;
  localparam int F_XY_W = 13;

endpackage
