include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

[vars]
build = "build"

[files]
synth = "$build/tcu_top/synth/synth.v"
odb = "$build/tcu_top/route/final.odb"
gds = "$build/tcu_top/final/final.gds"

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

# While shifting, every port keeps the budget of its own interface
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "tf_axi_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 50]

[[timing.port]]
name = "fault_irq"
modes = ["shift"]
output_pct = [0, 50]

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

[[allow]]
what = "unread_input"
names = ["m_axi_bid[5]", "m_axi_bid[6]", "m_axi_bid[7]", "m_axi_rid[5]", "m_axi_rid[6]", "m_axi_rid[7]"]
reason = "The NoC returns the entry number in ID bits 4:0 and the unit drives bits 7:5 to zero, so only bits 4:0 are read."

[[allow]]
what = "unread_input"
names = ["tf_axi_rid[2]", "tf_axi_rid[3]", "tf_axi_rid[4]", "tf_axi_rid[5]", "tf_axi_rid[6]", "tf_axi_rid[7]"]
reason = "Tag fetches carry the slice number in ARID bits 1:0 and the upper bits zero, so only bits 1:0 are read."

[[allow]]
what = "unread_input"
names = ["scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
reason = "The chains of the top's own logic are not stitched yet, so their scan inputs drive nothing until the scan stage of the top runs."
