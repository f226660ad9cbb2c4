# Protocol models

BUILD   ?= ../build/murphi
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
LIMIT   ?= 300

MURPHI  := murphi
RFLAGS   = --threads $(THREADS) --colour off
CFLAGS  := -O2 -mcx16

.PHONY: model tools messages messages-arid-per-entry messages-open-after-invalidate pipeline pipeline-original-e5

model: messages messages-arid-per-entry messages-open-after-invalidate pipeline pipeline-original-e5
	@echo "model: all five runs gave their expected result"

# Install the checker if the machine lacks it
tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y rumur; }

$(BUILD):
	mkdir -p $@

# Variants flip one switch in a copy of the model
$(BUILD)/messages.m: $(MURPHI)/messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages-arid-per-entry.m: $(MURPHI)/messages.m | $(BUILD)
	sed 's/^  ARID_PER_ENTRY: false;/  ARID_PER_ENTRY: true;/' $< > $@
	grep -q '^  ARID_PER_ENTRY: true;' $@

$(BUILD)/messages-open-after-invalidate.m: $(MURPHI)/messages.m | $(BUILD)
	sed 's/^  CLOSE_ON_INVALIDATE: true;/  CLOSE_ON_INVALIDATE: false;/' $< > $@
	grep -q '^  CLOSE_ON_INVALIDATE: false;' $@

$(BUILD)/pipeline.m: $(MURPHI)/pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline-original-e5.m: $(MURPHI)/pipeline.m | $(BUILD)
	sed 's/^  ORIGINAL_E5_RULE: false;/  ORIGINAL_E5_RULE: true;/' $< > $@
	grep -q '^  ORIGINAL_E5_RULE: true;' $@

# Search the failing copies on one thread, so that their counterexamples are
# the shortest and the same on every run
$(BUILD)/messages-arid-per-entry.c $(BUILD)/messages-open-after-invalidate.c $(BUILD)/pipeline-original-e5.c: THREADS = 1

# The message model has no idle loop, so a state with no rule enabled is a deadlock
$(BUILD)/messages.c $(BUILD)/messages-arid-per-entry.c $(BUILD)/messages-open-after-invalidate.c: $(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RFLAGS) --deadlock-detection stuck --output $@ $<

# The pipeline idles by design, so progress is checked by its liveness property
$(BUILD)/pipeline.c $(BUILD)/pipeline-original-e5.c: $(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RFLAGS) --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

messages pipeline: %: $(BUILD)/%.bin
	@echo "model: $@ (expect no error)"
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; echo "model: $@ FAILED"; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	@grep 'states, ' $(BUILD)/$@.log
	@echo "model: $@ passed"

messages-arid-per-entry: $(BUILD)/messages-arid-per-entry.bin
	@echo "model: $@ (expect the order check to fail)"
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'returned out of request order' $(BUILD)/$@.log
	@grep 'fired\.$$' $(BUILD)/$@.log
	@echo "model: $@ failed as expected"

messages-open-after-invalidate: $(BUILD)/messages-open-after-invalidate.bin
	@echo "model: $@ (expect the data check to fail)"
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'tags fetched before an invalidate' $(BUILD)/$@.log
	@grep 'fired\.$$' $(BUILD)/$@.log
	@echo "model: $@ failed as expected"

pipeline-original-e5: $(BUILD)/pipeline-original-e5.bin
	@echo "model: $@ (expect a second fetch of an installed line)"
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'line fetched again while installed' $(BUILD)/$@.log
	@grep -c 'fired\.$$' $(BUILD)/$@.log | sed 's/^/model: edges in the counterexample, with the start state: /'
	@echo "model: $@ failed as expected"

clean:
	rm -rf $(BUILD)
