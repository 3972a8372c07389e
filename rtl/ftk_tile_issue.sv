// Window fetch issue: grant, eligibility and request registers of the tile.
module ftk_tile_issue
  import ftk_pkg::*;
#(
  parameter int CONTEXTS = 6,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset_n,

  // BAND PORT
  input  logic                 win_slot_valid,
  input  logic [2:0]           win_slot_bank,
  output logic                 win_req_valid,
  output logic [BAND_ADDR_W-1:0] win_req_addr,
  input  logic                 win_data_valid,
  input  logic [FRAME_W-1:0]   win_rows_frame,
  input  logic [6:0]           win_rows_done,
  input  logic                 win_rows_final,

  // CONTEXT VIEW
  input  logic [CONTEXTS-1:0]  fetching,
  input  logic [48:0]          mask [CONTEXTS],
  input  logic [6:0]           center_x [CONTEXTS],
  input  logic [6:0]           center_y [CONTEXTS],
  input  logic [FRAME_W-1:0]   frame [CONTEXTS],
  input  logic                 load_claim,
  input  logic [CTX_W-1:0]     load_ctx,

  // R1 AND W1
  output logic [CONTEXTS-1:0]  r1_select,
  output logic [2:0]           eligible_row [CONTEXTS],
  output logic [2:0]           eligible_col [CONTEXTS],
  input  logic [6:0]           r1_x,
  input  logic [3:0]           r1_y,
  input  logic [1:0]           r1_pass,
  output logic [CONTEXTS-1:0]  abort,

  // TAG AT THE INPUT REGISTER
  output logic                 tag_valid,
  output logic [CTX_W-1:0]     tag_ctx,
  output logic [2:0]           tag_row,
  output logic [2:0]           tag_col,
  output logic [1:0]           tag_pass
);

  localparam int TAG_DEPTH = 6;

  // GRANT AND ROW REGISTERS
  logic grant_valid;
  logic [2:0] grant_bank;
  logic [2:0] previous_bank;
  logic [FRAME_W-1:0] rows_frame;
  logic [6:0] rows_done;
  logic rows_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      rows_frame <= '0;
      rows_done <= '0;
      rows_final <= 1'b0;
    end else begin
      grant_valid <= win_slot_valid;
      rows_frame <= win_rows_frame;
      rows_done <= win_rows_done;
      rows_final <= win_rows_final;
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= win_slot_bank;
    previous_bank <= grant_bank;
  end

  // ELIGIBILITY
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] eligible_next;
  logic [2:0] row_next [CONTEXTS];
  logic [2:0] col_next [CONTEXTS];
  logic [CONTEXTS-1:0] abort_next;
  logic same_bank;

  // Grants normally rotate through the banks, but a repeated bank would meet the column that
  // is being issued now, so that row is removed here before the mask has been written.
  assign same_bank = grant_bank == previous_bank;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [2:0] column;
    logic [7:0] row_limit;
    logic same_frame;
    logic next_frame;
    logic [6:0] unread;
    logic [6:0] allowed;
    logic [6:0] bypass;
    logic [6:0] candidate;

    assign column = grant_bank - center_x[c][2:0] + 3'd3;
    assign row_limit = {1'b0, rows_done} - {1'b0, center_y[c]} + 8'd3;
    assign same_frame = rows_frame == frame[c];
    assign next_frame = rows_frame == frame[c] + FRAME_W'(1);

    always_comb begin
      for (int r = 0; r < WINDOW; r++) begin
        unread[r] = 1'b0;
        for (int k = 0; k < WINDOW; k++) begin
          if (column == 3'(k)) unread[r] = !mask[c][r * WINDOW + k];
        end
        allowed[r] = same_frame ? $signed(row_limit) > $signed(8'(r)) : next_frame;
        bypass[r] = same_bank && r1_select[c] && eligible_row[c] == 3'(r);
      end
    end

    assign candidate = unread & allowed & ~bypass;
    assign eligible_next[c] = grant_valid && fetching[c] && column != 3'd7 && candidate != '0;
    assign col_next[c] = column;

    always_comb begin
      row_next[c] = '0;
      for (int r = WINDOW - 1; r >= 0; r--) begin
        if (candidate[r]) row_next[c] = 3'(r);
      end
    end

    // Rows at or past the final count of an ended frame never arrive.
    assign abort_next[c] = fetching[c] && rows_final && same_frame && $signed(row_limit) <= 8'sd6;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '0;
      abort <= '0;
    end else begin
      eligible <= eligible_next;
      abort <= abort_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible_row[c] <= row_next[c];
      eligible_col[c] <= col_next[c];
    end
  end

  // CONTEXT AGE
  logic older [CONTEXTS][CONTEXTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (!reset_n) older[i][j] <= i < j;
        else if (load_claim && load_ctx == CTX_W'(i) && i != j) older[i][j] <= 1'b0;
        else if (load_claim && load_ctx == CTX_W'(j) && i != j) older[i][j] <= 1'b1;
      end
    end
  end

  // SELECT OLDEST
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      r1_select[c] = eligible[c];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (eligible[j] && older[j][c]) r1_select[c] = 1'b0;
      end
    end
  end

  logic issue_valid;
  logic [CTX_W-1:0] issue_ctx;
  logic [2:0] issue_row;
  logic [2:0] issue_col;

  always_comb begin
    issue_valid = eligible != '0;
    issue_ctx = '0;
    issue_row = '0;
    issue_col = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (r1_select[c]) begin
        issue_ctx |= CTX_W'(c);
        issue_row |= eligible_row[c];
        issue_col |= eligible_col[c];
      end
    end
  end

  // BAND ADDRESS
  logic [6:0] request_x;
  logic [3:0] request_y;

  assign request_x = r1_x - 7'd3 + {4'd0, issue_col};
  assign request_y = r1_y - 4'd3 + {1'b0, issue_row};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_req_valid <= 1'b0;
      win_req_addr <= '0;
    end else begin
      win_req_valid <= issue_valid;
      win_req_addr <= {request_y, request_x[6:3]};
    end
  end

  // TAG LINE
  logic tag_line_valid [TAG_DEPTH];
  logic [CTX_W-1:0] tag_line_ctx [TAG_DEPTH];
  logic [2:0] tag_line_row [TAG_DEPTH];
  logic [2:0] tag_line_col [TAG_DEPTH];
  logic [1:0] tag_line_pass [TAG_DEPTH];
  logic [2:0] request_bank;

  always_ff @(posedge clk) begin
    for (int s = 0; s < TAG_DEPTH; s++) begin
      if (!reset_n) tag_line_valid[s] <= 1'b0;
      else if (s == 0) tag_line_valid[s] <= issue_valid;
      else tag_line_valid[s] <= tag_line_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_line_ctx[0] <= issue_ctx;
    tag_line_row[0] <= issue_row;
    tag_line_col[0] <= issue_col;
    tag_line_pass[0] <= r1_pass;
    request_bank <= request_x[2:0];
    for (int s = 1; s < TAG_DEPTH; s++) begin
      tag_line_ctx[s] <= tag_line_ctx[s-1];
      tag_line_row[s] <= tag_line_row[s-1];
      tag_line_col[s] <= tag_line_col[s-1];
      tag_line_pass[s] <= tag_line_pass[s-1];
    end
  end

  assign tag_valid = tag_line_valid[TAG_DEPTH-1];
  assign tag_ctx = tag_line_ctx[TAG_DEPTH-1];
  assign tag_row = tag_line_row[TAG_DEPTH-1];
  assign tag_col = tag_line_col[TAG_DEPTH-1];
  assign tag_pass = tag_line_pass[TAG_DEPTH-1];

  // FETCH CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    !win_req_valid || $past(win_slot_valid, 3));
  assert property (@(posedge clk) disable iff (!reset_n)
    !win_req_valid || request_bank == $past(win_slot_bank, 3));
  assert property (@(posedge clk) disable iff (!reset_n)
    win_data_valid == tag_line_valid[TAG_DEPTH-2]);
  assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(r1_select));

endmodule
