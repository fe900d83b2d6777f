# Metal-only change

# A change starts from a final database, edits its netlist by a patch file and routes the touched
# nets with every other wire kept (doc/metal-change.rst). Its views go to a folder of its own, and
# eco/sqf.toml judges them against the start.
CHANGE_START ?= $(RESULTS)/final.odb
CHANGE_PATCH ?= eco/change.txt
CHANGE_DIR ?= build/change
CHANGE_RESULTS := $(CHANGE_DIR)/results
CHANGE_FINAL := $(addprefix $(CHANGE_RESULTS)/,final.odb 6_final.def final.v final_power.v)

.PHONY: metal-change metal-change-signoff metal-change-bad-case

metal-change: $(CHANGE_RESULTS)/final.gds $(CHANGE_RESULTS)/final.spef

# netlist edits and the route of the touched nets
$(CHANGE_RESULTS)/7_change.odb: $(CHANGE_START) $(CHANGE_PATCH) flow/metal_change.tcl flow/metal_route.tcl $(LOAD)
	@mkdir -p $(CHANGE_DIR)/logs
	FLOW_DIR=$(CHANGE_DIR) CHANGE_START=$(CHANGE_START) CHANGE_PATCH=$(CHANGE_PATCH) CASE=$(CASE) \
	  $(OPENROAD) -log $(CHANGE_DIR)/logs/7_change.log flow/metal_change.tcl

# Fill, database, DEF and netlists come from the flow's final stage. The start's fill stays, so the
# filler placement finds no gap to fill.
$(CHANGE_FINAL) &: $(CHANGE_RESULTS)/7_change.odb flow/final.tcl $(LOAD)
	FLOW_DIR=$(CHANGE_DIR) FINAL_INPUT=7_change $(OPENROAD) -log $(CHANGE_DIR)/logs/6_final.log flow/final.tcl

# GDS by the platform's stream script, as for the frozen design
CHANGE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(CHANGE_DIR) RESULTS_DIR=$(CHANGE_RESULTS) LOG_DIR=$(CHANGE_DIR)/logs \
	REPORTS_DIR=$(CHANGE_DIR)/reports OBJECTS_DIR=$(CHANGE_DIR)/objects TMPDIR=/tmp
$(CHANGE_RESULTS)/final.gds: $(CHANGE_RESULTS)/6_final.def flow/config.mk
	$(CHANGE_ORFS) $(CHANGE_DIR)/objects/klayout.lyt
	$(CHANGE_ORFS) do-gds-merged
	cp $(CHANGE_RESULTS)/6_1_merged.gds $@

$(CHANGE_RESULTS)/final.spef: $(CHANGE_RESULTS)/final.odb flow/spef.tcl flow/extract.tcl $(LOAD)
	FLOW_DIR=$(CHANGE_DIR) STAGE_DB=$< SPEF=$@ $(OPENROAD) -log $(CHANGE_DIR)/logs/spef.log flow/spef.tcl

# sign-off of the change against its start
change_signoff = signoff run eco/sqf.toml -D change=$(1) -D start=$(CHANGE_START)
metal-change-signoff: metal-change
	$(call change_signoff,$(CHANGE_DIR)) -j $(SIGNOFF_JOBS) --out build/signoff-change

# The frozen check must fail on the same patch with one base cell moved, and the stage must stop on
# one with a supply strap cut.
CHANGE_BAD_DIR ?= $(CHANGE_DIR)-bad
metal-change-bad-case: $(CHANGE_START) $(CHANGE_PATCH)
	@mkdir -p $(CHANGE_BAD_DIR)/logs
	FLOW_DIR=$(CHANGE_BAD_DIR) CHANGE_START=$(CHANGE_START) CHANGE_PATCH=$(CHANGE_PATCH) \
	  CASE=tests/cases/metal_change_moved_cell.tcl \
	  $(OPENROAD) -log $(CHANGE_BAD_DIR)/logs/7_change.log flow/metal_change.tcl
	FLOW_DIR=$(CHANGE_BAD_DIR) FINAL_INPUT=7_change $(OPENROAD) -log $(CHANGE_BAD_DIR)/logs/6_final.log flow/final.tcl
	@if $(call change_signoff,$(CHANGE_BAD_DIR)) --only frozen --out $(CHANGE_BAD_DIR)/signoff \
	    > $(CHANGE_BAD_DIR)/logs/signoff.log 2>&1; then \
	  echo "frozen passed its bad case"; exit 1; \
	fi; \
	grep -E "frozen|SIGNOFF" $(CHANGE_BAD_DIR)/logs/signoff.log | tail -n 8; \
	grep -q "SIGNOFF FAIL" $(CHANGE_BAD_DIR)/logs/signoff.log || { echo "signoff stopped on the bad case without a verdict"; exit 1; }; \
	echo "frozen fails on a moved base cell, as it must"
	@if FLOW_DIR=$(CHANGE_BAD_DIR)/strap CHANGE_START=$(CHANGE_START) CHANGE_PATCH=$(CHANGE_PATCH) \
	    CASE=tests/cases/metal_change_cut_strap.tcl \
	    $(OPENROAD) flow/metal_change.tcl > $(CHANGE_BAD_DIR)/logs/strap.log 2>&1; then \
	  echo "the change stage passed a cut strap"; exit 1; \
	fi; \
	grep -E "^Case|^Error" $(CHANGE_BAD_DIR)/logs/strap.log; \
	grep -q "wires changed outside the touched nets: VDD" $(CHANGE_BAD_DIR)/logs/strap.log || { echo "the change stage stopped without the finding"; exit 1; }; \
	echo "the change stage stops on a cut strap, as it must"
