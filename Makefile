# Chittoor-TCU

SHELL := /bin/bash
export BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

LEVELS = tcu_slice tcu_order tcu_top
STAGES = synth floorplan scan pdn gplace place cts grt route repair trim final views placed_views cts_views

.PHONY: all ci ci-model ci-scripts ci-signoff ci-mutants ci-coverage ci-flow early bench model flat scan-shift signoff clean
.PHONY: $(foreach level,slice order top,$(addprefix $(level)-,$(STAGES) check early record clock signoff))

all: slice-place order-place

# Stages of each level
$(addprefix slice-,$(STAGES)): slice-%:
	$(FLOW) LEVEL=tcu_slice $*

$(addprefix order-,$(STAGES)): order-%:
	$(FLOW) LEVEL=tcu_order $*

$(addprefix top-,$(STAGES)): top-%:
	$(FLOW) LEVEL=tcu_top $*

# The top places the partitions by their abstract views: placed_views, cts_views (with the tree) or views (routed).
# Its stages up to the route read SLICE_EARLY_VIEWS and ORDER_EARLY_VIEWS, and its repair and final stages
# PARTITION_VIEWS (flow/tcu_top.mk).
export PARTITION_VIEWS ?= placed_views
SLICE_EARLY_VIEWS ?= $(PARTITION_VIEWS)
ORDER_EARLY_VIEWS ?= $(if $(filter views,$(PARTITION_VIEWS)),cts_views,$(PARTITION_VIEWS))
TOP_EARLY_STAGES = floorplan scan pdn gplace place cts grt route
$(addprefix top-,$(TOP_EARLY_STAGES)): slice-$(SLICE_EARLY_VIEWS) order-$(ORDER_EARLY_VIEWS)
$(addprefix top-,$(filter-out synth $(TOP_EARLY_STAGES),$(STAGES))): slice-$(SLICE_EARLY_VIEWS) order-$(ORDER_EARLY_VIEWS) \
  slice-$(PARTITION_VIEWS) order-$(PARTITION_VIEWS)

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

# Sign-off of one build folder (the release run)
# Every level is built to GDS and then judged: signoff on each level, and the project's own checks on the routed
# databases. The steps form a graph that make runs side by side: the slice and the order build at once, each
# partition's sign-off starts when its own build ends, and the late change starts from the routed base while the
# base's sign-off runs. The top is placed and clocked on the routed slice's views and the order's tree views while
# the order routes, and routed on them once the order is built (the order's abstract is the same at its tree stage as
# routed, which the top's repair stage checks); it is repaired and finished on the order's routed views. Each build has its own pinned
# thread count (SLICE_THREADS, ORDER_THREADS, TOP_THREADS), and each signoff run SIGNOFF_JOBS jobs.
# Memory bounds the overlap: the detailed route peaked at 27.8 GB for the order on eight threads (order-12), 9.5 GB
# for the slice on five (release-1) and 22.9 GB for the top on seven (top-13), and an order route beside the late
# change's sign-off and a CI run was killed for memory on this 47 GB machine (order-13). The router's memory hardly
# grows with its threads. The top's route therefore waits for the order's whole build: beside the order's repair
# rounds (28.3 GB) it took the machine to 47,986 of 48,327 MB (rehearsal top-15). The slice, whose views the top's
# placement waits for, runs on 7 threads, so that it ends about when the order does (release-1's slice took 119
# minutes on 5, the order's build about 110 on 10 in the rehearsal).
# The order's build, the top's route and repair, the late change and the late change's sign-off follow each other and
# set the run's length, so every other step runs at a lower priority (SIDE) and takes only the cores that they leave
# idle. A failed step does not stop the others. Each step's log is in $(BUILD)/signoff/logs, and the table at the end
# marks a step OPEN where signoff gave SIGNOFF OPEN or signoff/pending lists the step's name. Anything but PASS fails
# the target.
SIGNOFF_LOGS = $(BUILD)/signoff/logs
CHECK_TARGETS = $(PYTHON) scripts/check_targets.py
FLAT_TABLES = $(foreach run,func.slow func.fast shift.slow shift.fast,$(BUILD)/flat/$(run).csv)
SLICE_THREADS ?= 7
ORDER_THREADS ?= 10
TOP_THREADS ?= 14
SIGNOFF_JOBS ?= 5
ECO_SIGNOFF_JOBS ?= 10
RELEASE_JOBS ?= 6
SIDE = nice -n 10
SUB_MAKE = $(MAKE) --no-print-directory
, := ,

define signoff_step
	@start=$$SECONDS; \
	echo "signoff: $(1) started"; \
	( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	result=PASS; \
	if [ $$status -ne 0 ]; then result=FAIL; fi; \
	if tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q "^SIGNOFF OPEN"; then result=OPEN; fi; \
	if [ $$result = FAIL ] && grep -q "^$(1)[[:space:]]" signoff/pending; then result=OPEN; fi; \
	line=$$(printf '%-16s %-5s %4d min  %s' $(1) $$result $$(( (SECONDS - start + 30) / 60 )) $(SIGNOFF_LOGS)/$(1).log); \
	echo "signoff: $$line"; \
	echo "$$line" >> $(SIGNOFF_LOGS)/summary.txt
endef

# Steps of the base revision, each with the steps whose results it reads
SIGNOFF_STEPS = slice_build order_cts order_cts_views order_route order_build top_place top_route build slice_signoff order_signoff top_signoff scan_slice scan_order scan_top \
  fourstate flat clock_slice clock_order clock_top floorplan_slice floorplan_order floorplan_top slvt ir hit_latency \
  top_views
STEP = signoff-step-
.PHONY: signoff-steps $(addprefix $(STEP),$(SIGNOFF_STEPS))

$(STEP)slice_build:
	$(call signoff_step,slice_build,$(SIDE) $(SUB_MAKE) slice-views THREADS=$(SLICE_THREADS))
$(STEP)order_cts:
	$(call signoff_step,order_cts,$(SUB_MAKE) order-cts THREADS=$(ORDER_THREADS))
$(STEP)order_cts_views: $(STEP)order_cts
	$(call signoff_step,order_cts_views,$(SUB_MAKE) order-cts_views THREADS=$(ORDER_THREADS))
$(STEP)order_route: $(STEP)order_cts
	$(call signoff_step,order_route,$(SUB_MAKE) order-route THREADS=$(ORDER_THREADS))
$(STEP)order_build: $(STEP)order_route
	$(call signoff_step,order_build,$(SUB_MAKE) order-views THREADS=$(ORDER_THREADS))
$(STEP)top_place: $(STEP)slice_build $(STEP)order_cts_views
	$(call signoff_step,top_place,$(SUB_MAKE) top-grt PARTITION_VIEWS=views THREADS=$(TOP_THREADS))
$(STEP)top_route: $(STEP)top_place $(STEP)order_build
	$(call signoff_step,top_route,$(SUB_MAKE) top-route PARTITION_VIEWS=views THREADS=$(TOP_THREADS))
$(STEP)build: $(STEP)top_route $(STEP)order_build
	$(call signoff_step,build,$(SUB_MAKE) top-final PARTITION_VIEWS=views THREADS=$(TOP_THREADS))
$(STEP)top_views: $(STEP)build
	$(call signoff_step,top_views,$(SIDE) $(FLOW) LEVEL=tcu_top PARTITION_VIEWS=views views THREADS=$(TOP_THREADS))
$(STEP)slice_signoff: $(STEP)slice_build
	$(call signoff_step,slice_signoff,$(SIDE) $(SUB_MAKE) slice-signoff SIGNOFF_ARGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)")
$(STEP)order_signoff: $(STEP)order_build
	$(call signoff_step,order_signoff,$(SIDE) $(SUB_MAKE) order-signoff SIGNOFF_ARGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)")
$(STEP)top_signoff: $(STEP)build $(STEP)slice_signoff $(STEP)order_signoff
	$(call signoff_step,top_signoff,$(SIDE) $(SUB_MAKE) top-signoff SIGNOFF_ARGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)")
$(STEP)scan_slice: $(STEP)slice_build
	$(call signoff_step,scan_slice,$(SIDE) $(PYTHON) tests/scan/shift.py --level tcu_slice --odb $(BUILD)/tcu_slice/final/final.odb)
$(STEP)scan_order: $(STEP)order_build
	$(call signoff_step,scan_order,$(SIDE) $(PYTHON) tests/scan/shift.py --level tcu_order --odb $(BUILD)/tcu_order/final/final.odb)
$(STEP)scan_top: $(STEP)build
	$(call signoff_step,scan_top,$(SIDE) $(PYTHON) tests/scan/shift.py --level tcu_top --odb $(BUILD)/tcu_top/final/final.odb \
	  --partition tcu_slice=$(BUILD)/tcu_slice/final/final.odb --partition tcu_order=$(BUILD)/tcu_order/final/final.odb)
$(STEP)fourstate:
	$(call signoff_step,fourstate,$(SIDE) tests/fourstate/run.sh)
$(STEP)flat: $(STEP)build
	$(call signoff_step,flat,$(SIDE) $(SUB_MAKE) flat && $(CHECK_TARGETS) flat $(FLAT_TABLES))
$(STEP)clock_slice: $(STEP)slice_build
	$(call signoff_step,clock_slice,$(SIDE) $(SUB_MAKE) slice-clock CLOCK_STAGE=route)
$(STEP)clock_order: $(STEP)order_build
	$(call signoff_step,clock_order,$(SIDE) $(SUB_MAKE) order-clock CLOCK_STAGE=route)
$(STEP)clock_top: $(STEP)build
	$(call signoff_step,clock_top,$(SIDE) $(SUB_MAKE) top-clock CLOCK_STAGE=route PARTITION_VIEWS=views)
$(STEP)floorplan_slice: $(STEP)slice_build
	$(call signoff_step,floorplan_slice,$(SIDE) $(PYTHON) scripts/check_floorplan.py tcu_slice --odb $(BUILD)/tcu_slice/final/final.odb)
$(STEP)floorplan_order: $(STEP)order_build
	$(call signoff_step,floorplan_order,$(SIDE) $(PYTHON) scripts/check_floorplan.py tcu_order --odb $(BUILD)/tcu_order/final/final.odb)
$(STEP)floorplan_top: $(STEP)build
	$(call signoff_step,floorplan_top,$(SIDE) $(PYTHON) scripts/check_floorplan.py tcu_top --odb $(BUILD)/tcu_top/final/final.odb)
$(STEP)slvt: $(STEP)build
	$(call signoff_step,slvt,$(SIDE) $(CHECK_TARGETS) slvt $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)/final/final.v))
$(STEP)ir: $(STEP)top_signoff
	$(call signoff_step,ir,$(SIDE) $(CHECK_TARGETS) ir --top tcu_top=$(BUILD)/signoff/tcu_top/report.json \
	  --partition tcu_slice=$(BUILD)/signoff/tcu_slice/report.json --partition tcu_order=$(BUILD)/signoff/tcu_order/report.json)
$(STEP)hit_latency: $(STEP)top_signoff
	$(call signoff_step,hit_latency,$(SIDE) $(CHECK_TARGETS) latency $(BUILD)/signoff/tcu_top/report.json)

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$SECONDS; \
	$(SUB_MAKE) -j $(RELEASE_JOBS) signoff-steps; \
	echo "signoff: release run of $(BUILD) took $$(( (SECONDS - start + 30) / 60 )) min"
	@echo "signoff: summary of $(BUILD)"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -qv "^\S\+ \+PASS " $(SIGNOFF_LOGS)/summary.txt

# Late change (ECO) of the top
# The ECO revision is built under $(BUILD)/eco from the routed base database by flow/eco.mk, and shares the base's
# partitions. ECO_START names another routed base database, such as the best one of a closure run.
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/eco.mk LEVEL=tcu_top PARTITION_VIEWS=views
ECO_BUILD = $(BUILD)/eco
ECO_SIGNOFF = $(BUILD)/signoff/tcu_top_eco
CHECK_ECO = $(PYTHON) scripts/check_eco.py

.PHONY: top-eco eco-views views eco-signoff eco-check

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

define floorplan_must_fail
	@if $(CHECK_FLOORPLAN) $(1) > $(CASE_LOG) 2>&1; then cat $(CASE_LOG); echo "ci: a bad input passed"; exit 1; fi; \
	if ! grep -q "^FAIL $(2)" $(CASE_LOG); then cat $(CASE_LOG); echo "ci: failed without FAIL $(2)"; exit 1; fi; \
	grep "^FAIL" $(CASE_LOG)
endef

SAME_ABSTRACTS = $(PYTHON) flow/same_abstracts.py

define abstracts_must_fail
	@if $(SAME_ABSTRACTS) $(1) > $(CASE_LOG) 2>&1; then cat $(CASE_LOG); echo "ci: a bad input passed"; exit 1; fi; \
	if ! grep -q "^abstracts: FAIL $(2)" $(CASE_LOG); then cat $(CASE_LOG); echo "ci: failed without FAIL $(2)"; exit 1; fi; \
	grep "FAIL" $(CASE_LOG)
endef

define eco_must_fail
	@if $(CHECK_ECO) $(1) > $(CASE_LOG) 2>&1; then cat $(CASE_LOG); echo "ci: a bad input passed"; exit 1; fi; \
	if ! grep -q "^FAIL $(2)" $(CASE_LOG); then cat $(CASE_LOG); echo "ci: failed without FAIL $(2)"; exit 1; fi; \
	grep "^FAIL" $(CASE_LOG)
endef

top-eco:
	$(ECO_FLOW) eco_final

eco-views:
	$(ECO_FLOW) eco_views

# Hand-off views of both revisions at every level
views: slice-views order-views order-cts_views eco-views
	$(FLOW) LEVEL=tcu_top PARTITION_VIEWS=views views

# Late change targets of the built ECO: NoC budget in the constraints as sign-off read them, tag-fetch pins,
# the cells disturbed from the base, the wires of the frozen clock nets and the registers on the tag-fetch channels
eco-check:
	$(CHECK_ECO) budget $(ECO_BUILD)/tcu_top/final/final.def $(ECO_SIGNOFF)/timing/func/SS/effective.sdc \
	  $(ECO_SIGNOFF)/timing/shift/SS/effective.sdc
	$(CHECK_ECO) pins $(ECO_BUILD)/tcu_top/final/final.def --base $(BUILD)/tcu_top/final/final.def
	$(CHECK_ECO) count $(BUILD)/tcu_top/final/final.def $(ECO_BUILD)/tcu_top/final/final.def
	$(CHECK_ECO) clock $(BUILD)/tcu_top/final/final.def $(ECO_BUILD)/tcu_top/final/final.def
	$(CHECK_ECO) latency $(BUILD)/tcu_top/final/final.v $(ECO_BUILD)/tcu_top/final/final.v

# Sign-off steps of the ECO revision, run after the base's in the same build folder
# In the release run the ECO starts when the base is routed, and its sign-off when the partitions' runs exist; make
# eco-signoff runs the same steps alone on a folder whose base is already built and judged (SIGNOFF_ECO_ALONE = 1).
# The name lies outside the ECO_ settings, which key the change's stages: as ECO_ALONE it reached the stages through
# the environment, and eco-6's sign-off run started the change's repair stage again.
ECO_SIGNOFF_STEPS = eco_build eco_signoff eco_scan eco_clock eco_budget eco_pins eco_disturbance eco_clock_wires \
  eco_latency eco_slvt eco_ir eco_hit_latency eco_views
ifeq ($(SIGNOFF_ECO_ALONE),1)
ECO_AFTER_BASE =
ECO_AFTER_PARTITIONS =
else
ECO_AFTER_BASE = $(STEP)build
ECO_AFTER_PARTITIONS = $(STEP)slice_signoff $(STEP)order_signoff
endif
.PHONY: $(addprefix $(STEP),$(ECO_SIGNOFF_STEPS))

$(STEP)eco_build: $(ECO_AFTER_BASE)
	$(call signoff_step,eco_build,$(SUB_MAKE) top-eco THREADS=$(TOP_THREADS))
$(STEP)eco_views: $(STEP)eco_build
	$(call signoff_step,eco_views,$(SIDE) $(SUB_MAKE) eco-views THREADS=$(TOP_THREADS))
$(STEP)eco_signoff: $(STEP)eco_build $(ECO_AFTER_PARTITIONS)
	$(call signoff_step,eco_signoff,signoff run signoff/tcu_top_eco.toml -D build=$(BUILD) --out $(ECO_SIGNOFF) \
	  -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_ARGS))
$(STEP)eco_scan: $(STEP)eco_build
	$(call signoff_step,eco_scan,$(SIDE) $(PYTHON) tests/scan/shift.py --level tcu_top --odb $(ECO_BUILD)/tcu_top/final/final.odb \
	  --build $(ECO_BUILD)/scan_sim/tcu_top --partition tcu_slice=$(BUILD)/tcu_slice/final/final.odb \
	  --partition tcu_order=$(BUILD)/tcu_order/final/final.odb)
$(STEP)eco_clock: $(STEP)eco_build
	$(call signoff_step,eco_clock,$(SIDE) $(SUB_MAKE) top-clock BUILD=$(ECO_BUILD) CLOCK_STAGE=route PARTITION_VIEWS=views)
$(STEP)eco_budget: $(STEP)eco_signoff
	$(call signoff_step,eco_budget,$(SIDE) $(CHECK_ECO) budget $(ECO_BUILD)/tcu_top/final/final.def \
	  $(ECO_SIGNOFF)/timing/func/SS/effective.sdc $(ECO_SIGNOFF)/timing/shift/SS/effective.sdc)
$(STEP)eco_pins: $(STEP)eco_build
	$(call signoff_step,eco_pins,$(SIDE) $(CHECK_ECO) pins $(ECO_BUILD)/tcu_top/final/final.def --base $(BUILD)/tcu_top/final/final.def)
$(STEP)eco_disturbance: $(STEP)eco_build
	$(call signoff_step,eco_disturbance,$(SIDE) $(CHECK_ECO) count $(BUILD)/tcu_top/final/final.def $(ECO_BUILD)/tcu_top/final/final.def)
$(STEP)eco_clock_wires: $(STEP)eco_build
	$(call signoff_step,eco_clock_wires,$(SIDE) $(CHECK_ECO) clock $(BUILD)/tcu_top/final/final.def $(ECO_BUILD)/tcu_top/final/final.def)
$(STEP)eco_latency: $(STEP)eco_build
	$(call signoff_step,eco_latency,$(SIDE) $(CHECK_ECO) latency $(BUILD)/tcu_top/final/final.v $(ECO_BUILD)/tcu_top/final/final.v)
$(STEP)eco_slvt: $(STEP)eco_build
	$(call signoff_step,eco_slvt,$(SIDE) $(CHECK_TARGETS) slvt tcu_top=$(ECO_BUILD)/tcu_top/final/final.v)
$(STEP)eco_ir: $(STEP)eco_signoff
	$(call signoff_step,eco_ir,$(SIDE) $(CHECK_TARGETS) ir --top tcu_top_eco=$(ECO_SIGNOFF)/report.json \
	  --partition tcu_slice=$(BUILD)/signoff/tcu_slice/report.json --partition tcu_order=$(BUILD)/signoff/tcu_order/report.json)
$(STEP)eco_hit_latency: $(STEP)eco_signoff
	$(call signoff_step,eco_hit_latency,$(SIDE) $(CHECK_TARGETS) latency $(ECO_SIGNOFF)/report.json)

# Every step of the release run, those that set its length first, since make starts ready steps in this order
CRITICAL_STEPS = order_cts order_route order_build top_place top_route build eco_build eco_signoff
signoff-steps: $(addprefix $(STEP),$(CRITICAL_STEPS) $(filter-out $(CRITICAL_STEPS),$(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS)))

# The ECO alone, with a summary of its own
eco-signoff:
	@rm -rf $(BUILD)/signoff/eco_logs
	@mkdir -p $(BUILD)/signoff/eco_logs
	$(SUB_MAKE) -j $(RELEASE_JOBS) $(addprefix $(STEP),$(ECO_SIGNOFF_STEPS)) SIGNOFF_ECO_ALONE=1 SIGNOFF_LOGS=$(BUILD)/signoff/eco_logs
	@echo "signoff: summary of the ECO in $(BUILD)"
	@cat $(BUILD)/signoff/eco_logs/summary.txt
	@! grep -qv "^\S\+ \+PASS " $(BUILD)/signoff/eco_logs/summary.txt

# Testbench runs of every level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

model:
	$(MAKE) -C model model

# Continuous integration
# Each step prints its wall time. Mutants wait for the benches and coverage for the mutants, and the flow runs beside them.
ci: ci-model ci-scripts ci-signoff ci-mutants ci-coverage ci-flow

ci-model:
	@start=$$SECONDS; \
	echo "ci: reference model tests"; \
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model || exit 1; \
	echo "ci: model tests took $$((SECONDS - start)) s"

# The project's own sign-off checks on the inputs in tests/cases, which must pass on the good ones and fail on each
# bad one for the reason shown
CASES = tests/cases
CASE_LOG = $(BUILD)/ci_scripts.log

define must_fail
	@if $(CHECK_TARGETS) $(1) > $(CASE_LOG) 2>&1; then cat $(CASE_LOG); echo "ci: a bad input passed"; exit 1; fi; \
	if ! grep -q "^FAIL $(2)" $(CASE_LOG); then cat $(CASE_LOG); echo "ci: failed without FAIL $(2)"; exit 1; fi; \
	grep "^FAIL" $(CASE_LOG)
endef

ci-scripts:
	@mkdir -p $(BUILD)
	@echo "ci: sign-off target checks on good inputs"
	$(CHECK_TARGETS) slvt tcu_slice=$(CASES)/slvt_netlist.v
	$(CHECK_TARGETS) ir --top tcu_top=$(CASES)/ir_tcu_top.json \
	  --partition tcu_slice=$(CASES)/ir_tcu_slice.json --partition tcu_order=$(CASES)/ir_tcu_order.json
	$(CHECK_TARGETS) flat $(CASES)/flat_func.slow.csv $(CASES)/flat_func.fast.csv $(CASES)/flat_shift.slow.csv \
	  $(CASES)/flat_shift.fast.csv
	$(CHECK_TARGETS) latency $(CASES)/ir_tcu_top.json
	@echo "ci: sign-off target checks on bad inputs, each of which must fail"
	$(call must_fail,slvt tcu_slice=$(CASES)/slvt_netlist.v --limit 30,slvt tcu_slice: 33.3%)
	$(call must_fail,slvt tcu_slice=$(CASES)/slvt_truncated.v,slvt tcu_slice: .* 0 ends)
	$(call must_fail,ir --top tcu_top=$(CASES)/ir_tcu_top.json --partition tcu_order=$(CASES)/ir_tcu_order_over.json,ir tcu_order VDD)
	$(call must_fail,ir --top tcu_top=$(CASES)/ir_tcu_top.json --partition tcu_order=$(CASES)/ir_tcu_order.json \
	  --sum-limit 2.5,ir tcu_top and tcu_order VDD)
	$(call must_fail,ir --top tcu_top=$(CASES)/ir_tcu_top.json --partition tcu_slice=$(CASES)/ir_tcu_slice_cut.json,ir tcu_slice: .* unparsed)
	$(call must_fail,ir --top tcu_top=$(CASES)/ir_tcu_top.json --partition tcu_slice=$(CASES)/missing.json,ir tcu_slice: .* No such file)
	$(call must_fail,flat $(CASES)/flat_func.slow.csv $(CASES)/flat_func.fast.hold_miss.csv $(CASES)/flat_shift.slow.csv \
	  $(CASES)/flat_shift.fast.csv,flat func fast: .* hold -6.7)
	$(call must_fail,flat $(CASES)/flat_func.slow.csv $(CASES)/flat_func.fast.csv $(CASES)/flat_shift.slow.csv,flat shift fast: no table)
	$(call must_fail,latency $(CASES)/ir_tcu_top.json --limit 11,hit latency: 12 cycles)
	$(call must_fail,latency $(CASES)/ir_tcu_slice.json,hit latency: .* no figure)
	@echo "ci: late change checks on good inputs"
	$(CHECK_ECO) budget $(CASES)/eco_good.def $(CASES)/eco_func.sdc $(CASES)/eco_shift.sdc
	$(CHECK_ECO) pins $(CASES)/eco_good.def --base $(CASES)/eco_base.def
	$(CHECK_ECO) count $(CASES)/eco_base.def $(CASES)/eco_good.def
	$(CHECK_ECO) clock $(CASES)/eco_clock_base.def $(CASES)/eco_clock_good.def
	$(CHECK_ECO) latency $(CASES)/eco_base.v $(CASES)/eco_ar_stage.v
	@echo "ci: late change checks on bad inputs, each of which must fail"
	$(call eco_must_fail,budget $(CASES)/eco_good.def $(CASES)/eco_func_60.sdc,noc budget .*m_axi_wready input 60.1%)
	$(call eco_must_fail,pins $(CASES)/eco_pins_east.def --base $(CASES)/eco_base.def,tag-fetch pins on the west half of the south edge: 1 of 3)
	$(call eco_must_fail,count $(CASES)/eco_base.def $(CASES)/eco_moved.def,disturbance: 3 cells)
	$(call eco_must_fail,clock $(CASES)/eco_clock_base.def $(CASES)/eco_clock_rewired.def,clock wires: 1 of 2 clock nets rewired)
	$(call eco_must_fail,clock $(CASES)/eco_clock_base.def $(CASES)/eco_base.def,clock wires: unreadable .* no NETS section)
	$(call eco_must_fail,latency $(CASES)/eco_base.v $(CASES)/eco_r_stage.v,tag-fetch latency: +2 cycles)
	@echo "ci: fill port banks of the ordering partition on a good input"
	$(CHECK_FLOORPLAN) tcu_order --def $(CASES)/order_fill_good.def
	@echo "ci: fill port banks on bad inputs, each of which must fail"
	$(call floorplan_must_fail,tcu_order --def $(CASES)/order_fill_shared.def,fill bank south: .* 4 shared)
	$(call floorplan_must_fail,tcu_order --def $(CASES)/order_fill_far.def,fill bank south: .* 4 flops beyond 20 um)
	$(call floorplan_must_fail,tcu_order --def $(CASES)/order_fill_gate.def,fill bank south: .* 1 clock gates, 1 shared)
	@echo "ci: early and final partition abstracts on a good input"
	$(SAME_ABSTRACTS) $(CASES)/abstract_early.lef -- $(CASES)/abstract_final.lef
	@echo "ci: early and final partition abstracts on bad inputs, each of which must fail"
	$(call abstracts_must_fail,$(CASES)/abstract_early.lef -- $(CASES)/abstract_grown.lef,.* differ at content line 26)
	$(call abstracts_must_fail,$(CASES)/abstract_early.lef -- $(CASES)/missing.lef,.* No such file)
	$(call abstracts_must_fail,$(CASES)/eco_func.sdc -- $(CASES)/abstract_final.lef,.* holds no macro)
	@echo "ci: the repeat of a sign-off run on the launcher's error, with a test double of the command"
	@mkdir -p $(BUILD)/ci_repeat
	@for case in "busy pass:0" "pass:0" "busy busy:1" "other pass:1"; do \
	  printf '%s\n' $${case%:*} > $(BUILD)/ci_repeat/plan; \
	  status=0; \
	  PATH=$(CURDIR)/tests/ci:$$PATH SIGNOFF_DOUBLE_PLAN=$(BUILD)/ci_repeat/plan \
	    $(MAKE) --no-print-directory ci-signoff LEVELS=tcu_slice BUILD=$(BUILD)/ci_repeat > $(BUILD)/ci_repeat/log 2>&1 || status=1; \
	  if [ $$status -ne $${case#*:} ]; then cat $(BUILD)/ci_repeat/log; echo "ci: the repeat gave status $$status on '$${case%:*}'"; exit 1; fi; \
	  echo "ci: the repeat gave status $$status on '$${case%:*}', as it should"; \
	done
	@echo "ci: sign-off target checks passed"

# A CI run of the sign-off command, repeated once when its launcher could not start a bench with "Text file busy"
# (ETXTBSY). That error comes from the command, which writes each run's script and starts it while its other jobs
# fork, not from the design: the slice's mutant run met it in two CI rehearsals under a load of about 30 threads on 15
# cores. Only the repeat's verdict counts, and any other failure, or the same error twice, fails at once.
# Arguments: the name in the log lines, and the command's arguments after 'signoff run'.
define ci_signoff
	for attempt in 1 2; do \
	  signoff run $(2) > $(BUILD)/ci_signoff.log 2>&1; status=$$?; \
	  cat $(BUILD)/ci_signoff.log; \
	  if [ $$status -eq 0 ] || [ $$attempt -eq 2 ] || ! grep -q "did not start: .*Text file busy" $(BUILD)/ci_signoff.log; then break; fi; \
	  echo "ci: $(1): the sign-off command could not start a bench (Text file busy), so the run is repeated once"; \
	done; \
	[ $$status -eq 0 ] || { echo "ci: $(1) failed"; exit 1; }
endef

ci-signoff:
	@mkdir -p $(BUILD)
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level lock, design and bench"; \
	  $(call ci_signoff,$$level bench,signoff/$$level.toml --only lock$(,)design$(,)bench --out $(BUILD)/signoff/$$level.ci); \
	  echo "ci: $$level bench took $$((SECONDS - start)) s"; \
	done

MUTANT_JOBS ?= 12

ci-mutants: ci-signoff
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level mutants"; \
	  $(call ci_signoff,$$level mutants,signoff/$$level.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/$$level.mutants); \
	  echo "ci: $$level mutants took $$((SECONDS - start)) s"; \
	done

COVERAGE_JOBS ?= 4

ci-coverage: ci-mutants
	@for level in $(LEVELS); do \
	  start=$$SECONDS; \
	  echo "ci: $$level coverage"; \
	  $(call ci_signoff,$$level coverage,signoff/$$level.toml --only coverage -j $(COVERAGE_JOBS) --out $(BUILD)/signoff/$$level.coverage); \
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
