include = "signoff/tcu_slice.limits.toml"
design = "designs/tcu_slice.json"

[vars]
build = "build"

[files]
synth = "$build/tcu_slice/synth/synth.v"
odb = "$build/tcu_slice/final/final.odb"
gds = "$build/tcu_slice/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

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
sdc = ["constraints/tcu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties the scan outputs low."

[[coverage.exclude]]
module = "tcu_slice_sequencer"
text = ["default: begin"]
reason = "Only six of the eight state codes are assigned, and every arm moves to one of the six, so no input reaches the default arm."

# Static drop is judged at the slow corner, where timing is closed and the budget is counted in mV
[power]
corner = "SS"
