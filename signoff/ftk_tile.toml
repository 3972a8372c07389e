include = "signoff/ftk_tile.limits.toml"
design = "designs/ftk_tile.json"

[files]
synth = "build/ftk_tile/1_synth.v"
odb = "build/ftk_tile/final.odb"
gds = "build/ftk_tile/final.gds"

# Scan flops replace plain ones and the chains are stitched after synthesis, so
# the netlists are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["flow/ftk_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ftk_tile.sdc"]

# The top's SRAMs stand among the bench's files; the bench simulates them by these models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# PARTITION BUDGETS
# The tile's port budgets are the top floorplan's (the derivation stands in the tile SDC).
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.35]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 3.5]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
