# Flow stages of one level

PYTHON ?= python3
BUILD ?= build
export THREADS ?= 6
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PYTHON_EXE ?= python3

# Defaults for every level
export CORNERS = slow fast
export SYNTH_VT = LVT RVT SLVT
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_DRIVER = BUFx2_ASAP7_75t_L
export SYNTH_LOAD = 3.898
export SYNTH_TIEHI = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
export SYNTH_BLACKBOXES =
# Logic between the top's pins and its first flops, which ABC maps module by module for each one's own best delay
# because it sees no input delay. The tag-fetch address buffer stays with the top, where ABC drives the inverted
# tf_axi_ar pins straight from the flops' inverting outputs.
export SYNTH_MAP_ALONE = tcu_top_decode tcu_top_skid tcu_top_buffer
export SYNTH_MAP_WITH_TOP = u_tf_buffer
export BLOCK_LEFS =
export BLOCK_LIBS =
export BLOCK_VIEWS =
export FLOORPLAN_CORE_HEIGHT =
export FLOORPLAN_CORE_WIDTH =
export FLOORPLAN_MACRO_HALO = 1.08
export FLOORPLAN_MARGIN = 1.08
export PIN_HORIZONTAL_LAYERS = M4
export PIN_VERTICAL_LAYERS = M5
export PIN_MIN_DISTANCE = 2
export ROUTING_CLOCK_LAYERS = M4 M5
export TAP_DISTANCE = 25
export PDN_MACRO_CELLS =
export PDN_MACRO_STRAPS =
export GPL_DENSITY = 0.62
# Sites kept free on each side of every cell in global and detailed placement (flow/open.tcl, flow/gplace.tcl)
export PAD_SITES = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_BAND = 5.4
export REPAIR_PORT_BUFFER = BUFx4_ASAP7_75t_L
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20
export REPAIR_SPLIT_NETS = scan_en
export REPAIR_SPLIT_BIN = 20

# Placement repairs setup at the slow corner alone, since hold is repaired after the clock tree
export PLACE_CORNERS = slow

# Clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export CTS_MEMORY_CLOCK_PIN = clk
export CTS_MEMORY_PS_PER_UM = 0.5
export CTS_MEMORY_BUFFER = BUFx12_ASAP7_75t_L
export CTS_ROOT_PORT = clk_core
export CTS_INSERTION = 0
export CTS_INSERTION_TOLERANCE = 3
export CTS_ROUTED_OFFSET = 0
export CTS_PAD_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L

# Timing repair after the tree, with both corners loaded
# RVT buffers are barred because hold repair picked them first, and each cost about twice its FF delay at SS.
export TIMING_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* BUF*_ASAP7_75t_R
export TIMING_SETUP_MARGIN = 0
export TIMING_HOLD_MARGIN = 5
export TIMING_CASE_PORTS = scan_en

# Global route
export GRT_LAYER_ADJUSTMENT = 0.25
# Layers whose share of tracks withheld differs from GRT_LAYER_ADJUSTMENT, as pairs of layer range and share
export GRT_LAYER_ADJUSTMENTS =
export GRT_CONGESTION_ITERATIONS = 50
# Setup margin of the global route stage's repair, for the wires that the detailed route makes longer than the guides
export GRT_SETUP_MARGIN = $(TIMING_SETUP_MARGIN)
# Hold buffers on paths within GRT_TRIM_SETUP ps of the setup margin are taken out where hold no longer needs them
# (flow/hold_trim.tcl, at global route and in the repair round).
export GRT_TRIM_SETUP = 10
# With GRT_LOCK_PLACED = 1 the stage's legalizations move only the cells that its repairs added or resized
export GRT_LOCK_PLACED = 0
# With GRT_CLOCK_SLEW (ps) set, the stage times the typical corner as well and splits the clock nets whose pins the
# global routes give more slew than that there (flow/clock_slew.tcl); GRT_CORNERS are the corners of its session.
export GRT_CLOCK_SLEW ?=
# GRT_CLOCK_TREE_SLEW (ps) repeats the clock nets on which any pin, a tree buffer's input too, reads more slew than that
# at the slow corner, and GRT_PORT_PADS (pad cell, longest chain, one pad's delay at each corner) pads the leaves of port
# registers that the moves leave early (flow/port_registers.tcl)
export GRT_CLOCK_TREE_SLEW ?=
export GRT_PORT_PADS ?=
export GRT_CORNERS = $(CORNERS)$(if $(GRT_CLOCK_SLEW), typical)

# Detailed route and fill
export DRT_END_ITERATION = 64
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# GDS, from the repaired database (the late change takes its own routed one), or from the trim stage's (below)
export FINAL_FROM = repair
# Window (ps) of the trim stage: empty passes the repaired database on unchanged
export TRIM_WINDOW =
export FINAL_EMPTY_CELLS = fake.*
export FINAL_BLOCK_GDS =

include flow/$(LEVEL).mk
export

STAGES = synth floorplan scan pdn gplace place cts grt route repair trim final views placed_views cts_views
DIR = $(BUILD)/$(DESIGN)
export SYNTH_NETLIST = $(DIR)/synth/synth.v
export SDC_FUNC = constraints/$(DESIGN).func.sdc
SDC_SHIFT = constraints/$(DESIGN).shift.sdc
STAGE = $(PYTHON) flow/stage.py --build $(DIR)
OPENROAD = openroad -no_init -no_splash -exit
# SDC_INPUTS names the files that a level's SDC_FUNC sources, so that they key its stages too
export SDC_INPUTS ?=
OPEN_INPUTS = flow/open.tcl $(SDC_FUNC) constraints/tcu_environment.sdc $(SDC_INPUTS)
OPEN_SETTINGS = DESIGN CORNERS SYNTH_VT SYNTH_MACROS BLOCK_ ROUTING_ PAD_

.PHONY: $(STAGES)

synth:
	$(STAGE) --stage synth --inputs $(RTL_FILES) flow/synth.tcl --settings DESIGN RTL_FILES SYNTH_ \
	  --outputs synth.v -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) --stage floorplan --after $(DIR)/synth $(addprefix --after ,$(BLOCK_VIEWS)) --inputs $(OPEN_INPUTS) flow/floorplan.tcl flow/$(DESIGN).floorplan.tcl \
	  --settings $(OPEN_SETTINGS) FLOORPLAN_ PIN_ --outputs floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	$(STAGE) --stage scan --after $(DIR)/floorplan --inputs $(OPEN_INPUTS) flow/scan.tcl \
	  --settings $(OPEN_SETTINGS) --outputs scan.odb -- $(OPENROAD) flow/scan.tcl

pdn: scan
	$(STAGE) --stage pdn --after $(DIR)/scan --inputs $(OPEN_INPUTS) flow/pdn.tcl flow/grid_vias.tcl $(wildcard flow/$(DESIGN).pdn.tcl) \
	  --settings $(OPEN_SETTINGS) PDN_ TAP_ --outputs pdn.odb -- $(OPENROAD) flow/pdn.tcl

gplace: pdn
	$(STAGE) --stage gplace --after $(DIR)/pdn --inputs $(OPEN_INPUTS) flow/gplace.tcl flow/stitch.tcl \
	  --settings $(OPEN_SETTINGS) PLACE_ GPL_ SCAN_ --outputs gplace.odb -- env CORNERS="$(PLACE_CORNERS)" $(OPENROAD) flow/gplace.tcl

place: gplace
	$(STAGE) --stage place --after $(DIR)/gplace --inputs $(OPEN_INPUTS) flow/place.tcl flow/report.tcl \
	  --settings $(OPEN_SETTINGS) PLACE_ DPL_ REPAIR_ --outputs place.odb -- env STAGE=place CORNERS="$(PLACE_CORNERS)" $(OPENROAD) flow/place.tcl

cts: place
	$(STAGE) --stage cts --after $(DIR)/place --inputs $(OPEN_INPUTS) flow/cts.tcl flow/partitions.tcl flow/report.tcl \
	  --settings $(OPEN_SETTINGS) CTS_ TIMING_ REPAIR_ --outputs cts.odb -- env STAGE=cts $(OPENROAD) flow/cts.tcl

grt: cts
	$(STAGE) --stage grt --after $(DIR)/cts --inputs $(OPEN_INPUTS) flow/grt.tcl flow/partitions.tcl flow/port_registers.tcl flow/clock_slew.tcl flow/hold_trim.tcl flow/report.tcl \
	  --settings $(OPEN_SETTINGS) GRT_ TIMING_ REPAIR_ --outputs grt.odb -- env STAGE=grt CORNERS="$(GRT_CORNERS)" $(OPENROAD) flow/grt.tcl

route: grt
	$(STAGE) --stage route --after $(DIR)/grt --inputs $(OPEN_INPUTS) flow/route.tcl flow/report.tcl \
	  --settings $(OPEN_SETTINGS) DRT_ FILL_ TIMING_ --outputs final.odb -- env STAGE=route $(OPENROAD) flow/route.tcl

# Repair what the routed database misses, as an ECO on it
# ECO_SPLIT_BUFFER drives the far half of the loads of a routed net over its slew or capacitance limit.
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
# ECO_FLAT_HOLD names a list of endpoints within the hold margin from flat timing (build/flat/func.fast.hold_ends.txt),
# each of which gets ECO_HOLD_BUFFER cells ahead of the resizer's hold repair.
export ECO_FLAT_HOLD ?=
# ECO_LOAD_HOLD = 1 adds the top's own hold misses to that list, ahead of the trim of hold buffers on shared nets.
export ECO_LOAD_HOLD ?= 0
# ECO_BOUNDARY_HOLD_MARGIN (ps) is the margin of that list for paths that a partition launches (TIMING_HOLD_MARGIN if empty)
export ECO_BOUNDARY_HOLD_MARGIN ?=
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# ECO_PORT_WINDOW (ps) moves the port registers that the routed tree clocks further than it from the mean to copies of
# leaves near the mean (flow/port_registers.tcl), with GRT_PORT_REACH and GRT_PORT_LEAF_SIZE; empty leaves them.
export ECO_PORT_WINDOW ?=
# With PARASITICS_FROM set to a sign-off run's parasitics folder, the round repairs the database that the run judged,
# against that run's own parasitics. The route step ends with status 3 when it must run again in a new session.
# The stage runs up to ECO_ROUNDS rounds, each on the last one's routed and extracted database, and stops at the
# first round that finds nothing to repair.
export ECO_ROUNDS ?= 1
# The command's name lies outside every stage's setting prefixes: make exports it, and as REPAIR_COMMAND it keyed the
# place, tree and global route stages on the round count, so that a change of ECO_ROUNDS rebuilt the top from its tree.
ROUNDS_COMMAND = sh -c 'for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  env $(ROUNDS_ENV) STAGE=repair REPAIR_ROUND=$$round $(OPENROAD) flow/repair.tcl || exit 1; \
	  [ -f "$$STAGE_DIR/eco.odb" ] || exit 0; \
	  for attempt in 1 2 3 4; do env $(ROUNDS_ENV) STAGE=repair $(OPENROAD) flow/repair_route.tcl; status=$$?; \
	  [ $$status -eq 3 ] || break; done; [ $$status -eq 0 ] || exit 1; done'
# REPAIR_VIEWS_CHECK, where a level sets it, runs before the stage (flow/tcu_top.mk)
repair: route
	$(REPAIR_VIEWS_CHECK)
	$(STAGE) --stage repair --after $(DIR)/route --inputs $(OPEN_INPUTS) flow/repair.tcl flow/port_registers.tcl flow/hold_trim.tcl flow/repair_route.tcl flow/clock_wires.py flow/report.tcl $(ECO_FLAT_HOLD) \
	  --settings $(OPEN_SETTINGS) GRT_ DRT_ FILL_ TIMING_ ECO_ PARASITICS_ --outputs final.odb -- $(ROUNDS_COMMAND)

# Threshold-voltage trim of the clock leaves above port registers outside TRIM_WINDOW ps of the mean (flow/clock_trim.tcl),
# for a level whose FINAL_FROM names it
trim: repair
	$(STAGE) --stage trim --after $(DIR)/repair --inputs $(OPEN_INPUTS) flow/clock_trim.tcl flow/port_registers.tcl \
	  --settings $(OPEN_SETTINGS) TRIM_ TIMING_ --outputs final.odb trim.txt -- env STAGE=trim $(OPENROAD) flow/clock_trim.tcl

final: $(FINAL_FROM)
	$(STAGE) --stage final --after $(DIR)/$(FINAL_FROM) --inputs $(OPEN_INPUTS) flow/final.tcl flow/grid_vias.tcl flow/stream_gds.py flow/layout_image.py \
	  --settings $(OPEN_SETTINGS) FINAL_ --outputs final.odb final.gds final.v final.sdc $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_typical.spef \
	  -- env STAGE=final $(OPENROAD) flow/final.tcl

# Views of the routed partition, one corner a session
views: final
	$(STAGE) --stage views --after $(DIR)/final --inputs $(OPEN_INPUTS) $(SDC_SHIFT) flow/views.tcl --settings $(OPEN_SETTINGS) \
	  --outputs $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib $(DESIGN).gds $(DESIGN).v $(DESIGN).sdc \
	  $(DESIGN).shift.sdc $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_typical.spef -- \
	  sh -c 'for corner in slow fast typical; do CORNERS=$$corner VIEWS_FROM=route $(OPENROAD) flow/views.tcl || exit 1; done; \
	  SDC_FUNC=$(SDC_SHIFT) VIEWS_MODE=shift CORNERS=slow VIEWS_FROM=route $(OPENROAD) flow/views.tcl'

# Views of the placed partition, for early work at the top
placed_views: place
	$(STAGE) --stage placed_views --after $(DIR)/place --inputs $(OPEN_INPUTS) flow/views.tcl --settings $(OPEN_SETTINGS) \
	  --outputs $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib -- \
	  sh -c 'for corner in slow fast typical; do CORNERS=$$corner VIEWS_FROM=place $(OPENROAD) flow/views.tcl || exit 1; done'

# Views of the partition with its clock tree, for the top's tree and global route while the partition routes
cts_views: cts
	$(STAGE) --stage cts_views --after $(DIR)/cts --inputs $(OPEN_INPUTS) flow/views.tcl --settings $(OPEN_SETTINGS) \
	  --outputs $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib -- \
	  sh -c 'for corner in slow fast typical; do CORNERS=$$corner VIEWS_FROM=cts $(OPENROAD) flow/views.tcl || exit 1; done'
