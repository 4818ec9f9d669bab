# Murphi protocol models, checked with rumur

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/murphi

MODELS   := messages messages-side-by-side pipeline pipeline-illegal forwarding
VARIANTS := messages-quiet-short messages-mx-keeps-rows messages-store-waits-younger \
            messages-fence-literal messages-side-by-side-any-base \
            pipeline-copy-unmasked pipeline-set-unmasked \
            forwarding-hold-first-load forwarding-hold-at-read forwarding-rows-in-event \
            forwarding-decided-early forwarding-past-fence

.PHONY: all models variants clean $(MODELS) $(VARIANTS)

all: models variants

models: $(MODELS)

variants: $(VARIANTS)

# Models
messages: SOURCE := tou_messages.m
messages: DEADLOCK := stuck

messages-side-by-side: SOURCE := tou_messages.m
messages-side-by-side: DEADLOCK := stuck
messages-side-by-side: EDITS := SLOTS=2 LINES=4 STRIDES=3

pipeline: SOURCE := tou_pipeline.m
pipeline: DEADLOCK := stuttering

pipeline-illegal: SOURCE := tou_pipeline.m
pipeline-illegal: DEADLOCK := stuttering
pipeline-illegal: EDITS := FENCES=false ILLEGAL=true

forwarding: SOURCE := tou_forwarding.m
forwarding: DEADLOCK := stuttering

# Variants that must fail, each with the error it is kept for
messages-quiet-short: SOURCE := tou_messages.m
messages-quiet-short: DEADLOCK := stuck
messages-quiet-short: EDITS := QUIET_DRAINS_L2=false
messages-quiet-short: EXPECT := write and another request to one line outstanding at L2

messages-mx-keeps-rows: SOURCE := tou_messages.m
messages-mx-keeps-rows: DEADLOCK := stuck
messages-mx-keeps-rows: EDITS := MX_RESETS_WITH_CORE=false
messages-mx-keeps-rows: EXPECT := store row taken by another store's slot

messages-store-waits-younger: SOURCE := tou_messages.m
messages-store-waits-younger: DEADLOCK := stuck
messages-store-waits-younger: EDITS := STORE_ROWS_WAIT_OLDER_LOADS=false
messages-store-waits-younger: EXPECT := deadlock

messages-fence-literal: SOURCE := tou_messages.m
messages-fence-literal: DEADLOCK := stuck
messages-fence-literal: EDITS := SLOTS=4 FENCES_CUMULATIVE=false
messages-fence-literal: EXPECT := matrix rows equal the ordering rule

messages-side-by-side-any-base: SOURCE := tou_messages.m
messages-side-by-side-any-base: DEADLOCK := stuck
messages-side-by-side-any-base: EDITS := SLOTS=2 LINES=4 STRIDES=3 SIDE_BY_SIDE_NEEDS_BASES=false
messages-side-by-side-any-base: EXPECT := request passes an older access to the same line

pipeline-copy-unmasked: SOURCE := tou_pipeline.m
pipeline-copy-unmasked: DEADLOCK := stuttering
pipeline-copy-unmasked: EDITS := COPY_MASKED=false
pipeline-copy-unmasked: EXPECT := matrix row at allocation differs from the ordering rule

pipeline-set-unmasked: SOURCE := tou_pipeline.m
pipeline-set-unmasked: DEADLOCK := stuttering
pipeline-set-unmasked: EDITS := SET_MASKED=false
pipeline-set-unmasked: EXPECT := matrix row at allocation differs from the ordering rule

# The two hold variants run without the hold check, so that the data check
# at mx_ld is what stops them.
forwarding-hold-first-load: SOURCE := tou_forwarding.m
forwarding-hold-first-load: DEADLOCK := stuttering
forwarding-hold-first-load: EDITS := HOLD_PER_LOAD=false CHECK_HOLD=false
forwarding-hold-first-load: EXPECT := load row read from a slot its store no longer holds

forwarding-hold-at-read: SOURCE := tou_forwarding.m
forwarding-hold-at-read: DEADLOCK := stuttering
forwarding-hold-at-read: EDITS := HOLD_UNTIL_TAKEN=false CHECK_HOLD=false
forwarding-hold-at-read: EXPECT := load row read from a slot its store no longer holds

forwarding-rows-in-event: SOURCE := tou_forwarding.m
forwarding-rows-in-event: DEADLOCK := stuttering
forwarding-rows-in-event: EDITS := ROWS_IN_LEVEL=false
forwarding-rows-in-event: EXPECT := deadlock

forwarding-decided-early: SOURCE := tou_forwarding.m
forwarding-decided-early: DEADLOCK := stuttering
forwarding-decided-early: EDITS := DECIDE_MASKED=false
forwarding-decided-early: EXPECT := forwarding load names a live older store

forwarding-past-fence: SOURCE := tou_forwarding.m
forwarding-past-fence: DEADLOCK := stuttering
forwarding-past-fence: EDITS := FENCE_BLOCKS=false
forwarding-past-fence: EXPECT := request passes a predecessor of a covering fence

# Each target copies its model, applies its constant edits, generates and
# compiles the verifier, and runs it under the time limit. A model passes
# only on "No error found"; a variant passes only on its own error.
$(MODELS) $(VARIANTS):
	@mkdir -p $(BUILD)
	@cp $(SOURCE) $(BUILD)/$@.m
	@for edit in $(EDITS); do \
	  name=$${edit%%=*}; value=$${edit#*=}; \
	  grep -q "^  $$name: .*;" $(BUILD)/$@.m || { echo "$@: constant $$name not found"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$@.m; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E "^[[:space:]]+[0-9]+ states, " $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$@: exit $$status, $$seconds s, $$states"; \
	if [ $$status -eq 124 ]; then echo "$@: did not finish within $(LIMIT) s"; exit 1; fi; \
	if [ -z "$(EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	    grep -A3 -i "error" $(BUILD)/$@.log | head -20; echo "$@: FAILED, see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qiF "$(EXPECT)" $(BUILD)/$@.log; then \
	    echo "$@: FAILED, expected an error containing '$(EXPECT)'"; exit 1; \
	  fi; \
	fi

clean:
	rm -rf $(BUILD)
