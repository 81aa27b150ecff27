BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
RUMUR_FLAGS = --quiet --threads $(THREADS) --colour off --deadlock-detection stuttering
CFLAGS = -O2 -mcx16
TIME_LIMIT = 300

MODELS = messages pipeline
MUTANTS = messages_r3 pipeline_window pipeline_grants

.PHONY: model clean
.SECONDARY:

# Each verifier runs on THREADS threads, so the models run one at a time.
.NOTPARALLEL:

model: $(MODELS:%=$(BUILD)/%.pass) $(MUTANTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# MUTANTS
# The flush mutant starts the flush at acceptance of edge_last and reads the
# flush condition in the next cycle, which is the failing case of R3.
$(BUILD)/messages_r3.m: vue_messages.m | $(BUILD)
	sed -e 's/^  FLUSH_AT_ACCEPT : 0;/  FLUSH_AT_ACCEPT : 1;/' \
	    -e 's/^  FLUSH_WAIT : .*/  FLUSH_WAIT : 1;/' $< > $@
	grep -q '^  FLUSH_AT_ACCEPT : 1;' $@

$(BUILD)/pipeline_window.m: vue_pipeline.m | $(BUILD)
	sed -e 's/^  WINDOW_TRIM : 0;/  WINDOW_TRIM : 1;/' $< > $@
	grep -q '^  WINDOW_TRIM : 1;' $@

# The grant mutant shifts the window only in a cycle with a grant, which is the
# failing case of R2. It has no assertion to trip and is caught as a deadlock.
$(BUILD)/pipeline_grants.m: vue_pipeline.m | $(BUILD)
	sed -e 's/^  WINDOW_IN_GRANTS : 0;/  WINDOW_IN_GRANTS : 1;/' $< > $@
	grep -q '^  WINDOW_IN_GRANTS : 1;' $@

$(BUILD)/messages.m: vue_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: vue_pipeline.m | $(BUILD)
	cp $< $@

# BUILD AND RUN
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$*.log; echo "MODEL FAIL $*"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { echo "MODEL FAIL $*"; exit 1; }
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$* /' | tee $@

# A mutant passes only when its verifier stops on the expected error.
FAILURE = Assertion failed: .*$(EXPECT)
$(BUILD)/messages_r3.caught: EXPECT = flush ends while an update is in flight
$(BUILD)/pipeline_window.caught: EXPECT = read misses an earlier write
$(BUILD)/pipeline_grants.caught: EXPECT = deadlock
$(BUILD)/pipeline_grants.caught: FAILURE = ^[[:space:]]*$(EXPECT)$$

$(BUILD)/%.caught: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1 || { echo "MUTANT NOT CAUGHT $*"; exit 1; }
	grep -q '$(FAILURE)' $(BUILD)/$*.log || { echo "MUTANT NOT CAUGHT $*"; exit 1; }
	echo "$* caught: $(EXPECT)" | tee $@

clean:
	rm -rf $(BUILD)
