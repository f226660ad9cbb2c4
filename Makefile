# Chittoor-TCU

export BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

LEVELS = tcu_slice tcu_order tcu_top
STAGES = synth floorplan scan pdn gplace place views

.PHONY: all ci ci-signoff ci-flow early bench model clean
.PHONY: $(foreach level,slice order top,$(addprefix $(level)-,$(STAGES) check early record))

all: slice-place order-place

# Stages of each level
$(addprefix slice-,$(STAGES)): slice-%:
	$(FLOW) LEVEL=tcu_slice $*

$(addprefix order-,$(STAGES)): order-%:
	$(FLOW) LEVEL=tcu_order $*

$(addprefix top-,$(STAGES)): top-%:
	$(FLOW) LEVEL=tcu_top $*

# The top places the partitions by their abstract views
$(addprefix top-,$(filter-out synth,$(STAGES))): slice-views order-views

# Floorplan and scan targets of a placed level
slice-check order-check top-check: %-check:
	$(PYTHON) scripts/check_floorplan.py tcu_$* --odb $(BUILD)/tcu_$*/place/place.odb

# Constraints and taps before routing
slice-early order-early top-early: %-early:
	signoff run signoff/tcu_$*.toml --early $(BUILD)/tcu_$*/place/place.odb --out $(BUILD)/signoff/tcu_$*.early

early: slice-early order-early top-early

# Add a placed or synthesized level to the run table, as make slice-record RUN=slice-2
slice-record order-record top-record: %-record:
	$(PYTHON) flow/record_run.py tcu_$* $(RUN)

# Testbench runs of every level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

model:
	$(MAKE) -C model model

# Continuous integration
ci: ci-signoff ci-flow

ci-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.ci || exit 1; \
	done

ci-flow: slice-gplace
	$(PYTHON) scripts/check_floorplan.py tcu_slice --odb $(BUILD)/tcu_slice/gplace/gplace.odb --global-placement
	signoff run signoff/tcu_slice.toml --early $(BUILD)/tcu_slice/gplace/gplace.odb --out $(BUILD)/signoff/tcu_slice.early
	$(MAKE) order-synth top-synth
	signoff run signoff/tcu_order.toml --early $(BUILD)/tcu_order/synth/synth.v --out $(BUILD)/signoff/tcu_order.early
	signoff run signoff/tcu_top.toml --early $(BUILD)/tcu_top/synth/synth.v --out $(BUILD)/signoff/tcu_top.early

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
