include = "signoff/tcu_order.limits.toml"
design = "designs/tcu_order.json"

[vars]
build = "build"

[files]
synth = "$build/tcu_order/synth/synth.v"
odb = "$build/tcu_order/final/final.odb"
gds = "$build/tcu_order/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partition ports keep at most 30% of the cycle on each side, and an input changes no sooner than 20 ps
# (2.2% of the functional cycle) after the reference
[[timing.port]]
name = "*"
input_pct = [2.25, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tcu_order.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_order.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties the scan outputs low."

# Static drop is judged at the slow corner, where timing is closed and the budget is counted in mV
[power]
corner = "SS"
