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

# Scan ports keep at most 30% of the cycle inside, as the partition ports do
[[timing.port]]
name = "scan_*"
input_pct = [0, 70]
output_pct = [0, 70]

# While shifting, every other port keeps the budget of its own interface, the tightest being 40%
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]

[[mode]]
name = "func"
sdc = ["constraints/tcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains of the top's own logic are stitched by location after global placement, and the RTL ties their scan outputs low."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the pins and enter two-flop synchronizers of their own domain. rst_core_n also reaches the ring node through its synchronizer."

[[macro]]
name = "tcu_slice"

[[macro]]
name = "tcu_order"
