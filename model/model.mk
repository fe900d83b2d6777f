# Murphi models of the fetch protocol and the queue-state pipeline

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline mux-model mux-model-bad-case

# generate, compile and run one verifier, then fail on any error
model-messages model-pipeline: model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off \
	  --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*.verifier $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $*"
	@start=$$(date +%s); \
	  $(MODEL_BUILD)/$*.verifier > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  echo "model: $* ran $$(( $$(date +%s) - start )) s"; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; \
	    echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $* passed"
