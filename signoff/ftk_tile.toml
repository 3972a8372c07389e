include = "signoff/ftk_tile.limits.toml"
design = "designs/ftk_tile.json"

[files]
synth = "build/ftk_tile/1_synth.v"
odb = "build/ftk_tile/final.odb"
gds = "build/ftk_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ftk_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ftk_tile.sdc"]
