BUILD_DIR ?= ../build/model
RUMUR ?= rumur
CC ?= cc
# Rumur bakes the thread count into the verifier. Four threads keep the run
# times repeatable on a shared machine.
RUMUR_FLAGS := --threads 4 --counterexample-trace full --pack-state off --set-capacity 4294967296
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := line_port tag_pipeline

# The line-port model proves that every state can drain. The pipeline model
# is too large for that proof, so a state in which no rule changes anything
# stands for a deadlock there.
line_port_DEADLOCK := off
tag_pipeline_DEADLOCK := stuttering

line_port_SWITCHES := CREDIT_PER_FREED_ENTRY L1_KEEPS_OLD_RESPONSES
tag_pipeline_SWITCHES := HOLD_STORE_AT_C CREDIT_PER_FREED_ENTRY STORE_OPS_AFTER_FIRST_BEAT \
                         SET_FREED_ON_PARK DIRTY_AT_D REPLAY_MATCH_QUEUE_ONLY REPLAY_IGNORES_QUEUE

COUNTEREXAMPLES := $(foreach m,$(MODELS),$(foreach s,$($(m)_SWITCHES),$(m)-$(s)))

.PHONY: all check counterexamples clean rumur $(MODELS) $(COUNTEREXAMPLES)

all: check

check: $(MODELS)

# The models are not part of CI, and nothing here installs Rumur.
rumur:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }

# CHECKED MODELS

$(BUILD_DIR)/%.c: %.m | rumur $(BUILD_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD_DIR)/%
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$@.log 2>&1; status=$$?; \
	  grep -v '^[[:space:]]*thread' $(BUILD_DIR)/$@.log | tail -6; \
	  test $$status -eq 0 && grep -q 'No error found' $(BUILD_DIR)/$@.log

# COUNTEREXAMPLES
# Each switch restores one rule that the model rejects, so each of these
# runs must report an error.

$(COUNTEREXAMPLES): | rumur $(BUILD_DIR)
	$(eval model := $(firstword $(subst -, ,$@)))
	$(eval switch := $(lastword $(subst -, ,$@)))
	sed 's/^\(  $(switch):\) *false;/\1 true;/' $(model).m > $(BUILD_DIR)/$@.m
	grep -q '^  $(switch): *true;' $(BUILD_DIR)/$@.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($(model)_DEADLOCK) --output $(BUILD_DIR)/$@.c $(BUILD_DIR)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$@ $(BUILD_DIR)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@ > $(BUILD_DIR)/$@.log 2>&1; \
	  grep -E 'failed|Assertion|error\(s\) found|^Rule' $(BUILD_DIR)/$@.log | head -40; \
	  grep -q 'error(s) found' $(BUILD_DIR)/$@.log

counterexamples: $(COUNTEREXAMPLES)

$(BUILD_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR)
