# Murphi model of the clock mux handshake, with the handshake of 6603228 as its bad case

MUX_MODEL_BUILD ?= $(MODEL_BUILD)/mux

.PHONY: mux-model mux-model-bad-case

# Run one verifier into its log, and report its state count and time.
define mux_check
	@mkdir -p $(MUX_MODEL_BUILD)
	@echo "mux-model: generating the $(2) verifier"
	rumur --threads $(3) --deadlock-detection stuttering --colour off \
	  --output $(MUX_MODEL_BUILD)/$(2).c $(1)
	$(CC) $(MODEL_CFLAGS) -o $(MUX_MODEL_BUILD)/$(2).verifier $(MUX_MODEL_BUILD)/$(2).c -lpthread
	@echo "mux-model: checking $(2)"
	@start=$$(date +%s); \
	  $(MUX_MODEL_BUILD)/$(2).verifier > $(MUX_MODEL_BUILD)/$(2).log 2>&1; \
	  echo $$? > $(MUX_MODEL_BUILD)/$(2).status; \
	  echo "mux-model: $(2) ran $$(( $$(date +%s) - start )) s"; \
	  grep -E "states, .* rules fired" $(MUX_MODEL_BUILD)/$(2).log || true
endef

mux-model: model/clock_mux.m
	$(call mux_check,$<,clock_mux,$(MODEL_THREADS))
	@log=$(MUX_MODEL_BUILD)/clock_mux.log; \
	  if [ "$$(cat $(MUX_MODEL_BUILD)/clock_mux.status)" -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -E "(invariant .* failed|Assertion failed)" $$log; \
	    echo "mux-model: clock_mux FAILED, trace in $$log"; \
	    exit 1; \
	  fi; \
	  echo "mux-model: clock_mux passed"

# Run the bad case on one thread, so that the search is breadth first and reports the shortest trace
# to the first property broken. Only a failure of the overlap or the phase check counts.
mux-model-bad-case: tests/cases/clock_mux_old.m
	$(call mux_check,$<,clock_mux_old,1)
	@log=$(MUX_MODEL_BUILD)/clock_mux_old.log; \
	  if grep -q "No error found" $$log; then \
	    echo "mux-model-bad-case: the old handshake passed"; exit 1; \
	  fi; \
	  if grep -qE 'invariant "never both (gates armed|gated clocks high)" failed|Assertion failed: .*pulse within one' $$log; then \
	    grep -E "(invariant .* failed|Assertion failed)" $$log; \
	    echo "mux-model-bad-case: the old handshake fails, as it must"; \
	  else \
	    tail -n 20 $$log; \
	    echo "mux-model-bad-case: FAIL, the old handshake failed for another reason"; exit 1; \
	  fi
