# Wuppertal-SQF implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
FLOW_DIR ?= build/flow
RESULTS := $(FLOW_DIR)/results
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
export FLOW_HOME FLOW_DIR

.PHONY: synth floorplan scan place timing cts route final ci-flow check-floorplan clean-flow
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------------------------
# synthesis (ORFS)

# The platform overwrites DONT_USE_CELLS, so its list is repeated here. DFFHQx4 has no scan twin,
# SLVT is left to repair, and the RVT logic families stay out so that logic maps to LVT.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
RVT_LOGIC := $(foreach family,A B C F H INV M N O X,$(family)*_ASAP7_75t_R)
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4* *_ASAP7_75t_SL $(RVT_LOGIC)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) \
	OBJECTS_DIR=$(FLOW_DIR)/objects DONT_USE_CELLS="$(SYNTH_DONT_USE)" TMPDIR=/tmp

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(wildcard rtl/*.sv) $(wildcard model/macros/*.v) flow/config.mk
	$(ORFS) $(RESULTS)/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.v $@
	python3 flow/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/unit_cells.txt

# ---------------------------------------------------------------------------------------------
# own OpenROAD stages, each from the database of the one before

floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_scan.odb
place: $(RESULTS)/4_place.odb

$(RESULTS)/2_floorplan.odb: flow/floorplan.tcl flow/load.tcl constraints/full.sdc $(RESULTS)/1_synth.v
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(RESULTS)/3_scan.odb: flow/scan.tcl $(RESULTS)/2_floorplan.odb
	$(OPENROAD) -log $(LOGS)/3_scan.log flow/scan.tcl

$(RESULTS)/4_1_global.odb: flow/global.tcl $(RESULTS)/3_scan.odb
	$(OPENROAD) -log $(LOGS)/4_1_global.log flow/global.tcl

$(RESULTS)/4_place.odb: flow/place.tcl $(RESULTS)/4_1_global.odb
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# placed timing of both functional modes at the slow corner
timing: $(RESULTS)/4_place.odb flow/timing.tcl
	MODE=full STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) -log $(LOGS)/timing_full.log flow/timing.tcl
	MODE=low STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) -log $(LOGS)/timing_low.log flow/timing.tcl

# Clock tree, routing and the final views are not built yet.
cts route final:
	@echo "make $@: this stage is not built yet; the flow ends at placement (make place)"
	@false

# ---------------------------------------------------------------------------------------------
# checks

# CI: the flow through global placement, its own checks, the floorplan check and signoff's early run
ci-flow: $(RESULTS)/4_1_global.odb
	for mode in full low shift; do \
	  MODE=$$mode STAGE_DB=$(RESULTS)/4_1_global.odb $(OPENROAD) -log $(LOGS)/ci_checks_$$mode.log flow/ci_checks.tcl || exit 1; \
	done
	STAGE_DB=$(RESULTS)/4_1_global.odb $(OPENROAD) tests/check_floorplan.tcl
	signoff run signoff/sqf.toml -j $(NUM_CORES) --early $(RESULTS)/4_1_global.odb --out build/signoff-early

check-floorplan: $(RESULTS)/4_place.odb
	$(if $(CASE),CASE=$(CASE)) STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) tests/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------------------------
# continuous integration and models

.PHONY: ci ci-signoff ci-check-bad-case image

# the test command: bench and mutants, the flow through global placement, the check's bad case
ci: ci-signoff ci-flow ci-check-bad-case

ci-signoff:
	signoff lock
	signoff run signoff/sqf.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The floorplan check must fail on its deliberate bad case.
ci-check-bad-case: $(RESULTS)/4_1_global.odb
	@if CASE=tests/cases/bad_floorplan.tcl STAGE_DB=$(RESULTS)/4_1_global.odb \
	    $(OPENROAD) tests/check_floorplan.tcl > $(LOGS)/check_bad_case.log 2>&1; then \
	  echo "check-floorplan passed its bad case"; exit 1; \
	else \
	  grep -E "^Check|FAIL" $(LOGS)/check_bad_case.log | tail -n 8; \
	  echo "check-floorplan fails on its bad case, as it must"; \
	fi

# layout picture of the placed design
image: $(RESULTS)/4_place.odb
	STAGE_DB=$< IMAGE=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl

include model/model.mk
