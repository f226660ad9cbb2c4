# Top level settings

DESIGN = tcu_top
RTL_FILES = rtl/common/*.sv rtl/slice/*.sv rtl/order/*.sv rtl/top/*.sv

# Synthesis
SYNTH_MACROS = fakeram_256x128 fakeram7_64x28 fakeregfile_128x64
SYNTH_BLACKBOXES = tcu_slice tcu_order

# Partitions, placed and abstracted
# The stages up to the route read SLICE_EARLY_VIEWS and ORDER_EARLY_VIEWS of the partitions, and the repair, final
# and views stages read PARTITION_VIEWS, so that the release run can place, clock and route the top on the order's
# tree views while the order routes, and time and repair it on the routed views. The floorplan loads the partitions'
# abstracts into the database, so the repair stage first proves that the early abstracts are the routed ones
# (flow/same_abstracts.py); the order's abstract covers its whole die on M1 to M6 and has its pins from the floorplan.
PARTITION_VIEWS ?= placed_views
SLICE_EARLY_VIEWS ?= $(PARTITION_VIEWS)
ORDER_EARLY_VIEWS ?= $(if $(filter views,$(PARTITION_VIEWS)),cts_views,$(PARTITION_VIEWS))
block_views = $(BUILD)/tcu_slice/$(1) $(BUILD)/tcu_order/$(2)
block_lefs = $(BUILD)/tcu_slice/$(1)/tcu_slice.lef $(BUILD)/tcu_order/$(2)/tcu_order.lef
block_libs = $(BUILD)/tcu_slice/$(1)/tcu_slice_CORNER.lib $(BUILD)/tcu_order/$(2)/tcu_order_CORNER.lib
# Every stage reads the partitions' Liberty, but only the floorplan keys on the views,
# so their digest is a setting of all stages
view_digest = $(shell cat $(sort $(wildcard $(addsuffix /*.lef,$(1)) $(addsuffix /*.lib,$(1)))) /dev/null | sha256sum | cut -c1-16)
BLOCK_VIEWS = $(call block_views,$(PARTITION_VIEWS),$(PARTITION_VIEWS))
BLOCK_LEFS = $(call block_lefs,$(PARTITION_VIEWS),$(PARTITION_VIEWS))
BLOCK_LIBS = $(call block_libs,$(PARTITION_VIEWS),$(PARTITION_VIEWS))
BLOCK_VIEW_DIGEST := $(call view_digest,$(BLOCK_VIEWS))
EARLY_BLOCK_VIEWS = $(call block_views,$(SLICE_EARLY_VIEWS),$(ORDER_EARLY_VIEWS))
EARLY_BLOCK_LEFS = $(call block_lefs,$(SLICE_EARLY_VIEWS),$(ORDER_EARLY_VIEWS))
EARLY_VIEW_DIGEST := $(call view_digest,$(EARLY_BLOCK_VIEWS))
synth floorplan scan pdn gplace place cts grt route: BLOCK_VIEWS = $(EARLY_BLOCK_VIEWS)
synth floorplan scan pdn gplace place cts grt route: BLOCK_LEFS = $(EARLY_BLOCK_LEFS)
synth floorplan scan pdn gplace place cts grt route: BLOCK_LIBS = $(call block_libs,$(SLICE_EARLY_VIEWS),$(ORDER_EARLY_VIEWS))
synth floorplan scan pdn gplace place cts grt route: BLOCK_VIEW_DIGEST = $(EARLY_VIEW_DIGEST)
REPAIR_VIEWS_CHECK = $(PYTHON) flow/same_abstracts.py $(EARLY_BLOCK_LEFS) -- $(BLOCK_LEFS)
# The GDS stream merges the partitions' layouts, which only the routed views have
FINAL_BLOCK_GDS = $(BUILD)/tcu_slice/$(PARTITION_VIEWS)/tcu_slice.gds $(BUILD)/tcu_order/$(PARTITION_VIEWS)/tcu_order.gds

# Timing closure
# The stages from the floorplan to the route close the NoC master's port stage against the late change's 65% budget
# as well as the base's 60% (constraints/tcu_top.closure.sdc), as the plan for the late change has it. The repair
# rounds and the final stage time the base against the specification's file: the NoC ready inputs need hold buffers
# at FF that the 65% budget leaves no setup for. On top-18's global route m_axi_wready to u_w_buffer.credit_reg read
# -10.5 ps of hold at FF through four hold buffers already, with 8.3 ps of setup at 65% in a probe, and release-2's
# sign-off failed on hold alone, from m_axi_awready.
floorplan scan pdn gplace place cts grt route: SDC_FUNC = constraints/tcu_top.closure.sdc
# Setup is repaired 5 ps above zero: top-15's repair rounds left -0.5 ps at SS in the flow and sign-off read -2.4 ps
# on the same paths (s_axi_araddr to the AR slice).
TIMING_SETUP_MARGIN = 5
SDC_INPUTS = constraints/tcu_top.func.sdc

# Floorplan
# Two slice dies (108.11 um) and the channel between them give the width. Two slice dies (88.56 um), u_order's die
# (134.46 um) and the south strip give the height, and the two channels above and below u_order share what is left,
# 9.86 um each. u_order stands east of centre to widen the west region, which holds most of the top's logic.
FLOORPLAN_CHANNEL = 8.64
FLOORPLAN_SOUTH_STRIP = 8.37
FLOORPLAN_ORDER_OFFSET = 11.88
FLOORPLAN_CORE_WIDTH = 224.86
FLOORPLAN_CORE_HEIGHT = 339.66
FLOORPLAN_UTILIZATION = 60

# Routing
ROUTING_LAYERS = M2 M7
# Padding and track reserve for the detailed route
# Run top-12's detailed route took 189 minutes on ten threads: passes 0 to 10 (100 minutes) took 17,224 violations to
# 79, and passes 11 to 43 (85 minutes) spent themselves on a few in one 1 x 7 um spot of the west region (22.5 to 23.5,
# 102 to 109 um), shorts and spacing on M2 to M4 against the M5 strap's vias at x 23.1, where the placed rows were full.
# At top-12's placement, 42 bins of 5 um held cell area over 80% of their rows, most in the west region's fences and
# bands, against 32% over the whole top; the global route used 30% of M2 to M5 and 7% of M6 and M7. One site each side
# of every cell keeps a gap between neighbours, and more reserve on M2 and M3 keeps guides off the crowded pins there.
PAD_SITES = 1
# The detailed route stops after 30 passes: release-2's route spent 60 stubborn-tile passes on one M6 short at
# u_order's west pins and still left it, where top-15's ended clean after 7
DRT_END_ITERATION = 30
GRT_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M6-M7 0.1
BLOCK_MASTERS = tcu_slice tcu_order
# The global route stage keeps the tree database's cells in place, so that its incremental routes leave the clock
# nets as its repairs timed them (flow/grt.tcl)
GRT_LOCK_PLACED = 1
# Port registers that the route clocks more than the specification's 30 ps from the mean move to a leaf within 80 um
GRT_PORT_WINDOW = 30
GRT_PORT_REACH = 80
GRT_PORT_LEAF_SIZE = 20
# The feeds of the port registers' leaves keep their size (GRT_PORT_DRIVE 0): on the first top built on the current
# RTL, the resizes, each judged on its own registers against a mean that the others moved, took the NoC read data
# feed from BUFx16f to BUFx2 (264 ps of slew at SS on its leaves) and four balance pads to BUFx24, and left the port
# registers within 86.6 ps of the mean against 82.9 before, with setup at -95.9 ps inside the top.
GRT_PORT_DRIVE = 0
# Port registers still early after the moves get up to four BUFx2 pads (about 18 ps at SS and 11 ps at FF each) above
# their leaf: release-2's 128 NoC read data registers came 39 to 44 ps early at the global route and 60 ps once routed,
# with no leaf within reach, and missed setup by up to 83.8 ps at SS
GRT_PORT_PADS = BUFx2_ASAP7_75t_L 4 18 11
# Clock nets whose pins, tree buffers' inputs included, read over 200 ps at SS on the global routes get a repeater
# midway to their loads: one leaf feed of release-2 routed at 355 ps against the library's 320 ps
GRT_CLOCK_TREE_SLEW = 200

# Power grid: M5 straps over the top's own rows, and M8 and M9 over the whole die in flow/tcu_top.pdn.tcl
PDN_STRAPS = M5 0.12 0.072 5.4 0.3
PDN_PIN_LAYER = M9
# Halo of the partitions' macro grids on edges that face a channel: the M5 straps then start 2.05 um from the edge,
# below the first row's rails, which begin 2.16 um from it (flow/tcu_top.pdn.tcl)
PDN_CHANNEL_HALO = 0.9
PDN_SCRIPT_DIGEST := $(shell cat flow/tcu_top.pdn.tcl | sha256sum | cut -c1-16)

# Legalization: setup is repaired and cells over the partitions are moved to their edges in flow/tcu_top.place.tcl
DPL_SCRIPT_DIGEST := $(shell cat flow/tcu_top.place.tcl | sha256sum | cut -c1-16)

# Clock tree: the partitions' clock pins are held out of the register tree. flow/tcu_top.cts.tcl clocks them from
# a branch point south of u_order, each through the same number of BUFx12 stages (one for each 100 um of the
# longest route), balances the register tree with BUFx2 pads (about 18 ps at SS and 11 ps at FF) at the roots of
# early subtrees, and pads the top's own registers to the pins' time plus the partitions' insertion at SS.
CTS_MEMORY_CLOCK_PIN = clk_core
# Clock nets of the register tree longer than this (um) are split before the balance
CTS_WIRE_LENGTH = 60
CTS_BRANCH_BUFFER = BUFx12_ASAP7_75t_L
CTS_BRANCH_SPAN = 100
CTS_PARTITION_INSERTION = 350
CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
CTS_BALANCE_STEP = 18 11
CTS_BALANCE_PASSES = 2
CTS_SCRIPT_DIGEST := $(shell cat flow/tcu_top.cts.tcl | sha256sum | cut -c1-16)

# Scan
SCAN_CHAINS = 12 clk_core 13 clk_core 14 clk_core 15 clk_ring

# Repair rounds on the routed database
# A round's resizer judges its edits on placement estimates, which miss the new wires of the nets that it changes, so
# a second round repairs on the first one's extraction: one round left -11.1 ps of setup at SS on top-13 and -6.2 ps
# of hold at FF on top-19 (tf_axi_rdata[108]), where it had read +0.1 and -2.3 ps before its route. A later round
# runs only where the last one leaves a miss or a pin over its limit: top-19's second round (setup +7.8 ps, hold +5.0
# ps) routed the bare pin net of the constant output tf_axi_arlen[6] to 321.3 ps of slew at SS against 320, which the
# third round repeats. On top-17 a second round's setup repair stopped with RSZ-0074 on u_aw_buffer's output gate
# enable, whose global route reached one of its two pins.
ECO_ROUNDS = 3
# The round also gives the top's own hold endpoints within the margin their delay on their D pins, where setup allows:
# on top-18 the resizer's hold repair stopped at +0.5 ps on the u_regs fault report registers, and flat timing read
# -0.7 ps on u_regs.report_addr[10]_reg
ECO_LOAD_HOLD = 1
# Paths from the partitions into the top's registers keep 12 ps of hold instead of 5: with the round above, flat timing
# still read -0.7 ps from u_order/flt_addr[10]_reg to u_regs.report_addr[10]_reg, which the top's own timing on the
# partitions' views held over 5 ps, and top-10b's flat timing read up to 6.7 ps worse than the views there
ECO_BOUNDARY_HOLD_MARGIN = 12
# The rounds move no port register (ECO_PORT_WINDOW empty). On top-15 a first round that did (window 30 ps) took the
# feed of 128 NoC read data leaves from BUFx16f to BUFx3 and hung five registers on a copy below a BUFx2 balance
# buffer, which it judged within 4.6 ps of the mean; once routed, that buffer took 103.5 ps, the moved registers
# came 145 ps late, and hold fell from +3.1 ps (its estimate) to -33.4 ps at SS and -14.6 ps at FF (runs/top-15.rst).
ECO_PORT_WINDOW =
# The first round takes balance pads out above port registers that the routed tree clocks late, at every corner and
# by more than GRT_PORT_WINDOW at one (flow/port_registers.tcl): on top-15 the 36 tf_address_n registers below the
# tag-fetch buffer's output gate, which has no other leaf, came 51.8 ps late at SS below five BUFx2 pads, and on its
# routed parasitics two pads fewer put them 8.4 ps from the mean. The global route's estimate is no guide for this:
# on the same tree it put u_r_buffer.out_valid_reg 42 ps late, which the route clocked 5.6 ps early.
ECO_PORT_PADS = clkbalance_*
# The later rounds' routes move the clock leaves' timing again, and no round after the first takes pads out: on top-19
# the third round left u_r_buffer.out_valid_reg (s_axi_rvalid) 30.5 ps after the mean at FF, where the port registers'
# clock check allows 30. The trim stage (flow/clock_trim.tcl) swaps the leaf buffer of a port register outside
# TRIM_WINDOW ps to a faster or slower flavor on the routed database, which changes no wire, and the final stage
# reads its database.
TRIM_WINDOW = 27
FINAL_FROM = trim
