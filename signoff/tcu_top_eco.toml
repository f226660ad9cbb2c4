include = "signoff/tcu_top.limits.toml"
design = "designs/tcu_top.json"

[vars]
build = "build"

# The ECO changes no RTL, so the base's synthesized netlist stands for the ECO netlist
[files]
synth = "$build/tcu_top/synth/synth.v"
odb = "$build/eco/tcu_top/final/final.odb"
gds = "$build/eco/tcu_top/final/final.gds"

# The ECO moves the tf_axi_ pins and may add repair buffers, so pins, pin order and placement are not frozen.
# Fillers are taken out and put back around the repair.
[frozen]
start = "$build/tcu_top/final/final.odb"
keep = ["ports", "clock_tree", "outline", "logic"]
reason = "The late change reroutes the tag-fetch pin nets on the routed base and freezes its clock tree, outline and logic."

# At most 4% of the top's cells may be added, removed, resized or moved, counted against the base's placed cells
# scripts/check_eco.py count holds the specification's own count, which leaves out tie cells as well.
[[goal]]
figure = "eco_disturbance_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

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
input_pct = [0, 65]
output_pct = [0, 65]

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

# Bumps on M9 at a 50 um pitch for each rail, the two rails staggered by 25 um in x and y.
# Each feed point lies on the M9 strap of its rail nearest the bump's centre.
# Static drop is judged at the slow corner, where timing is closed and the budget is counted in mV
[power]
corner = "SS"
sources.VDD = [
  ["M9", 19.98, 25.00], ["M9", 73.98, 25.00], ["M9", 127.98, 25.00], ["M9", 171.18, 25.00],
  ["M9", 225.18, 25.00], ["M9", 19.98, 75.00], ["M9", 73.98, 75.00], ["M9", 127.98, 75.00],
  ["M9", 171.18, 75.00], ["M9", 225.18, 75.00], ["M9", 19.98, 125.00], ["M9", 73.98, 125.00],
  ["M9", 127.98, 125.00], ["M9", 171.18, 125.00], ["M9", 225.18, 125.00], ["M9", 19.98, 175.00],
  ["M9", 73.98, 175.00], ["M9", 127.98, 175.00], ["M9", 171.18, 175.00], ["M9", 225.18, 175.00],
  ["M9", 19.98, 225.00], ["M9", 73.98, 225.00], ["M9", 127.98, 225.00], ["M9", 171.18, 225.00],
  ["M9", 225.18, 225.00], ["M9", 19.98, 275.00], ["M9", 73.98, 275.00], ["M9", 127.98, 275.00],
  ["M9", 171.18, 275.00], ["M9", 225.18, 275.00], ["M9", 19.98, 325.00], ["M9", 73.98, 325.00],
  ["M9", 127.98, 325.00], ["M9", 171.18, 325.00], ["M9", 225.18, 325.00]
]
sources.VSS = [
  ["M9", 46.98, 50.00], ["M9", 100.98, 50.00], ["M9", 154.98, 50.00], ["M9", 198.18, 50.00],
  ["M9", 46.98, 100.00], ["M9", 100.98, 100.00], ["M9", 154.98, 100.00], ["M9", 198.18, 100.00],
  ["M9", 46.98, 150.00], ["M9", 100.98, 150.00], ["M9", 154.98, 150.00], ["M9", 198.18, 150.00],
  ["M9", 46.98, 200.00], ["M9", 100.98, 200.00], ["M9", 154.98, 200.00], ["M9", 198.18, 200.00],
  ["M9", 46.98, 250.00], ["M9", 100.98, 250.00], ["M9", 154.98, 250.00], ["M9", 198.18, 250.00],
  ["M9", 46.98, 300.00], ["M9", 100.98, 300.00], ["M9", 154.98, 300.00], ["M9", 198.18, 300.00]
]

# The ECO's constraints are the base's with the NoC budget at 65%, patched into the build folder
[[mode]]
name = "func"
sdc = ["$build/eco/constraints/tcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/constraints/tcu_top.shift.sdc"]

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
