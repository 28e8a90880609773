# =============================================================================
# Makefile: Murphi models of the protocol and context pipeline
# =============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

MODELS  := messages pipeline

RUMUR_FLAGS_messages :=
RUMUR_FLAGS_pipeline := --deadlock-detection off

.PHONY: all clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# The pipeline model has no stall, so a state without progress is normal
# there. Deadlock of the credit loops is checked in the message model.
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found (apt package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "error: model $* failed or ran past $(LIMIT) s"; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; echo "error: model $* reported an error"; exit 1; }
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@

clean:
	rm -rf $(BUILD)
