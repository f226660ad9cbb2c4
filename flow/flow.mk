# Flow stages of one level

PYTHON ?= python3
BUILD ?= build
export THREADS ?= 6
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PYTHON_EXE ?= python3

# Defaults for every level
export CORNERS = slow fast
export SYNTH_VT = LVT RVT SLVT
export SYNTH_PERIOD = 909
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_DRIVER = BUFx2_ASAP7_75t_L
export SYNTH_LOAD = 3.898
export SYNTH_TIEHI = TIEHIx1_ASAP7_75t_L H
export SYNTH_TIELO = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
export SYNTH_BLACKBOXES =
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
export GPL_DENSITY = 0.62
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

include flow/$(LEVEL).mk
export

STAGES = synth floorplan scan pdn gplace place views
DIR = $(BUILD)/$(DESIGN)
export SYNTH_NETLIST = $(DIR)/synth/synth.v
export SDC_FUNC = constraints/$(DESIGN).func.sdc
STAGE = $(PYTHON) flow/stage.py --build $(DIR)
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPEN_INPUTS = flow/open.tcl $(SDC_FUNC) constraints/tcu_environment.sdc
OPEN_SETTINGS = DESIGN CORNERS SYNTH_VT SYNTH_MACROS BLOCK_ ROUTING_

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
	$(STAGE) --stage pdn --after $(DIR)/scan --inputs $(OPEN_INPUTS) flow/pdn.tcl \
	  --settings $(OPEN_SETTINGS) PDN_ TAP_ --outputs pdn.odb -- $(OPENROAD) flow/pdn.tcl

gplace: pdn
	$(STAGE) --stage gplace --after $(DIR)/pdn --inputs $(OPEN_INPUTS) flow/gplace.tcl flow/stitch.tcl \
	  --settings $(OPEN_SETTINGS) PLACE_ GPL_ SCAN_ --outputs gplace.odb -- env CORNERS="$(PLACE_CORNERS)" $(OPENROAD) flow/gplace.tcl

place: gplace
	$(STAGE) --stage place --after $(DIR)/gplace --inputs $(OPEN_INPUTS) flow/place.tcl flow/report.tcl \
	  --settings $(OPEN_SETTINGS) PLACE_ DPL_ REPAIR_ --outputs place.odb -- env STAGE=place CORNERS="$(PLACE_CORNERS)" $(OPENROAD) flow/place.tcl

views: place
	$(STAGE) --stage views --after $(DIR)/place --inputs $(OPEN_INPUTS) flow/views.tcl --settings $(OPEN_SETTINGS) \
	  --outputs $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib -- \
	  sh -c 'for corner in slow fast typical; do CORNERS=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'
