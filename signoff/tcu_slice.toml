include = "signoff/tcu_slice.limits.toml"
design = "designs/tcu_slice.json"

[files]
synth = "build/tcu_slice/synth/synth.v"
odb = "build/tcu_slice/route/final.odb"
gds = "build/tcu_slice/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
