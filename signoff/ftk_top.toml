include = "signoff/ftk_top.limits.toml"
design = "designs/ftk_top.json"
patience = 4

[files]
synth = "build/ftk_top/1_synth.v"
odb = "build/ftk_top/final.odb"
gds = "build/ftk_top/final.gds"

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
