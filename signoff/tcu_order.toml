include = "signoff/tcu_order.limits.toml"
design = "designs/tcu_order.json"

[files]
synth = "build/tcu_order/synth/synth.v"
odb = "build/tcu_order/route/final.odb"
gds = "build/tcu_order/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
