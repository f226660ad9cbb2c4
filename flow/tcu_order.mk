# Ordering partition settings

DESIGN = tcu_order
RTL_FILES = rtl/common/*.sv rtl/order/*.sv

# Synthesis
SYNTH_MACROS = fakeregfile_128x64

# Floorplan
# The width is what row 2 of the top leaves between its west and east regions. The outline was sized at 54% of the
# trial netlist and is now fixed (162.16 x 134.46 um die), so a larger netlist raises the utilization instead.
FLOORPLAN_UTILIZATION = 54
FLOORPLAN_CORE_WIDTH = 160
FLOORPLAN_CORE_HEIGHT = 132.30
FLOORPLAN_STAGE_CHANNEL = 4
PIN_HORIZONTAL_LAYERS = M4 M6
# Three tracks between pins on a layer: with two, M6's end-of-line keep-out reached the next pin's track, and the
# top's detailed routes of top-12, top-13 and release-1 each spent their last passes on shorts at u_order's west pins
# (tf_rdata[22] against tf_rdata[71], rd_id[0] against rd_data[77] and al_rd_addr[4]). At two tracks 371 of the west
# edge's 383 M6 pins stood 0.128 um from the next; at three none stands closer than 0.192 um.
PIN_MIN_DISTANCE = 3

# Routing
ROUTING_LAYERS = M2 M6
# Track reserve for the detailed route: run order-12's global route used 62% of M2 and 59% of M3 against 36% of M5
# and M6, and its detailed route took 88 minutes on eight threads, 66 of them in the first three passes, which began
# with 40,307 violations. With this reserve its first pass left 31,675 for 14% less CPU (order-13, stopped in its
# second pass for memory).
GRT_LAYER_ADJUSTMENTS = M2 0.4 M3 0.35

# Power grid: layer, width, spacing, pitch and offset of each strap layer
PDN_STRAPS = M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513
PDN_PIN_LAYER = M6
# The register files get M5 straps of their own at a quarter of the core's pitch. On order-10's routed database with
# the workload's power at SS, the drop at the east register files fell from 5.9 to 3.5 mV in OpenROAD's solver.
PDN_MACRO_CELLS = fakeregfile_128x64
PDN_MACRO_STRAPS = M5 0.12 0.072 1.44 0.3

# Legalization: flow/tcu_order.place.tcl brings each fill port's flops within DPL_FILL_REACH um of its own edge
DPL_FILL_REACH = 20
DPL_SCRIPT_DIGEST := $(shell cat flow/tcu_order.place.tcl | sha256sum | cut -c1-16)

# Scan
SCAN_CHAINS = 0 clk_core 1 clk_core 2 clk_core 3 clk_core

# Clock tree
# Each register file has a write and a read clock pin, and both get a buffer of their own.
CTS_MEMORY_CLOCK_PIN = wclk rclk
CTS_INSERTION = 350
# The order's routed tree reached the registers 0.7 ps later than the tree step's estimate (368.1 ps estimated,
# 368.8 ps routed in run order-10), so the root is padded that much short of the target.
CTS_ROUTED_OFFSET = -0.7
# flow/tcu_order.cts.tcl takes the double spacing off the gated subtrees and moves each gate's registers towards the
# mean: one level further up the tree where they are more than CTS_GATE_LIFT ps late, and behind a buffer where they
# are more than CTS_GATE_DELAY ps early.
CTS_GATE_LIFT = 8
CTS_GATE_DELAY = 20
CTS_GATE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# It also gives a tree buffer's sinks beyond CTS_SPLIT_REACH um a copy of the buffer of their own.
CTS_SPLIT_REACH = 40
# and a port register more than CTS_PORT_WINDOW ps early a delay buffer, which leaves 10 ps of the 30 ps window to the
# routed tree.
CTS_PORT_WINDOW = 20
CTS_SCRIPT_DIGEST := $(shell cat flow/tcu_order.cts.tcl | sha256sum | cut -c1-16)

# Timing repair
# The flow read setup 9 to 10 ps better than sign-off on the slice's routed databases (runs slice-8 and slice-9), so
# the order is repaired with the same margin until the two agree.
TIMING_SETUP_MARGIN = 10
# The detailed route slowed the retire logic by up to 56 ps against the global route stage's estimate in run order-10
# (u_retire.write_ready[10] to waiting[12]: +19.0 ps at that stage, -37.1 ps routed, the same tree), mostly in the
# wire load of small gates with a fanout of 4 to 9. The stage's setup repair therefore aims 40 ps above zero.
GRT_SETUP_MARGIN = 40
# Clock pins at the typical corner
# Sign-off allows 60 ps there. Order-14's routed tree had three write strobe registers over it (66.7 ps) and 66 clock
# pins over 45 ps; the global route's estimate was within 7 ps of the routed figures on every net over 50 ps at TT, so
# the global route stage splits the clock nets over 50 ps there (flow/clock_slew.tcl).
GRT_CLOCK_SLEW = 50

# Repair rounds on the routed database
# The first round of release-1 read +11.1 ps before its route and -26.3 ps at SS after it: it sized up the port
# buffer of nw_data[9], whose rerouted input wire then took 138.9 ps where it had taken 95.0.
ECO_ROUNDS = 2
# The tree stage pads only early port registers. On release-1's routed tree the 18 nw_data port registers below
# clkbuf_4_9_0_u_write.data_clock came 36.3 to 38.0 ps after the mean, where the global route stage's estimate had
# every nw_data register within +20.5 ps of its own mean, so the first round resizes that leaf's feed and moves the
# registers still outside 30 ps to a copy of a leaf near the mean within 40 um (flow/port_registers.tcl), judged on the
# routed parasitics. A round with every port register inside and nothing else to repair passes its database on.
ECO_PORT_WINDOW = 30
GRT_PORT_REACH = 40
GRT_PORT_LEAF_SIZE = 20
