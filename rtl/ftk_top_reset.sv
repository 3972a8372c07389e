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
  // One copy per unit and per tile, kept apart so that each sits beside its loads.
  (* keep *) logic [UNIT_COPIES-1:0] core_copy_n;
  (* keep *) logic [ftk_pkg::TILES-1:0] tile_copy_n;

  always_ff @(posedge core_clk) begin
    core_copy_n <= {UNIT_COPIES{core_sync_n}};
    tile_copy_n <= {ftk_pkg::TILES{core_sync_n}};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n <= cfg_sync_n;
  end

  assign core_rst_n = core_copy_n;
  assign tile_rst_n = tile_copy_n;

endmodule
