# Generated tables of doc/integration.rst, from the hand-off views and a sign-off report.
# FIGURES_RUN names the run, FIGURES_COMMIT the commit whose files built it; both go into each file.

FIGURES_REPORT ?= build/signoff/report.json
FIGURES_RUN ?= $(error give FIGURES_RUN, the run that built the views and the report)
FIGURES_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: doc-figures doc-figures-bad-case
doc-figures: $(HANDOFF_DIR)/ports_full_ss.txt $(HANDOFF_DIR)/ports_full_ff.txt $(HANDOFF_DIR)/sqf.lef \
	$(HANDOFF_DIR)/sqf_scan.def $(FIGURES_REPORT)
	python3 doc/figures.py --run $(FIGURES_RUN) --commit $(FIGURES_COMMIT) --report $(FIGURES_REPORT) \
	  --handoff $(HANDOFF_DIR) --out doc/generated

# The generator must stop on a port table with a line that does not parse.
doc-figures-bad-case:
	@mkdir -p build/doc-figures-bad
	@if python3 doc/figures.py --run bad --commit none --report none --handoff tests/cases/figures_bad \
	    --out build/doc-figures-bad 2> build/doc-figures-bad/stderr.txt; then \
	  echo "doc/figures.py passed its bad case"; exit 1; \
	fi; \
	cat build/doc-figures-bad/stderr.txt; \
	grep -q "ports_full_ss.txt:6:" build/doc-figures-bad/stderr.txt || \
	  { echo "doc/figures.py stopped on its bad case for another reason"; exit 1; }; \
	echo "doc/figures.py fails on its bad case, as it must"
