include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

[vars]
build = "build"

[files]
synth = "$build/tcu_top/synth/synth.v"
odb = "$build/tcu_top/final/final.odb"
gds = "$build/tcu_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan ports carry no data in functional mode, so they keep 20% of the cycle outside there, which the chains across
# the die can meet, and 70% outside while shifting, as the partition ports do
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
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

# Static drop is judged at the slow corner, where timing is closed and the budget is counted in mV
[power]
corner = "SS"
# Bumps stand at a 50 um pitch for each rail, in columns at x = 25 + 50i um that both rails share: VDD in rows at
# y = 25 + 50j um and VSS in rows at y = 50 + 50j um. Each bump is a 16 um pad on the M9 strap of its rail nearest
# its centre, and five points along that strap, 4 um apart, stand for the pad.
sources.VDD = [
  ["M9", 19.98, 17.00], ["M9", 19.98, 21.00], ["M9", 19.98, 25.00], ["M9", 19.98, 29.00], ["M9", 19.98, 33.00],
  ["M9", 73.98, 17.00], ["M9", 73.98, 21.00], ["M9", 73.98, 25.00], ["M9", 73.98, 29.00], ["M9", 73.98, 33.00],
  ["M9", 127.98, 17.00], ["M9", 127.98, 21.00], ["M9", 127.98, 25.00], ["M9", 127.98, 29.00], ["M9", 127.98, 33.00],
  ["M9", 171.18, 17.00], ["M9", 171.18, 21.00], ["M9", 171.18, 25.00], ["M9", 171.18, 29.00], ["M9", 171.18, 33.00],
  ["M9", 225.18, 17.00], ["M9", 225.18, 21.00], ["M9", 225.18, 25.00], ["M9", 225.18, 29.00], ["M9", 225.18, 33.00],
  ["M9", 19.98, 67.00], ["M9", 19.98, 71.00], ["M9", 19.98, 75.00], ["M9", 19.98, 79.00], ["M9", 19.98, 83.00],
  ["M9", 73.98, 67.00], ["M9", 73.98, 71.00], ["M9", 73.98, 75.00], ["M9", 73.98, 79.00], ["M9", 73.98, 83.00],
  ["M9", 127.98, 67.00], ["M9", 127.98, 71.00], ["M9", 127.98, 75.00], ["M9", 127.98, 79.00], ["M9", 127.98, 83.00],
  ["M9", 171.18, 67.00], ["M9", 171.18, 71.00], ["M9", 171.18, 75.00], ["M9", 171.18, 79.00], ["M9", 171.18, 83.00],
  ["M9", 225.18, 67.00], ["M9", 225.18, 71.00], ["M9", 225.18, 75.00], ["M9", 225.18, 79.00], ["M9", 225.18, 83.00],
  ["M9", 19.98, 117.00], ["M9", 19.98, 121.00], ["M9", 19.98, 125.00], ["M9", 19.98, 129.00], ["M9", 19.98, 133.00],
  ["M9", 73.98, 117.00], ["M9", 73.98, 121.00], ["M9", 73.98, 125.00], ["M9", 73.98, 129.00], ["M9", 73.98, 133.00],
  ["M9", 127.98, 117.00], ["M9", 127.98, 121.00], ["M9", 127.98, 125.00], ["M9", 127.98, 129.00], ["M9", 127.98, 133.00],
  ["M9", 171.18, 117.00], ["M9", 171.18, 121.00], ["M9", 171.18, 125.00], ["M9", 171.18, 129.00], ["M9", 171.18, 133.00],
  ["M9", 225.18, 117.00], ["M9", 225.18, 121.00], ["M9", 225.18, 125.00], ["M9", 225.18, 129.00], ["M9", 225.18, 133.00],
  ["M9", 19.98, 167.00], ["M9", 19.98, 171.00], ["M9", 19.98, 175.00], ["M9", 19.98, 179.00], ["M9", 19.98, 183.00],
  ["M9", 73.98, 167.00], ["M9", 73.98, 171.00], ["M9", 73.98, 175.00], ["M9", 73.98, 179.00], ["M9", 73.98, 183.00],
  ["M9", 127.98, 167.00], ["M9", 127.98, 171.00], ["M9", 127.98, 175.00], ["M9", 127.98, 179.00], ["M9", 127.98, 183.00],
  ["M9", 171.18, 167.00], ["M9", 171.18, 171.00], ["M9", 171.18, 175.00], ["M9", 171.18, 179.00], ["M9", 171.18, 183.00],
  ["M9", 225.18, 167.00], ["M9", 225.18, 171.00], ["M9", 225.18, 175.00], ["M9", 225.18, 179.00], ["M9", 225.18, 183.00],
  ["M9", 19.98, 217.00], ["M9", 19.98, 221.00], ["M9", 19.98, 225.00], ["M9", 19.98, 229.00], ["M9", 19.98, 233.00],
  ["M9", 73.98, 217.00], ["M9", 73.98, 221.00], ["M9", 73.98, 225.00], ["M9", 73.98, 229.00], ["M9", 73.98, 233.00],
  ["M9", 127.98, 217.00], ["M9", 127.98, 221.00], ["M9", 127.98, 225.00], ["M9", 127.98, 229.00], ["M9", 127.98, 233.00],
  ["M9", 171.18, 217.00], ["M9", 171.18, 221.00], ["M9", 171.18, 225.00], ["M9", 171.18, 229.00], ["M9", 171.18, 233.00],
  ["M9", 225.18, 217.00], ["M9", 225.18, 221.00], ["M9", 225.18, 225.00], ["M9", 225.18, 229.00], ["M9", 225.18, 233.00],
  ["M9", 19.98, 267.00], ["M9", 19.98, 271.00], ["M9", 19.98, 275.00], ["M9", 19.98, 279.00], ["M9", 19.98, 283.00],
  ["M9", 73.98, 267.00], ["M9", 73.98, 271.00], ["M9", 73.98, 275.00], ["M9", 73.98, 279.00], ["M9", 73.98, 283.00],
  ["M9", 127.98, 267.00], ["M9", 127.98, 271.00], ["M9", 127.98, 275.00], ["M9", 127.98, 279.00], ["M9", 127.98, 283.00],
  ["M9", 171.18, 267.00], ["M9", 171.18, 271.00], ["M9", 171.18, 275.00], ["M9", 171.18, 279.00], ["M9", 171.18, 283.00],
  ["M9", 225.18, 267.00], ["M9", 225.18, 271.00], ["M9", 225.18, 275.00], ["M9", 225.18, 279.00], ["M9", 225.18, 283.00],
  ["M9", 19.98, 317.00], ["M9", 19.98, 321.00], ["M9", 19.98, 325.00], ["M9", 19.98, 329.00], ["M9", 19.98, 333.00],
  ["M9", 73.98, 317.00], ["M9", 73.98, 321.00], ["M9", 73.98, 325.00], ["M9", 73.98, 329.00], ["M9", 73.98, 333.00],
  ["M9", 127.98, 317.00], ["M9", 127.98, 321.00], ["M9", 127.98, 325.00], ["M9", 127.98, 329.00], ["M9", 127.98, 333.00],
  ["M9", 171.18, 317.00], ["M9", 171.18, 321.00], ["M9", 171.18, 325.00], ["M9", 171.18, 329.00], ["M9", 171.18, 333.00],
  ["M9", 225.18, 317.00], ["M9", 225.18, 321.00], ["M9", 225.18, 325.00], ["M9", 225.18, 329.00], ["M9", 225.18, 333.00]
]
sources.VSS = [
  ["M9", 25.38, 42.00], ["M9", 25.38, 46.00], ["M9", 25.38, 50.00], ["M9", 25.38, 54.00], ["M9", 25.38, 58.00],
  ["M9", 79.38, 42.00], ["M9", 79.38, 46.00], ["M9", 79.38, 50.00], ["M9", 79.38, 54.00], ["M9", 79.38, 58.00],
  ["M9", 122.58, 42.00], ["M9", 122.58, 46.00], ["M9", 122.58, 50.00], ["M9", 122.58, 54.00], ["M9", 122.58, 58.00],
  ["M9", 176.58, 42.00], ["M9", 176.58, 46.00], ["M9", 176.58, 50.00], ["M9", 176.58, 54.00], ["M9", 176.58, 58.00],
  ["M9", 219.78, 42.00], ["M9", 219.78, 46.00], ["M9", 219.78, 50.00], ["M9", 219.78, 54.00], ["M9", 219.78, 58.00],
  ["M9", 25.38, 92.00], ["M9", 25.38, 96.00], ["M9", 25.38, 100.00], ["M9", 25.38, 104.00], ["M9", 25.38, 108.00],
  ["M9", 79.38, 92.00], ["M9", 79.38, 96.00], ["M9", 79.38, 100.00], ["M9", 79.38, 104.00], ["M9", 79.38, 108.00],
  ["M9", 122.58, 92.00], ["M9", 122.58, 96.00], ["M9", 122.58, 100.00], ["M9", 122.58, 104.00], ["M9", 122.58, 108.00],
  ["M9", 176.58, 92.00], ["M9", 176.58, 96.00], ["M9", 176.58, 100.00], ["M9", 176.58, 104.00], ["M9", 176.58, 108.00],
  ["M9", 219.78, 92.00], ["M9", 219.78, 96.00], ["M9", 219.78, 100.00], ["M9", 219.78, 104.00], ["M9", 219.78, 108.00],
  ["M9", 25.38, 142.00], ["M9", 25.38, 146.00], ["M9", 25.38, 150.00], ["M9", 25.38, 154.00], ["M9", 25.38, 158.00],
  ["M9", 79.38, 142.00], ["M9", 79.38, 146.00], ["M9", 79.38, 150.00], ["M9", 79.38, 154.00], ["M9", 79.38, 158.00],
  ["M9", 122.58, 142.00], ["M9", 122.58, 146.00], ["M9", 122.58, 150.00], ["M9", 122.58, 154.00], ["M9", 122.58, 158.00],
  ["M9", 176.58, 142.00], ["M9", 176.58, 146.00], ["M9", 176.58, 150.00], ["M9", 176.58, 154.00], ["M9", 176.58, 158.00],
  ["M9", 219.78, 142.00], ["M9", 219.78, 146.00], ["M9", 219.78, 150.00], ["M9", 219.78, 154.00], ["M9", 219.78, 158.00],
  ["M9", 25.38, 192.00], ["M9", 25.38, 196.00], ["M9", 25.38, 200.00], ["M9", 25.38, 204.00], ["M9", 25.38, 208.00],
  ["M9", 79.38, 192.00], ["M9", 79.38, 196.00], ["M9", 79.38, 200.00], ["M9", 79.38, 204.00], ["M9", 79.38, 208.00],
  ["M9", 122.58, 192.00], ["M9", 122.58, 196.00], ["M9", 122.58, 200.00], ["M9", 122.58, 204.00], ["M9", 122.58, 208.00],
  ["M9", 176.58, 192.00], ["M9", 176.58, 196.00], ["M9", 176.58, 200.00], ["M9", 176.58, 204.00], ["M9", 176.58, 208.00],
  ["M9", 219.78, 192.00], ["M9", 219.78, 196.00], ["M9", 219.78, 200.00], ["M9", 219.78, 204.00], ["M9", 219.78, 208.00],
  ["M9", 25.38, 242.00], ["M9", 25.38, 246.00], ["M9", 25.38, 250.00], ["M9", 25.38, 254.00], ["M9", 25.38, 258.00],
  ["M9", 79.38, 242.00], ["M9", 79.38, 246.00], ["M9", 79.38, 250.00], ["M9", 79.38, 254.00], ["M9", 79.38, 258.00],
  ["M9", 122.58, 242.00], ["M9", 122.58, 246.00], ["M9", 122.58, 250.00], ["M9", 122.58, 254.00], ["M9", 122.58, 258.00],
  ["M9", 176.58, 242.00], ["M9", 176.58, 246.00], ["M9", 176.58, 250.00], ["M9", 176.58, 254.00], ["M9", 176.58, 258.00],
  ["M9", 219.78, 242.00], ["M9", 219.78, 246.00], ["M9", 219.78, 250.00], ["M9", 219.78, 254.00], ["M9", 219.78, 258.00],
  ["M9", 25.38, 292.00], ["M9", 25.38, 296.00], ["M9", 25.38, 300.00], ["M9", 25.38, 304.00], ["M9", 25.38, 308.00],
  ["M9", 79.38, 292.00], ["M9", 79.38, 296.00], ["M9", 79.38, 300.00], ["M9", 79.38, 304.00], ["M9", 79.38, 308.00],
  ["M9", 122.58, 292.00], ["M9", 122.58, 296.00], ["M9", 122.58, 300.00], ["M9", 122.58, 304.00], ["M9", 122.58, 308.00],
  ["M9", 176.58, 292.00], ["M9", 176.58, 296.00], ["M9", 176.58, 300.00], ["M9", 176.58, 304.00], ["M9", 176.58, 308.00],
  ["M9", 219.78, 292.00], ["M9", 219.78, 296.00], ["M9", 219.78, 300.00], ["M9", 219.78, 304.00], ["M9", 219.78, 308.00]
]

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

[[crossing]]
scheme = "synchroniser"
from = ["ring_request_reg", "core_ack_reg", "irq_level_reg"]
modes = ["func"]
reason = "The ring node and the register block meet by a four-phase handshake: the node's request level enters a two-flop synchronizer on clk_core and the block's acknowledge level one on clk_ring. The fault interrupt level enters the ring node's synchronizer and leaves from a ring flop."

[[crossing]]
scheme = "qualified"
from = ["ring_addr[*]_reg", "ring_data[*]_reg", "ring_write_reg"]
modes = ["func"]
reason = "The ring node holds the request's address, data and direction from before it raises the request until the acknowledge has fallen. The register block reads them only on the cycle that the synchronized request starts an access (start: armed, request synchronized, no acknowledge up), through that enable and the clock gates that it drives."

[[crossing]]
scheme = "qualified"
from = ["core_read_data[*]_reg", "core_error_reg"]
modes = ["func"]
reason = "The register block holds the answer's read data and error from the start of an access until the request falls. The ring node takes them into its output packet only when the synchronized acknowledge answers its request."

[[crossing]]
scheme = "other"
from = ["ring_addr[*]_reg", "ring_data[*]_reg", "ring_write_reg"]
to = ["u_regs.u_check_base_gate.u_icg.ENA", "u_regs.u_check_limit_gate.u_icg.ENA", "u_regs.u_count_gate.u_icg.ENA", "u_regs.u_master_mode_gate.u_icg.ENA", "u_regs.u_parity_gate.u_icg.ENA", "u_regs.u_record_gate.u_icg.ENA", "u_regs.u_tag_base_gate.u_icg.ENA"]
modes = ["shift"]
reason = "In shift mode scan_en holds every clock gate open through its SE pin, so the held ring request that reaches these gates' enables reaches no clock and no register."

# The partitions by the views that make writes from their routed databases
[[macro]]
name = "tcu_slice"
lef = "$build/tcu_slice/views/tcu_slice.lef"
gds = "$build/tcu_slice/views/tcu_slice.gds"
lib = { SS = "$build/tcu_slice/views/tcu_slice_slow.lib", FF = "$build/tcu_slice/views/tcu_slice_fast.lib", TT = "$build/tcu_slice/views/tcu_slice_typical.lib" }

[[macro]]
name = "tcu_order"
lef = "$build/tcu_order/views/tcu_order.lef"
gds = "$build/tcu_order/views/tcu_order.gds"
lib = { SS = "$build/tcu_order/views/tcu_order_slow.lib", FF = "$build/tcu_order/views/tcu_order_fast.lib", TT = "$build/tcu_order/views/tcu_order_typical.lib" }

[[allow]]
what = "constant_output"
names = ["m_axi_arid[5]", "m_axi_arid[6]", "m_axi_arid[7]", "m_axi_awid[5]", "m_axi_awid[6]", "m_axi_awid[7]"]
reason = "A NoC burst carries its entry number in ID bits 4:0 and bits 7:5 are zero (doc/interface.rst, NoC master port)."

[[allow]]
what = "constant_output"
names = ["tf_axi_arid[2]", "tf_axi_arid[3]", "tf_axi_arid[4]", "tf_axi_arid[5]", "tf_axi_arid[6]", "tf_axi_arid[7]"]
reason = "A tag fetch carries the slice number, 0 to 3, in ARID bits 1:0 and bits 7:2 are zero (doc/interface.rst, tag-fetch master port)."

[[allow]]
what = "constant_output"
names = ["tf_axi_araddr[0]", "tf_axi_araddr[1]", "tf_axi_araddr[2]", "tf_axi_araddr[3]", "tf_axi_araddr[4]", "tf_axi_araddr[5]", "tf_axi_arlen[0]", "tf_axi_arlen[1]", "tf_axi_arlen[2]", "tf_axi_arlen[3]", "tf_axi_arlen[4]", "tf_axi_arlen[5]", "tf_axi_arlen[6]", "tf_axi_arlen[7]", "tf_axi_arsize[0]", "tf_axi_arsize[1]", "tf_axi_arsize[2]", "tf_axi_arburst[0]", "tf_axi_arburst[1]"]
reason = "Every tag fetch reads one aligned 64-byte line as four 16-byte beats: ARADDR bits 5:0 are zero, and ARLEN 3, ARSIZE 4 and ARBURST INCR are fixed (doc/interface.rst, tag-fetch master port)."

[[allow]]
what = "unread_input"
names = ["m_axi_bid[5]", "m_axi_bid[6]", "m_axi_bid[7]", "m_axi_rid[5]", "m_axi_rid[6]", "m_axi_rid[7]"]
reason = "The NoC returns the entry number in ID bits 4:0 and the unit drives bits 7:5 to zero, so only bits 4:0 are read."

[[allow]]
what = "unread_input"
names = ["tf_axi_rid[2]", "tf_axi_rid[3]", "tf_axi_rid[4]", "tf_axi_rid[5]", "tf_axi_rid[6]", "tf_axi_rid[7]"]
reason = "Tag fetches carry the slice number in ARID bits 1:0 and the upper bits zero, so only bits 1:0 are read."
