# Chittoor-TCU

SHELL := /bin/bash
export BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

LEVELS = tcu_slice tcu_order tcu_top
STAGES = synth floorplan scan pdn gplace place cts grt route final views placed_views cts_views

.PHONY: all ci ci-model ci-signoff ci-mutants ci-coverage ci-flow early bench model flat scan-shift clean
.PHONY: $(foreach level,slice order top,$(addprefix $(level)-,$(STAGES) check early record clock signoff))

all: slice-place order-place

# Stages of each level
$(addprefix slice-,$(STAGES)): slice-%:
	$(FLOW) LEVEL=tcu_slice $*

$(addprefix order-,$(STAGES)): order-%:
	$(FLOW) LEVEL=tcu_order $*

$(addprefix top-,$(STAGES)): top-%:
	$(FLOW) LEVEL=tcu_top $*

# The top places the partitions by their abstract views: placed_views, cts_views (with the tree) or views (routed)
export PARTITION_VIEWS ?= placed_views
$(addprefix top-,$(filter-out synth,$(STAGES))): slice-$(PARTITION_VIEWS) order-$(PARTITION_VIEWS)

# Floorplan and scan targets of a placed level
slice-check order-check top-check: %-check:
	$(PYTHON) scripts/check_floorplan.py tcu_$* --odb $(BUILD)/tcu_$*/place/place.odb

# Constraints and taps before routing
slice-early order-early top-early: %-early:
	signoff run signoff/tcu_$*.toml --early $(BUILD)/tcu_$*/place/place.odb --out $(BUILD)/signoff/tcu_$*.early

early: slice-early order-early top-early

# Full sign-off run of a routed level; the top's run reads the partitions' runs in the same folder
slice-signoff order-signoff top-signoff: %-signoff:
	signoff run signoff/tcu_$*.toml -D build=$(BUILD) --out $(BUILD)/signoff/tcu_$* $(SIGNOFF_ARGS)

# Add a placed or synthesized level to the run table, as make slice-record RUN=slice-2
slice-record order-record top-record: %-record:
	$(PYTHON) flow/record_run.py tcu_$* $(RUN)

# Clock tree figures of a level's tree, global route or routed database, one session for each corner
CLOCK_STAGE ?= cts
slice-clock order-clock top-clock: %-clock:
	@status=0; \
	for corner in slow fast; do \
	  env BUILD=$(BUILD) LEVEL=tcu_$* CLOCK_STAGE=$(CLOCK_STAGE) CORNER=$$corner \
	  openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $(BUILD)/tcu_$*.clock.$$corner.log 2>&1 || status=1; \
	  grep "^clock:" $(BUILD)/tcu_$*.clock.$$corner.log; \
	done; \
	exit $$status

# Scan shift through every chain of the placed levels
scan-shift:
	$(PYTHON) tests/scan/shift.py --level tcu_slice --odb $(BUILD)/tcu_slice/$(SCAN_STAGE).odb
	$(PYTHON) tests/scan/shift.py --level tcu_order --odb $(BUILD)/tcu_order/$(SCAN_STAGE).odb
	$(PYTHON) tests/scan/shift.py --level tcu_top --odb $(BUILD)/tcu_top/$(SCAN_STAGE).odb \
	  --partition tcu_slice=$(BUILD)/tcu_slice/$(SCAN_STAGE).odb --partition tcu_order=$(BUILD)/tcu_order/$(SCAN_STAGE).odb

SCAN_STAGE ?= place/place

# Flat timing of the routed hierarchy, one session for each mode and corner
flat:
	@rm -rf $(BUILD)/flat
	printf '%s\n' func.slow func.fast shift.slow shift.fast | xargs -P 4 -I{} sh -c \
	  'mode=$${1%.*}; corner=$${1#*.}; env BUILD=$(BUILD) MODE=$$mode CORNER=$$corner OUT=$(BUILD)/flat \
	  sta -no_init -exit scripts/flat_timing.tcl > $(BUILD)/flat.$$1.log 2>&1 || { echo "flat: $$1 failed, see $(BUILD)/flat.$$1.log"; exit 1; }; \
	  grep "^flat:" $(BUILD)/flat.$$1.log' _ {}

# Testbench runs of every level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

model:
	$(MAKE) -C model model

# Continuous integration
# Each step prints its wall time. Mutants wait for the benches and coverage for the mutants, and the flow runs beside them.
ci: ci-model ci-signoff ci-mutants ci-coverage ci-flow

ci-model:
	@start=$$SECONDS; \
	echo "ci: reference model tests"; \
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model || exit 1; \
	echo "ci: model tests took $$((SECONDS - start)) s"

ci-signoff:
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level lock, design and bench"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.ci || exit 1; \
	  echo "ci: $$level bench took $$((SECONDS - start)) s"; \
	done

MUTANT_JOBS ?= 12

ci-mutants: ci-signoff
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level mutants"; \
	  signoff run signoff/$$level.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	  echo "ci: $$level mutants took $$((SECONDS - start)) s"; \
	done

COVERAGE_JOBS ?= 4

ci-coverage: ci-mutants
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level coverage"; \
	  signoff run signoff/$$level.toml --only coverage -j $(COVERAGE_JOBS) --out $(BUILD)/signoff/$$level.coverage || exit 1; \
	  echo "ci: $$level coverage took $$((SECONDS - start)) s"; \
	done

ci-flow:
	@start=$$SECONDS; \
	echo "ci: tcu_slice through global placement"; \
	$(MAKE) --no-print-directory slice-gplace THREADS=4 || exit 1; \
	echo "ci: tcu_slice global placement took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	$(PYTHON) scripts/check_floorplan.py tcu_slice --odb $(BUILD)/tcu_slice/gplace/gplace.odb --global-placement || exit 1; \
	echo "ci: tcu_slice floorplan check took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	signoff run signoff/tcu_slice.toml --early $(BUILD)/tcu_slice/gplace/gplace.odb --out $(BUILD)/signoff/tcu_slice.early || exit 1; \
	echo "ci: tcu_slice early sign-off took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	echo "ci: tcu_slice scan shift, and the same with one link cut, which must fail"; \
	$(PYTHON) tests/scan/shift.py --level tcu_slice --odb $(BUILD)/tcu_slice/gplace/gplace.odb || exit 1; \
	status=0; \
	$(PYTHON) tests/scan/shift.py --level tcu_slice --odb $(BUILD)/tcu_slice/gplace/gplace.odb --cut-link --build $(BUILD)/scan_sim/tcu_slice_cut || status=$$?; \
	test $$status -eq 1 || { echo "ci: the cut scan link was not caught"; exit 1; }; \
	echo "ci: scan shift took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	echo "ci: tcu_order and tcu_top synthesis"; \
	$(MAKE) --no-print-directory order-synth top-synth || exit 1; \
	echo "ci: synthesis took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	signoff run signoff/tcu_order.toml --early $(BUILD)/tcu_order/synth/synth.v --out $(BUILD)/signoff/tcu_order.early || exit 1; \
	echo "ci: tcu_order early sign-off took $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	signoff run signoff/tcu_top.toml --early $(BUILD)/tcu_top/synth/synth.v --out $(BUILD)/signoff/tcu_top.early || exit 1; \
	echo "ci: tcu_top early sign-off took $$((SECONDS - start)) s"

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
