include = ["signoff/ftk_top.limits.toml", "signoff/ftk_top.bumps.toml"]
design = "designs/ftk_top.json"
patience = 4

[vars]
tile = "build/ftk_tile"

[files]
synth = "build/ftk_top/1_synth.v"
odb = "build/ftk_top/final.odb"
gds = "build/ftk_top/final.gds"

# The top's own chains (scan_in[23:16] to scan_out[23:16]) are put in by the flow;
# the RTL ties those outputs low and reads those inputs nowhere.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are put in by the flow after synthesis"

# SETTINGS holds HASH_T [6:0], SM [12:8], BLEND [18:16] and LOSS [31:24]; the
# other bits of a write are dropped and read back as 0 (interface, register map).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]"]
reason = "bits outside the SETTINGS fields are not stored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_cfg_sync.first_stage"]
reason = "each reset port is asserted asynchronously and released through its own domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_settled", "u_cfg.u_settings.src_req", "u_cfg.u_settings.dst_ack", "u_cfg.u_status.src_req", "u_cfg.u_status.dst_ack"]
reason = "the settings and status handshakes' request and acknowledge, and the core's settled flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_settings.src_hold", "u_cfg.u_status.src_hold"]
to = ["u_cfg.u_settings.dst_data", "u_cfg.u_status.dst_data"]
reason = "held words, captured only while the synchronized request is high and before the acknowledge, and held at the source until that acknowledge is seen"

[[mode]]
name = "func"
sdc = ["flow/ftk_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ftk_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened tile, by the views of its own build. A run from views kept elsewhere
# names their folder with -D tile=FOLDER.
[[macro]]
name = "ftk_tile"
lef = "$tile/ftk_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/ftk_tile_slow.lib", typical = "$tile/ftk_tile_typical.lib", fast = "$tile/ftk_tile_fast.lib" }
report = "build/signoff/ftk_tile/report.json"

# PORTS
# What the specification leaves open: drivers, loads, the scan ports, and the budgets
# in shift mode, which keep the functional shares.
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["seed_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
