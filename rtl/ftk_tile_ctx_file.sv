// Standard-cell context file holding every track in flight in the tile.
module ftk_tile_ctx_file
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // LOAD
  input  logic                 load_valid,
  input  logic [CONTEXTS-1:0]  load_select,
  input  logic [1:0]           load_beat,
  input  logic [63:0]          load_data,
  input  logic [15:0]          load_hash,
  input  logic [6:0]           load_c0x,
  input  logic [6:0]           load_c0y,

  // UNLOAD
  input  logic                 unload_claim,
  input  logic [CTX_W-1:0]     unload_claim_ctx,
  input  logic                 unload_free,
  output logic [ID_W-1:0]      unload_id,
  output logic [GEN_W-1:0]     unload_gen,
  output logic [FRAME_W-1:0]   unload_frame,
  output logic [CAMERA_W-1:0]  unload_camera,
  output logic [CONF_W-1:0]    unload_conf,
  output logic [F_XY_W-1:0]    unload_x,
  output logic [F_XY_W-1:0]    unload_y,
  output logic                 unload_lost,
  output logic                 unload_skipped,
  output logic [DESC_W-1:0]    unload_template,

  // CONTEXT FLAGS
  output logic [CONTEXTS-1:0]  free,
  output logic [CONTEXTS-1:0]  free_next,
  output logic [CONTEXTS-1:0]  done,
  output logic [CONTEXTS-1:0]  ended,
  output logic [CONTEXTS-1:0]  fetching,

  // ISSUE VIEW AND W1
  output logic [48:0]          mask [CONTEXTS],
  output logic [6:0]           center_x [CONTEXTS],
  output logic [6:0]           center_y [CONTEXTS],
  output logic [FRAME_W-1:0]   frame [CONTEXTS],
  input  logic [CONTEXTS-1:0]  r1_select,
  output logic [6:0]           r1_x,
  output logic [3:0]           r1_y,
  output logic [1:0]           r1_pass,
  input  logic [2:0]           eligible_row [CONTEXTS],
  input  logic [2:0]           eligible_col [CONTEXTS],
  input  logic [CONTEXTS-1:0]  abort,

  // R2 CORRELATION OPERAND
  input  logic [CTX_W-1:0]     r2_ctx,
  output logic [DESC_W-1:0]    r2_template,
  output logic [HASH_W-1:0]    r2_hash,

  // R3 COARSE ARGMIN
  input  logic                 best_valid,
  input  logic [CTX_W-1:0]     best_ctx,
  input  logic [11:0]          best_value,

  // R3 PEAK AND FINAL DESCRIPTOR
  input  logic [CTX_W-1:0]     reference_ctx,
  output logic [DOT_W-1:0]     peak_reference,
  input  logic                 peak_valid,
  input  logic [CTX_W-1:0]     peak_ctx,
  input  logic [DOT_W-1:0]     peak_new_value,
  input  logic [5:0]           peak_new_rc,
  input  logic                 peak_final,
  input  logic [DESC_W-1:0]    final_blend,

  // R3 WEIGHTED SUMS
  input  logic [CTX_W-1:0]     sum_read_ctx,
  input  logic [CTX_W-1:0]     sum_ctx,
  output logic [WSUM_W-1:0]    sum_w,
  output logic [XSUM_W-1:0]    sum_x,
  output logic [XSUM_W-1:0]    sum_y,
  input  logic                 sum_write,
  input  logic [WSUM_W-1:0]    sum_new_w,
  input  logic [XSUM_W-1:0]    sum_new_x,
  input  logic [XSUM_W-1:0]    sum_new_y,

  // PASS END READ AND W3
  input  logic                 divide_claim,
  input  logic [CTX_W-1:0]     claim_ctx,
  output logic [1:0]           divide_pass,
  output logic [6:0]           divide_c0x,
  output logic [6:0]           divide_c0y,
  output logic [6:0]           divide_cx,
  output logic [6:0]           divide_cy,
  output logic [5:0]           divide_best_rc,
  output logic [DOT_W-CONF_SHIFT-1:0] divide_peak,
  output logic [WSUM_W-1:0]    divide_w,
  output logic [XSUM_W-1:0]    divide_x,
  output logic [XSUM_W-1:0]    divide_y,
  input  logic                 end_valid,
  input  logic                 end_last,
  input  logic [6:0]           end_cx,
  input  logic [6:0]           end_cy,
  input  logic [F_XY_W-1:0]    end_px,
  input  logic [F_XY_W-1:0]    end_py,
  input  logic [CONF_W-1:0]    end_conf,
  input  logic                 end_lost
);

  // STATES
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] FETCH = 3'd2;
  localparam logic [2:0] ABORT = 3'd3;
  localparam logic [2:0] ENDED = 3'd4;
  localparam logic [2:0] DIVIDE = 3'd5;
  localparam logic [2:0] DONE = 3'd6;
  localparam logic [2:0] UNLOAD = 3'd7;

  localparam logic [5:0] LAST_RETIRE = 6'(WINDOW_POSITIONS - 1);
  localparam logic [DOT_W-1:0] PEAK_FLOOR = {1'b1, {(DOT_W-1){1'b0}}};

  // ENTRY VIEWS
  logic [1:0]          pass_all [CONTEXTS];
  logic [6:0]          c0x_all [CONTEXTS];
  logic [6:0]          c0y_all [CONTEXTS];
  logic [ID_W-1:0]     id_all [CONTEXTS];
  logic [GEN_W-1:0]    gen_all [CONTEXTS];
  logic [CAMERA_W-1:0] camera_all [CONTEXTS];
  logic [CONF_W-1:0]   conf_all [CONTEXTS];
  logic [F_XY_W-1:0]   x_all [CONTEXTS];
  logic [F_XY_W-1:0]   y_all [CONTEXTS];
  logic                lost_all [CONTEXTS];
  logic                skipped_all [CONTEXTS];
  logic [DESC_W-1:0]   template_all [CONTEXTS];
  logic [DESC_W-1:0]   out_template_all [CONTEXTS];
  logic [HASH_W-1:0]   hash_all [CONTEXTS];
  logic [11:0]         best_all [CONTEXTS];
  logic [DOT_W-1:0]    peak_all [CONTEXTS];
  logic [DOT_W-1:0]    reference_all [CONTEXTS];
  logic [CONTEXTS-1:0] dividing;
  logic [CONTEXTS-1:0] unloading;
  logic [WSUM_W-1:0]   w_all [CONTEXTS];
  logic [XSUM_W-1:0]   x_sum_all [CONTEXTS];
  logic [XSUM_W-1:0]   y_sum_all [CONTEXTS];

  // ENTRIES
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    logic load_here;
    logic load_fields;
    logic load_low;
    logic load_high;
    logic [48:0] issue_bit;
    logic issue_here;
    logic retire_here;
    logic end_here;
    logic start;
    logic advance;
    logic finish;

    assign load_here = load_valid && load_select[i];
    assign load_fields = load_here && load_beat == 2'd0;
    assign load_low = load_here && load_beat == 2'd1;
    assign load_high = load_here && load_beat == 2'd2;
    // The issue select is one-hot, and only one context at a time divides, so neither
    // takes a decoded context number.
    assign issue_here = r1_select[i];
    assign retire_here = sum_write && sum_ctx == CTX_W'(i);
    assign end_here = end_valid && dividing[i];

    always_comb begin
      for (int k = 0; k < WINDOW_POSITIONS; k++) begin
        issue_bit[k] = eligible_row[i] == 3'(k / WINDOW) && eligible_col[i] == 3'(k % WINDOW);
      end
    end
    assign advance = end_here && !end_last;
    assign finish = end_here && end_last;
    assign start = load_high || advance;

    // STATE
    logic [2:0] state;
    logic [5:0] issued;
    logic [5:0] retired;
    logic [1:0] pass;
    logic [48:0] window_mask;
    logic skipped;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state <= FREE;
      end else begin
        case (state)
          FREE:
            if (load_fields) state <= LOAD;
          LOAD:
            if (load_high) state <= FETCH;
          FETCH:
            if (retire_here && retired == LAST_RETIRE) state <= ENDED;
            else if (abort[i]) state <= ABORT;
          ABORT:
            if (issued == retired && !issue_here) state <= DONE;
          ENDED:
            if (divide_claim && claim_ctx == CTX_W'(i)) state <= DIVIDE;
          DIVIDE:
            if (end_here) state <= end_last ? DONE : FETCH;
          DONE:
            if (unload_claim && unload_claim_ctx == CTX_W'(i)) state <= UNLOAD;
          default:
            if (unload_free) state <= FREE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        issued <= '0;
        retired <= '0;
        window_mask <= '0;
      end else begin
        if (issue_here) issued <= issued + 6'd1;
        if (retire_here) retired <= retired + 6'd1;
        if (issue_here) window_mask <= window_mask | issue_bit;
      end
    end

    always_ff @(posedge clk) begin
      if (load_high) pass <= 2'd0;
      else if (advance) pass <= pass + 2'd1;
    end

    // A context that gives up keeps its loaded position, confidence and template.
    always_ff @(posedge clk) begin
      if (load_fields) skipped <= 1'b0;
      else if (state == ABORT) skipped <= 1'b1;
    end

    assign free[i] = state == FREE;
    assign free_next[i] = !reset_n || state == FREE && !load_fields || state == UNLOAD && unload_free;
    assign done[i] = state == DONE;
    assign ended[i] = state == ENDED;
    assign fetching[i] = state == FETCH;
    assign dividing[i] = state == DIVIDE;
    assign unloading[i] = state == UNLOAD;
    assign mask[i] = window_mask;
    assign pass_all[i] = pass;
    assign skipped_all[i] = skipped;

    // TRACK FIELDS
    logic track_clk;
    logic [ID_W-1:0] id;
    logic [GEN_W-1:0] gen;
    logic [FRAME_W-1:0] frame_number;
    logic [CAMERA_W-1:0] camera;
    logic [CONF_W-1:0] conf;
    logic [F_XY_W-1:0] x;
    logic [F_XY_W-1:0] y;
    logic lost;
    logic [6:0] c0x;
    logic [6:0] c0y;

    ftk_clock_gate u_track_gate (
      .CLK(clk),
      .ENA(load_fields || finish),
      .SE(scan_en),
      .GCLK(track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (load_fields) begin
        id <= load_data[F_ID_LSB +: ID_W];
        gen <= load_data[F_GEN_LSB +: GEN_W];
        frame_number <= load_data[F_FRAME_LSB +: FRAME_W];
        camera <= load_data[F_CAMERA_LSB +: CAMERA_W];
        conf <= load_data[F_CONF_LSB +: CONF_W];
        x <= load_data[F_X_LSB +: F_XY_W];
        y <= load_data[F_Y_LSB +: F_XY_W];
        lost <= 1'b0;
        c0x <= load_c0x;
        c0y <= load_c0y;
      end else begin
        conf <= end_conf;
        x <= end_px;
        y <= end_py;
        lost <= end_lost;
      end
    end

    assign id_all[i] = id;
    assign gen_all[i] = gen;
    assign frame[i] = frame_number;
    assign camera_all[i] = camera;
    assign conf_all[i] = conf;
    assign x_all[i] = x;
    assign y_all[i] = y;
    assign lost_all[i] = lost;
    assign c0x_all[i] = c0x;
    assign c0y_all[i] = c0y;

    // CENTER
    logic [6:0] cx;
    logic [6:0] cy;

    always_ff @(posedge clk) begin
      if (load_fields) begin
        cx <= load_c0x;
        cy <= load_c0y;
      end else if (advance) begin
        cx <= end_cx;
        cy <= end_cy;
      end
    end

    assign center_x[i] = cx;
    assign center_y[i] = cy;

    // TEMPLATE AND HASH
    logic low_clk;
    logic high_clk;
    logic [63:0] template_low;
    logic [63:0] template_high;
    logic [15:0] hash_low;
    logic [15:0] hash_high;

    ftk_clock_gate u_low_gate (
      .CLK(clk),
      .ENA(load_low),
      .SE(scan_en),
      .GCLK(low_clk)
    );

    ftk_clock_gate u_high_gate (
      .CLK(clk),
      .ENA(load_high),
      .SE(scan_en),
      .GCLK(high_clk)
    );

    always_ff @(posedge low_clk) begin
      template_low <= load_data;
      hash_low <= load_hash;
    end

    always_ff @(posedge high_clk) begin
      template_high <= load_data;
      hash_high <= load_hash;
    end

    assign template_all[i] = {template_high, template_low};
    assign hash_all[i] = {hash_high, hash_low};

    // FINAL DESCRIPTOR BLEND
    logic blend_clk;
    logic [DESC_W-1:0] blend;

    logic peak_here;

    ftk_clock_gate u_blend_gate (
      .CLK(clk),
      .ENA(peak_here && peak_final),
      .SE(scan_en),
      .GCLK(blend_clk)
    );

    always_ff @(posedge blend_clk) begin
      blend <= final_blend;
    end

    assign out_template_all[i] = skipped || lost ? {template_high, template_low} : blend;

    // COARSE ARGMIN
    // Every entry compares its own key, so no read mux sits in front of the compare.
    logic best_here;
    logic [11:0] best;

    assign best_here = best_valid && best_ctx == CTX_W'(i) && best_value < best;

    always_ff @(posedge clk) begin
      if (start) best <= '1;
      else if (best_here) best <= best_value;
    end

    assign best_all[i] = best;

    // PEAK AND REFERENCE
    // The sign bit is flipped so that one unsigned compare orders the dot products, and the
    // inverted window position breaks ties toward the lowest index.
    logic peak_clk;
    logic [DOT_W-1:0] peak;
    logic [5:0] peak_position;
    logic [DOT_W-1:0] reference;
    logic [DOT_W+5:0] peak_key;
    logic [DOT_W+5:0] candidate_key;

    assign peak_key = {~peak[DOT_W-1], peak[DOT_W-2:0], ~peak_position};
    assign candidate_key = {~peak_new_value[DOT_W-1], peak_new_value[DOT_W-2:0], ~peak_new_rc};
    assign peak_here = peak_valid && peak_ctx == CTX_W'(i) && candidate_key > peak_key;

    ftk_clock_gate u_peak_gate (
      .CLK(clk),
      .ENA(start || peak_here),
      .SE(scan_en),
      .GCLK(peak_clk)
    );

    always_ff @(posedge peak_clk) begin
      if (start) begin
        peak <= PEAK_FLOOR;
        peak_position <= '0;
      end else begin
        peak <= peak_new_value;
        peak_position <= peak_new_rc;
      end
    end

    // The pass that ends hands its peak over as the reference of the next one. It is copied
    // while the context divides, when the peak is final and no position of the context is
    // in flight, so the copy does not wait for the wide start enable.
    always_ff @(posedge clk) begin
      if (load_high) reference <= '0;
      else if (dividing[i]) reference <= peak;
    end

    assign peak_all[i] = peak;
    assign reference_all[i] = reference;

    // WEIGHTED SUMS
    logic sum_clk;
    logic [WSUM_W-1:0] w_sum;
    logic [XSUM_W-1:0] x_sum;
    logic [XSUM_W-1:0] y_sum;

    ftk_clock_gate u_sum_gate (
      .CLK(clk),
      .ENA(start || retire_here),
      .SE(scan_en),
      .GCLK(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (start) begin
        w_sum <= '0;
        x_sum <= '0;
        y_sum <= '0;
      end else begin
        w_sum <= sum_new_w;
        x_sum <= sum_new_x;
        y_sum <= sum_new_y;
      end
    end

    assign w_all[i] = w_sum;
    assign x_sum_all[i] = x_sum;
    assign y_sum_all[i] = y_sum;

    // ENTRY CHECKS
    assert property (@(posedge clk) disable iff (!reset_n)
      !issue_here || (state == FETCH || state == ABORT) && (window_mask & issue_bit) == '0);
    assert property (@(posedge clk) disable iff (!reset_n)
      !retire_here || retired < issued);
    assert property (@(posedge clk) disable iff (!reset_n)
      !load_here || (load_fields ? state == FREE : state == LOAD));
    assert property (@(posedge clk) disable iff (!reset_n)
      !end_here || state == DIVIDE);
  end

  // R1 ISSUE
  always_comb begin
    r1_x = '0;
    r1_y = '0;
    r1_pass = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (r1_select[i]) begin
        r1_x |= center_x[i];
        r1_y |= center_y[i][3:0];
        r1_pass |= pass_all[i];
      end
    end
  end

  // R2 CORRELATION OPERAND
  always_comb begin
    r2_template = '0;
    r2_hash = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (r2_ctx == CTX_W'(i)) begin
        r2_template |= template_all[i];
        r2_hash |= hash_all[i];
      end
    end
  end

  // R3 REFERENCE AND SUMS
  // Both are read one stage ahead of their use. A reference changes only when its pass
  // starts, and the sum stage forwards its own write to a read of the same context.
  always_comb begin
    peak_reference = '0;
    sum_w = '0;
    sum_x = '0;
    sum_y = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (reference_ctx == CTX_W'(i)) peak_reference |= reference_all[i];
      if (sum_read_ctx == CTX_W'(i)) begin
        sum_w |= w_all[i];
        sum_x |= x_sum_all[i];
        sum_y |= y_sum_all[i];
      end
    end
  end

  // PASS END READ
  always_comb begin
    divide_pass = '0;
    divide_c0x = '0;
    divide_c0y = '0;
    divide_cx = '0;
    divide_cy = '0;
    divide_best_rc = '0;
    divide_peak = '0;
    divide_w = '0;
    divide_x = '0;
    divide_y = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (dividing[i]) begin
        divide_pass |= pass_all[i];
        divide_c0x |= c0x_all[i];
        divide_c0y |= c0y_all[i];
        divide_cx |= center_x[i];
        divide_cy |= center_y[i];
        divide_best_rc |= best_all[i][5:0];
        divide_peak |= peak_all[i][DOT_W-1:CONF_SHIFT];
        divide_w |= w_all[i];
        divide_x |= x_sum_all[i];
        divide_y |= y_sum_all[i];
      end
    end
  end

  // UNLOAD READ
  always_comb begin
    unload_id = '0;
    unload_gen = '0;
    unload_frame = '0;
    unload_camera = '0;
    unload_conf = '0;
    unload_x = '0;
    unload_y = '0;
    unload_lost = '0;
    unload_skipped = '0;
    unload_template = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (unloading[i]) begin
        unload_id |= id_all[i];
        unload_gen |= gen_all[i];
        unload_frame |= frame[i];
        unload_camera |= camera_all[i];
        unload_conf |= conf_all[i];
        unload_x |= x_all[i];
        unload_y |= y_all[i];
        unload_lost |= lost_all[i];
        unload_skipped |= skipped_all[i];
        unload_template |= out_template_all[i];
      end
    end
  end

endmodule
