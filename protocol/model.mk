# ============================================================================
# model.mk  Murphi protocol models, run by make model
# ============================================================================

MODEL_DIR     ?= build/protocol
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS        := link_messages link_messages_tx link_messages_overflow link_messages_twice gram_pipeline

# Variants of the message model, each the same source with the constants
# given here
link_messages_tx_SET       := CORE_RESETS=false RX_RESETS=false ADC_RESETS=false TX_RESETS=true
link_messages_overflow_SET := ALIGN_DEPTH=1
link_messages_twice_SET    := FAULTS=2 CHIPS=2 TX_RESETS=true

RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16 -pthread

.PHONY: model model-tools $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Debian package, installed on first use
model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: rumur is not installed"; exit 1; }

$(MODEL_DIR)/%.c: protocol/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

# Each constant must be found exactly once, so a renamed one stops the run
$(MODEL_DIR)/link_messages_%.m: protocol/link_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@
	@for pair in $(link_messages_$*_SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  [ "$$(grep -cE "^  $$name *:" $@)" = 1 ] || { echo "model: constant $$name not found once in $<"; rm -f $@; exit 1; }; \
	  sed -i -E "s/^(  $$name *: *)[^;]*;/\1$$value;/" $@; \
	done

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	nice $(MODEL_CC) -o $@ $<

# The verifier exits non-zero on a failed assertion, an unexpected message,
# a deadlock or a liveness failure. A run cut by the time limit also fails.
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@echo "model: $* running"
	@timeout $(MODEL_SECONDS) nice $< > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A3 "^State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/$*.log | grep -E "fired|^\s+[A-Z]" | head -60; \
	    echo "model: $* FAILED (exit $$status, log $(MODEL_DIR)/$*.log)"; \
	    exit 1; \
	  fi; \
	  echo "model: $* passed"
