# Murphi models of the page tracker, checked with rumur

BUILD := $(abspath $(CURDIR)/../../build/murphi)
THREADS := 4
LIMIT := 300

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -std=c11 -O2 -mcx16

RUNS := messages messages_reset pipeline
FAULTS := messages_discard_no_wait messages_reset_no_clear pipeline_no_wake_mask pipeline_no_pop_stall

.PHONY: all model-fault clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass)

model-fault: $(FAULTS:%=$(BUILD)/%.caught)

# Configurations and broken variants: each sed must change its line.
$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_reset.m: messages.m | $(BUILD)
	sed -e 's/^  RESETS: 0;/  RESETS: 1;/' -e 's/^  ERRORS: 1;/  ERRORS: 0;/' $< > $@
	grep -q '^  RESETS: 1;' $@ && grep -q '^  ERRORS: 0;' $@

$(BUILD)/messages_discard_no_wait.m: messages.m | $(BUILD)
	sed -e 's/^  DISCARD_WAITS: true;/  DISCARD_WAITS: false;/' $< > $@
	grep -q '^  DISCARD_WAITS: false;' $@

$(BUILD)/messages_reset_no_clear.m: $(BUILD)/messages_reset.m
	sed -e 's/^  CLEAR_AFTER_RESET: true;/  CLEAR_AFTER_RESET: false;/' $< > $@
	grep -q '^  CLEAR_AFTER_RESET: false;' $@

$(BUILD)/pipeline_no_wake_mask.m: pipeline.m | $(BUILD)
	sed -e 's/^  WAKE_MASK: true;/  WAKE_MASK: false;/' $< > $@
	grep -q '^  WAKE_MASK: false;' $@

$(BUILD)/pipeline_no_pop_stall.m: pipeline.m | $(BUILD)
	sed -e 's/^  POP_STALL: true;/  POP_STALL: false;/' $< > $@
	grep -q '^  POP_STALL: false;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier says so within the time limit.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); \
	if ! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  tail -n 30 $(BUILD)/$*.log; echo "$*: error found or not finished in $(LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no verdict in the log"; exit 1; }; \
	grep -E '^[[:space:]]*[0-9]+ states' $(BUILD)/$*.log > $@.tmp; \
	echo "$$(( $$(date +%s) - start )) s wall" >> $@.tmp
	mv $@.tmp $@
	cat $@

# A broken variant passes this target only when its verifier reports an error.
$(BUILD)/%.caught: $(BUILD)/%.verifier
	rm -f $@
	if timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: the broken variant was not caught"; exit 1; fi
	grep -q 'error(s) found' $(BUILD)/$*.log || { tail -n 20 $(BUILD)/$*.log; exit 1; }
	grep -A 2 'error trace for the error' $(BUILD)/$*.log | tail -n 1 | tee $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
