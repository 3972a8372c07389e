`timescale 1ns/1ps

package ftk_tb_model;

  // MAP AND FORMATS
  localparam int MAP_WIDTH = 128;
  localparam int MAP_HEIGHT = 96;
  localparam int FRAME_POSITIONS = MAP_WIDTH * MAP_HEIGHT;
  localparam int INTERIOR_LOW = 3;
  localparam int INTERIOR_X_HIGH = 124;
  localparam int INTERIOR_Y_HIGH = 92;
  localparam int TRACKS = 512;
  localparam int GENERATIONS = 16;
  localparam int TRACK_KEYS = TRACKS * GENERATIONS;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_LOST = 3'd1;
  localparam logic [2:0] STATUS_DROPPED = 3'd2;
  localparam logic [2:0] STATUS_SKIPPED = 3'd3;
  localparam logic [2:0] STATUS_STARTED = 3'd4;
  localparam logic [2:0] STATUS_REJECTED = 3'd5;
  localparam logic [2:0] STATUS_FULL = 3'd6;
  localparam logic [2:0] STATUS_FRAME_END = 3'd7;

  localparam logic [31:0] SETTINGS_DEFAULT = 32'h0803_0610;
  localparam logic [31:0] SETTINGS_MASK = 32'hFF07_1F7F;
  localparam logic [31:0] ID_VALUE = 32'h4654_4B01;

  // FRAME STORE
  // Case frames occupy slots 0 and up in file order; generated frames use the slots as a ring.
  localparam int FRAME_SLOTS = 16;
  logic [127:0] frame_words [0:FRAME_SLOTS*FRAME_POSITIONS-1];

  function automatic logic [127:0] frame_word(int slot, int x, int y);
    return frame_words[slot * FRAME_POSITIONS + y * MAP_WIDTH + x];
  endfunction

  // RESULT WORD FIELDS
  typedef struct packed {
    logic [8:0] id;
    logic [3:0] generation;
    logic [5:0] frame;
    logic [2:0] status;
    logic [7:0] age;
    logic [7:0] confidence;
    logic [12:0] y;
    logic [12:0] x;
  } result_t;

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_LOST: return "LOST";
      STATUS_DROPPED: return "DROPPED";
      STATUS_SKIPPED: return "SKIPPED";
      STATUS_STARTED: return "STARTED";
      STATUS_REJECTED: return "REJECTED";
      STATUS_FULL: return "FULL";
      default: return "FRAME_END";
    endcase
  endfunction

  function automatic string describe(logic [63:0] word);
    result_t r;
    r = result_t'(word);
    return $sformatf("%h (%s id %0d gen %0d frame %0d age %0d conf %0d x %0d y %0d)", word,
                     status_name(r.status), r.id, r.generation, r.frame, r.age, r.confidence, r.x, r.y);
  endfunction

  // PATTERN GENERATOR
  // A smooth field: random lattice values every fourth position, interpolated, plus a little noise.
  // The arithmetic helpers stay calls: inlined at every call site they made the bench's
  // C++ ten times larger and its build take most of an hour.
  function automatic logic [31:0] mix(logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb_352d;
    v = v ^ (v >> 15);
    v = v * 32'h846c_a68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int lattice_value(int seed, int lx, int ly, int lane);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix(32'(seed) * 32'h9E37_79B9 ^ mix(32'(lx) * 32'h85EB_CA6B ^ 32'(ly) * 32'hC2B2_AE35 ^ 32'(lane)));
    return int'(h % 193) - 96;
  endfunction

  function automatic logic [127:0] pattern_word(int seed, int x, int y);
    /* verilator no_inline_task */
    logic [127:0] word;
    int lx;
    int ly;
    int fx;
    int fy;
    int value;
    int noise;
    lx = x >>> 2;
    ly = y >>> 2;
    fx = x & 3;
    fy = y & 3;
    for (int lane = 0; lane < 16; lane++) begin
      value = (4 - fx) * (4 - fy) * lattice_value(seed, lx, ly, lane)
            + fx * (4 - fy) * lattice_value(seed, lx + 1, ly, lane)
            + (4 - fx) * fy * lattice_value(seed, lx, ly + 1, lane)
            + fx * fy * lattice_value(seed, lx + 1, ly + 1, lane);
      noise = int'(mix(32'(seed) ^ mix(32'(x) * 32'h2545_F491 ^ 32'(y) * 32'h9E37_79B9 ^ 32'(lane) * 32'h27D4_EB2F)) % 17) - 8;
      value = value / 16 + noise;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      word[8*lane +: 8] = 8'(value);
    end
    return word;
  endfunction

  // Fill a slot with the pattern moved by (offset_x, offset_y) positions.
  function automatic void fill_slot(int slot, int seed, int offset_x, int offset_y);
    for (int y = 0; y < MAP_HEIGHT; y++) begin
      for (int x = 0; x < MAP_WIDTH; x++) begin
        frame_words[slot * FRAME_POSITIONS + y * MAP_WIDTH + x] = pattern_word(seed, x - offset_x, y - offset_y);
      end
    end
  endfunction

  // TRACK ARITHMETIC
  typedef struct {
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0] confidence;
    logic [127:0] template_word;
    int last_row;
  } step_t;

  function automatic int clamp(int value, int low, int high);
    /* verilator no_inline_task */
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int lane_value(logic [127:0] word, int lane);
    /* verilator no_inline_task */
    return int'($signed(word[8*lane +: 8]));
  endfunction

  function automatic logic [31:0] descriptor_hash(logic [127:0] word, int threshold);
    /* verilator no_inline_task */
    logic [31:0] h;
    int v;
    int magnitude;
    for (int lane = 0; lane < 16; lane++) begin
      v = lane_value(word, lane);
      magnitude = (v < 0) ? -v : v;
      h[2*lane] = (v < 0);
      h[2*lane+1] = (magnitude >= threshold);
    end
    return h;
  endfunction

  function automatic int dot(logic [127:0] a, logic [127:0] b);
    /* verilator no_inline_task */
    int sum;
    sum = 0;
    for (int lane = 0; lane < 16; lane++) sum += lane_value(a, lane) * lane_value(b, lane);
    return sum;
  endfunction

  function automatic int exp_fraction(int k);
    /* verilator no_inline_task */
    int table_values [16] = '{128, 134, 140, 146, 152, 159, 166, 173, 181, 189, 197, 206, 215, 225, 235, 245};
    return table_values[k];
  endfunction

  // Round half up, then clamp into the interior.
  function automatic int round_position(int p);
    /* verilator no_inline_task */
    return (p + 32) >>> 6;
  endfunction

  function automatic step_t track_step(logic [127:0] template_word, logic [15:0] px, logic [15:0] py,
                                       logic [31:0] settings, int slot);
    step_t result;
    int threshold;
    int sm;
    int blend;
    int c0x;
    int c0y;
    int cx;
    int cy;
    int best_distance;
    int peak;
    int reference;
    int d;
    int h;
    int e;
    int z;
    int zi;
    int zf;
    longint w;
    longint weight_sum;
    longint x_sum;
    longint y_sum;
    longint qx;
    longint qy;
    int pos_x;
    int pos_y;
    logic [31:0] template_hash;
    logic [127:0] word;
    logic [127:0] final_word;
    int t;
    int f;
    int blended;
    int dx;
    int dy;

    threshold = int'(settings[6:0]);
    sm = int'(settings[12:8]);
    blend = int'(settings[18:16]);

    c0x = clamp(round_position(int'(px)), INTERIOR_LOW, INTERIOR_X_HIGH);
    c0y = clamp(round_position(int'(py)), INTERIOR_LOW, INTERIOR_Y_HIGH);
    template_hash = descriptor_hash(template_word, threshold);

    // coarse pass
    best_distance = 33;
    peak = 0;
    cx = c0x;
    cy = c0y;
    for (int k = 0; k < 49; k++) begin
      word = frame_word(slot, c0x + k % 7 - 3, c0y + k / 7 - 3);
      h = $countones(descriptor_hash(word, threshold) ^ template_hash);
      if (h < best_distance) begin
        best_distance = h;
        cx = c0x + k % 7 - 3;
        cy = c0y + k / 7 - 3;
      end
      d = dot(template_word, word);
      if (k == 0 || d > peak) peak = d;
    end
    result.last_row = c0y + 3;
    reference = peak;

    // fine passes
    pos_x = 0;
    pos_y = 0;
    final_word = '0;
    for (int pass = 1; pass <= 3; pass++) begin
      cx = clamp(clamp(cx, c0x - 3, c0x + 3), INTERIOR_LOW, INTERIOR_X_HIGH);
      cy = clamp(clamp(cy, c0y - 3, c0y + 3), INTERIOR_LOW, INTERIOR_Y_HIGH);
      if (cy + 3 > result.last_row) result.last_row = cy + 3;
      weight_sum = 0;
      x_sum = 0;
      y_sum = 0;
      for (int k = 0; k < 49; k++) begin
        word = frame_word(slot, cx + k % 7 - 3, cy + k / 7 - 3);
        d = dot(template_word, word);
        e = (d - reference) >>> sm;
        z = clamp(e, -128, 128);
        zi = z >>> 4;
        zf = z & 15;
        w = longint'(exp_fraction(zf)) << (zi + 8);
        weight_sum += w;
        dx = k % 7 - 3;
        dy = k / 7 - 3;
        x_sum += w * dx;
        y_sum += w * dy;
        if (k == 0 || d > peak) begin
          peak = d;
          final_word = word;
        end
      end
      qx = (x_sum * 64) / weight_sum;
      qy = (y_sum * 64) / weight_sum;
      pos_x = cx * 64 + int'(qx);
      pos_y = cy * 64 + int'(qy);
      reference = peak;
      cx = round_position(pos_x);
      cy = round_position(pos_y);
    end

    // outputs and template blend
    result.x = 16'(pos_x);
    result.y = 16'(pos_y);
    result.confidence = 8'(clamp(peak >>> 8, 0, 255));
    for (int lane = 0; lane < 16; lane++) begin
      t = lane_value(template_word, lane);
      f = lane_value(final_word, lane);
      blended = clamp(t + ((f - t) >>> blend), -128, 127);
      result.template_word[8*lane +: 8] = 8'(blended);
    end
    return result;
  endfunction

endpackage
