// Reset synchronizers and the first fan-out stage of both clock domains.
module ftk_top_reset #(
  parameter int UNIT_COPIES = 11
) (
  input  logic                       core_clk,
  input  logic                       cfg_clk,
  input  logic                       core_rst_in_n,
  input  logic                       cfg_rst_in_n,
  output logic [UNIT_COPIES-1:0]     core_rst_n,
  output logic [ftk_pkg::TILES-1:0]  tile_rst_n,
  output logic                       cfg_rst_n
);

  logic core_sync_n;
  logic cfg_sync_n;

  // SYNCHRONIZERS
  ftk_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_in_n),
    .rst_out_n(core_sync_n)
  );

  ftk_reset_sync u_cfg_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_in_n),
    .rst_out_n(cfg_sync_n)
  );

  // FAN-OUT STAGE
  // One copy per unit and per tile, so that each sits beside its loads. Synthesis
  // merges equal registers within a module, so each copy is an instance of its own.
  for (genvar u = 0; u < UNIT_COPIES; u++) begin : g_core_copy
    ftk_keep_reg u_copy (
      .clk(core_clk),
      .d(core_sync_n),
      .q(core_rst_n[u])
    );
  end

  for (genvar t = 0; t < ftk_pkg::TILES; t++) begin : g_tile_copy
    ftk_keep_reg u_copy (
      .clk(core_clk),
      .d(core_sync_n),
      .q(tile_rst_n[t])
    );
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n <= cfg_sync_n;
  end

endmodule
