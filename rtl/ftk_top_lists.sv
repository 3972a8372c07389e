// Heads of the per-row track lists in every list set, and the set that each camera fills.
module ftk_top_lists
  import ftk_pkg::*;
  import ftk_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // SET MAP
  input  logic                              walk_start,
  input  logic [CAMERA_W-1:0]               walk_camera,
  output logic [(1<<CAMERA_W)-1:0][SET_W-1:0] camera_set,
  output logic [SET_W-1:0]                  walk_set,

  // HEAD ACCESS
  input  logic [LIST_SETS-1:0]              head_select,
  input  logic [LIST_SETS-1:0][ROW_W-1:0]   head_index,
  output logic [LINK_W-1:0]                 head,
  input  logic                              head_write,
  input  logic [LINK_W-1:0]                 head_value
);

  localparam int BUCKETS = BUCKET_HI - BUCKET_LO + 1;
  localparam int CAMERAS = 1 << CAMERA_W;

  // SET MAP
  // The set that a camera's next frame will walk is handed over whole at walk start,
  // and the emptied set that was walked last becomes the camera's new set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CAMERAS; c++)
        camera_set[c] <= SET_W'(c);
      walk_set <= SET_W'(CAMERAS);
    end else if (walk_start) begin
      camera_set[walk_camera] <= walk_set;
      walk_set <= camera_set[walk_camera];
    end
  end

  // HEADS
  logic [LIST_SETS-1:0][BUCKETS-1:0][LINK_W-1:0] heads;
  logic [LINK_W-1:0] head_input;
  logic [LIST_SETS-1:0][BUCKETS-1:0] bucket_select;

  assign head_input = rst_n ? head_value : '0;

  // Plain enable flops: a clock gate for each 10-bit head would give 480 gated clocks,
  // which the simulators and the tree builder handle poorly.
  for (genvar p = 0; p < LIST_SETS; p++) begin : g_set
    for (genvar y = 0; y < BUCKETS; y++) begin : g_bucket
      logic head_enable;
      logic [LINK_W-1:0] head_reg;

      assign head_enable = !rst_n || (head_write && head_select[p] && bucket_select[p][y]);

      always_ff @(posedge clk) begin
        if (head_enable)
          head_reg <= head_input;
      end

      assign heads[p][y] = head_reg;
    end
  end

  // LOOKUP
  // Each set decodes its own copy of the bucket index and is read as an AND-OR over
  // its heads. A binary-indexed read of 90 heads gave a mux tree of 29 levels.
  logic [LIST_SETS-1:0][LINK_W-1:0] set_head;

  for (genvar p = 0; p < LIST_SETS; p++) begin : g_lookup
    always_comb begin
      for (int y = 0; y < BUCKETS; y++)
        bucket_select[p][y] = head_index[p] == ROW_W'(y);
    end

    always_comb begin
      set_head[p] = '0;
      for (int y = 0; y < BUCKETS; y++)
        set_head[p] = set_head[p] | (heads[p][y] & {LINK_W{bucket_select[p][y]}});
      set_head[p] = set_head[p] & {LINK_W{head_select[p]}};
    end
  end

  always_comb begin
    head = '0;
    for (int p = 0; p < LIST_SETS; p++)
      head = head | set_head[p];
  end

endmodule
