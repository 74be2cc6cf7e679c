# Sign-off configuration of the flat block
include = "signoff/agr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/agr/1_synth.v"
odb = "build/agr/6_final.odb"
gds = "build/agr/6_final.gds"

# Macro models are the project's own, since the kit ships stubs for some
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/agr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agr_shift.sdc"]
