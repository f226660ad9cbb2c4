include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

[files]
synth = "build/tcu_top/synth/synth.v"
odb = "build/tcu_top/route/final.odb"
gds = "build/tcu_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
