# Late change stages of the top, read after flow/flow.mk

ECO_BUILD = $(BUILD)/eco
ECO_DIR = $(ECO_BUILD)/$(DESIGN)
ECO_START ?= $(BUILD)/$(DESIGN)/final/final.odb
ECO_SDC = $(ECO_BUILD)/constraints
ECO_STAGE = $(PYTHON) flow/stage.py --build $(ECO_DIR)

# Repairs after the pins move, and the congestion passes of the global route
export ECO_REPAIR ?= design setup hold
export ECO_GRT_ITERATIONS ?= $(GRT_CONGESTION_ITERATIONS)

# Layer adjustments of the ECO's global route, as pairs of layer range and share of tracks withheld
# M6 and M7 are the only layers that cross the slices, and the top has almost nothing else there (75 of 1,690 M7
# tracks over the middle of slice 2 carry a wire in top-10b). With the base's 0.25 on them, the moved pin nets went
# down the slice's west edge on M3 instead, where the slice's abstract leaves 0.67 um free of obstruction on M1 to
# M5, and back along the south strip on M2 (runs/eco-trial-2.rst).
export ECO_GRT_ADJUSTMENTS ?= M2-M5 $(GRT_LAYER_ADJUSTMENT) M6-M7 0

# Repeaters on the moved pin nets, ECO_PIN_GAP um past the partition over the pins (flow/eco_place.tcl), and the
# outputs' own (ECO_PIN_OUTPUT_REPEATER)
# Three builds of the change on top-19t (eco-5, runs/eco-5.rst) tried larger repeaters, and BUFx4 on every pin net
# came out best. With BUFx4, the route read -35.4 ps of setup at SS and the first repair round -21.6 ps on
# tf_axi_araddr[23], whose repeater took 151.1 ps to drive 34.2 fF to the pin, where the round had estimated +3.1 ps.
# With BUFx12f on every pin net the route read -351.0 ps on the inputs (tf_axi_rdata[37]: 76.1 fF behind its
# repeater) and -235.6 ps on the outputs (tf_axi_arid[1]: 77.8 fF from the output buffer to the repeater); the
# cause was not found. With BUFx8 on the outputs alone, the route read -53.9 ps (tf_axi_araddr[20]: 43.8 fF from
# the BUFx4 output buffer to the repeater's larger input) and the first round -44.1 ps.
export ECO_PIN_REPEATER ?= BUFx4_ASAP7_75t_L
export ECO_PIN_OUTPUT_REPEATER ?= BUFx4_ASAP7_75t_L
export ECO_PIN_GAP ?= 3

# Hold buffers that each flop may get on its D pin when the hold delay moves off a failing clock gate's enable
export ECO_GATE_HOLD_LIMIT ?= 8

# Hold buffers on paths from these input ports within ECO_TRIM_SETUP ps of setup go where FF hold keeps
# ECO_TRIM_HOLD_GUARD ps over the margin without them
export ECO_TRIM_PORTS ?= m_axi_*
export ECO_TRIM_SETUP ?= 30
export ECO_TRIM_HOLD_GUARD ?= 5

# Extra FF hold for the registers behind the moved input pins, where their SS setup keeps ECO_PIN_HOLD_SETUP ps
export ECO_PIN_HOLD_GUARD ?= 25
export ECO_PIN_HOLD_SETUP ?= 30

.PHONY: eco_constraints eco eco_route eco_repair eco_final eco_views

# Patch copies of the base's constraints, and share the base's partitions
$(ECO_SDC)/%.sdc: constraints/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $< eco/$*.sdc.patch > $@.part
	mv $@.part $@

eco_constraints: $(ECO_SDC)/$(DESIGN).func.sdc $(ECO_SDC)/$(DESIGN).shift.sdc
	ln -sfn ../tcu_slice $(ECO_BUILD)/tcu_slice
	ln -sfn ../tcu_order $(ECO_BUILD)/tcu_order

eco eco_route eco_repair eco_final eco_views: SDC_FUNC = $(ECO_SDC)/$(DESIGN).func.sdc

eco: eco_constraints
	$(ECO_STAGE) --stage eco --inputs $(ECO_START) $(OPEN_INPUTS) flow/eco_place.tcl flow/eco_ports.tcl flow/hold_trim.tcl \
	  flow/spef_merge.py --settings $(OPEN_SETTINGS) ECO_ TIMING_ REPAIR_ GRT_ --outputs eco.odb -- \
	  env ECO_START=$(ECO_START) $(OPENROAD) flow/eco_place.tcl

# The route step ends with status 3 when it must run again in a new session
eco_route: eco
	$(ECO_STAGE) --stage route --after $(ECO_DIR)/eco --inputs $(OPEN_INPUTS) flow/eco_route.tcl flow/eco_ports.tcl flow/clock_wires.py \
	  flow/report.tcl --settings $(OPEN_SETTINGS) DRT_ FILL_ TIMING_ --outputs final.odb -- \
	  sh -c 'for retry in 0 1 2 3; do env BUILD=$(ECO_BUILD) STAGE=route ECO_ROUTE_RETRY=$$retry $(OPENROAD) flow/eco_route.tcl; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; done; exit 1'

# The base's repair round on the ECO's routed database, against the ECO's own extraction and constraints
# A change to a clock net's pins stops it; its router may still rewire clock nets that it does not change, which
# make eco-check counts.
eco_repair: eco_route
	$(ECO_STAGE) --stage repair --after $(ECO_DIR)/route --inputs $(OPEN_INPUTS) flow/repair.tcl flow/port_registers.tcl \
	  flow/hold_trim.tcl flow/repair_route.tcl flow/clock_wires.py flow/report.tcl \
	  --settings $(OPEN_SETTINGS) GRT_ DRT_ FILL_ TIMING_ ECO_ PARASITICS_ --outputs final.odb -- $(ROUNDS_COMMAND)
eco_repair: ROUNDS_ENV = BUILD=$(ECO_BUILD)
# The clock tree is frozen, so the round moves no port register and takes out no balance pad
eco_repair: ECO_PORT_WINDOW =
eco_repair: ECO_PORT_PADS =
# Two rounds, where the top's own repair runs one. A round judges the nets that it changes on their placement
# estimate, which a moved pin net that the router took round a partition's edge exceeds: eco-2's round estimated
# setup +4.9 ps and routed -7.8 ps, on an output net of 190 um along the die's west edge whose driver it had resized,
# and a second round on that round's extraction routed +4.5 ps. A third round, which one hold endpoint within the
# margin set off, stopped with RSZ-0074 on the stale global route of u_aw_buffer's clock gate enable, as top-17's second
# round did. A later round runs only where the last one's extraction leaves something to repair (flow/repair.tcl).
# Three rounds on top-19t: on it each round gained about 13 ps of the moved outputs' setup after its route (eco-4 and
# eco-5's first build: -35.4 ps routed, -21.6 to -22.4 ps after the first round), and eco-4's second round stopped
# with RSZ-0074, which the repair stage now answers by repairing again without rebuffering.
# Private, so that the change's own placement and route stages keep their settings.
eco_repair: private ECO_ROUNDS = 3
# The rounds repair setup to the flow's margin on their estimate. eco-4's first round (on top-19) estimated +0.2 ps at
# SS before its route and read -22.4 ps after it, on the moved tag-fetch outputs (tf_axi_araddr[23]); a target of
# 25 ps (ECO_SETUP_REPAIR_MARGIN, eco-5's first build on top-19t) reached only +3.1 ps on its estimate, its worst
# endpoint then u_ar_buffer.head_pointer[1]_reg/D, routed -21.6 ps on tf_axi_araddr[23],
# and left hold at FF at -3.6 ps, where eco-4 had +0.4 ps.

# The base's final step, run on the ECO's repaired database
# The change takes no trim stage of its own: its clock tree is the base's, trim included, and make eco-check holds
# each clock cell to the base's.
eco_final: FINAL_FROM = repair
eco_final: eco_repair
	$(ECO_STAGE) --stage final --after $(ECO_DIR)/repair --inputs $(OPEN_INPUTS) flow/final.tcl flow/stream_gds.py flow/layout_image.py \
	  --settings $(OPEN_SETTINGS) FINAL_ --outputs final.odb final.gds final.v final.sdc final.def $(DESIGN)_slow.spef \
	  $(DESIGN)_fast.spef $(DESIGN)_typical.spef -- env BUILD=$(ECO_BUILD) STAGE=final $(OPENROAD) flow/final.tcl

# Hand-off views of the ECO revision, one corner a session, as the base's views stage writes them
eco_views: eco_final $(ECO_SDC)/$(DESIGN).shift.sdc
	$(ECO_STAGE) --stage views --after $(ECO_DIR)/final --inputs $(OPEN_INPUTS) $(ECO_SDC)/$(DESIGN).shift.sdc flow/views.tcl --settings $(OPEN_SETTINGS) \
	  --outputs $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical.lib $(DESIGN).gds $(DESIGN).v $(DESIGN).sdc \
	  $(DESIGN).shift.sdc $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_typical.spef -- \
	  sh -c 'for corner in slow fast typical; do env BUILD=$(ECO_BUILD) CORNERS=$$corner VIEWS_FROM=route $(OPENROAD) flow/views.tcl || exit 1; done; \
	  env BUILD=$(ECO_BUILD) SDC_FUNC=$(ECO_SDC)/$(DESIGN).shift.sdc VIEWS_MODE=shift CORNERS=slow VIEWS_FROM=route $(OPENROAD) flow/views.tcl'
