# Ordering protocol models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := messages scoreboard
MODEL_BINARIES := $(MODELS:%=$(MODEL_DIR)/%)

# The message model has no rule enabled once it is stuck. The scoreboard model always has a
# clock edge enabled, so it checks its own drain instead.
MODEL_FLAGS_messages := --deadlock-detection stuck
MODEL_FLAGS_scoreboard := --deadlock-detection off --pack-state off

.PHONY: model
model: $(MODEL_BINARIES)
	@for name in $(MODELS); do \
	  echo "Checking the $$name model on $(MODEL_THREADS) threads"; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -v "states explored in" $(MODEL_DIR)/$$name.log | grep -E "error|failed|deadlock|states, " | head -5; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "MODEL FAIL $$name (exit $$code, trace in $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  echo "MODEL PASS $$name"; \
	done

# Generate the verifiers
$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "Generating the $* verifier"
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

# Compile the verifiers
$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "Compiling the $* verifier"
	cc -O2 -mcx16 -o $@ $< -lpthread
