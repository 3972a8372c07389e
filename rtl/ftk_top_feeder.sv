// Rotating bank grants and the request and data rotators between the band buffer and the tiles.
module ftk_top_feeder
  import ftk_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BAND WRITER
  input  logic                              write_commit,   // this cycle's grants are withheld
  input  logic                              write_now,      // bank registers take the write
  input  logic [BAND_ADDR_W-1:0]            write_addr,

  // TILES
  output logic [TILES-1:0]                  win_slot_valid,
  output logic [TILES-1:0][2:0]             win_slot_bank,
  input  logic [TILES-1:0]                  win_req_valid,
  input  logic [TILES-1:0][BAND_ADDR_W-1:0] win_req_addr,
  output logic [TILES-1:0]                  win_data_valid,
  output logic [TILES-1:0][DESC_W-1:0]      win_data,

  // BAND BANKS
  output logic [BANKS-1:0]                  bank_ce,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][BAND_ADDR_W-1:0] bank_addr,
  input  logic [BANKS-1:0][DESC_W-1:0]      bank_rdata
);

  // ROTATION
  // The rotation moves on only in cycles with grants. Writes come every eighth cycle at
  // full input rate, and a rotation that also moved in write cycles would take the same
  // bank from each tile every time.
  localparam int GRANT_TO_BANK = 5;           // grant decision to bank registers
  localparam int GRANT_TO_DATA = 7;           // grant decision to data rotator

  logic [2:0] rotation;
  logic [2:0] rotation_used [1:GRANT_TO_DATA-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotation <= '0;
    else if (!write_commit)
      rotation <= rotation + 3'd1;
  end

  always_ff @(posedge clk) begin
    rotation_used[1] <= rotation;
    for (int k = 2; k < GRANT_TO_DATA; k++)
      rotation_used[k] <= rotation_used[k-1];
  end

  // GRANTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      win_slot_valid <= '0;
    else
      win_slot_valid <= {TILES{!write_commit}};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TILES; i++)
      win_slot_bank[i] <= rotation + 3'(i);
  end

  // REQUEST REGISTERS
  logic [TILES-1:0]                  request_valid;
  logic [TILES-1:0][BAND_ADDR_W-1:0] request_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= '0;
    else
      request_valid <= win_req_valid;
  end

  always_ff @(posedge clk) begin
    request_addr <= win_req_addr;
  end

  // ROTATORS
  // Three shift stages: lane k of the result is lane (k + amount) mod 8.
  function automatic logic [BANKS-1:0][BAND_ADDR_W:0] rotate_requests(
    input logic [BANKS-1:0][BAND_ADDR_W:0] lanes,
    input logic [2:0] amount
  );
    logic [BANKS-1:0][BAND_ADDR_W:0] shifted;
    rotate_requests = lanes;
    for (int level = 0; level < 3; level++) begin
      for (int k = 0; k < BANKS; k++)
        shifted[k] = rotate_requests[(k + (1 << level)) % BANKS];
      if (amount[level])
        rotate_requests = shifted;
    end
  endfunction

  // ADDRESS ROTATOR
  // Tile i was granted bank r + i, so bank b serves tile b - r.
  logic [TILES-1:0][BAND_ADDR_W:0] requests;
  logic [BANKS-1:0][BAND_ADDR_W:0] bank_requests;

  always_comb begin
    for (int i = 0; i < TILES; i++)
      requests[i] = {request_valid[i], request_addr[i]};
    bank_requests = rotate_requests(requests, 3'd0 - rotation_used[GRANT_TO_BANK]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= write_now || bank_requests[b][BAND_ADDR_W];
        bank_we[b] <= write_now;
      end
    end

    always_ff @(posedge clk) begin
      if (write_now)
        bank_addr[b] <= write_addr;
      else
        bank_addr[b] <= bank_requests[b][BAND_ADDR_W-1:0];
    end
  end

  // FETCH VALID PIPELINE
  logic [TILES-1:0] fetch_in_bank;
  logic [TILES-1:0] fetch_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_in_bank <= '0;
      fetch_read <= '0;
      win_data_valid <= '0;
    end else begin
      fetch_in_bank <= request_valid;
      fetch_read <= fetch_in_bank;
      win_data_valid <= fetch_read;
    end
  end

  // DATA ROTATOR
  // Tile i reads bank r + i. Each tile has its own copy of the rotation, since one
  // register selecting all 1,024 lanes gave a long select tree.
  for (genvar i = 0; i < TILES; i++) begin : g_data
    logic [2:0]        data_rotation;
    logic [DESC_W-1:0] tile_lane;
    logic              data_clk;
    logic [DESC_W-1:0] tile_data;

    ftk_keep_reg #(.WIDTH(3)) u_rotation (
      .clk(clk),
      .d(rotation_used[GRANT_TO_DATA-1]),
      .q(data_rotation)
    );

    assign tile_lane = bank_rdata[3'(i) + data_rotation];

    ftk_clock_gate u_gate (
      .CLK(clk),
      .ENA(fetch_read[i]),
      .SE(scan_en),
      .GCLK(data_clk)
    );

    always_ff @(posedge data_clk) begin
      tile_data <= tile_lane;
    end

    assign win_data[i] = tile_data;
  end

  // ASSERTIONS
  logic [TILES-1:0] grant_1;
  logic [TILES-1:0] grant_2;
  logic [TILES-1:0] grant_3;

  always_ff @(posedge clk) begin
    grant_1 <= win_slot_valid;
    grant_2 <= grant_1;
    grant_3 <= grant_2;
  end

  for (genvar i = 0; i < TILES; i++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (!rst_n) win_req_valid[i] |-> grant_3[i])
      else $error("tile %0d requested without a grant", i);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    logic [3:0] accesses;

    always_comb begin
      accesses = {3'd0, write_now};
      for (int i = 0; i < TILES; i++)
        accesses = accesses + {3'd0, request_valid[i] && (3'(b) == rotation_used[GRANT_TO_BANK] + 3'(i))};
    end

    assert property (@(posedge clk) disable iff (!rst_n) accesses <= 4'd1)
      else $error("band bank %0d has %0d accesses in one cycle", b, accesses);
  end

endmodule
