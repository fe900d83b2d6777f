# Wuppertal-SQF implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_DIR ?= build/flow
RESULTS := $(FLOW_DIR)/results
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
export FLOW_HOME FLOW_DIR

.PHONY: synth floorplan scan place timing cts route eco final ci-flow check-floorplan clean-flow
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------------------------
# stage stamps

# A stage runs when its inputs or settings differ in content from those in its stamp, or its outputs
# from those that it made, and every stage after it then runs too. File dates do not count, so that a
# new checkout beside a kept build/ rebuilds nothing. The recipe removes the stamp before the tool
# starts and writes it when the tool has finished, so that a killed run leaves no stamp.
STAMPS := $(FLOW_DIR)/stamps
STAGES := python3 flow/stages.py
STAGE_NAMES :=
quote = '$(subst ','\'',$(1))'

# Each stage rule's prerequisites are $(call stage,NAME,OUTPUTS,INPUTS,SETTINGS). The stages that
# must run are found in one pass, when make first looks at a stage, after every rule has been read.
.SECONDEXPANSION:
stage = $(eval STAGE_NAMES += $(1))$(eval stage_$(1) := $(1) --settings $(call quote,$(4)) --outputs $(2) --inputs $(3))$$(if $$(filter $(1),$$(STAGES_TO_RUN)),FORCE) | $(3)
STAGES_TO_RUN = $(eval STAGES_TO_RUN := $(shell $(STAGES) status $(STAMPS) $(foreach name,$(STAGE_NAMES),--stage $(stage_$(name))) || echo failed))$(if $(filter failed,$(STAGES_TO_RUN)),$(error the stage stamps could not be checked))$(STAGES_TO_RUN)
stage_begin = @$(STAGES) begin $(STAMPS) $(stage_$(1))
stage_done = @$(STAGES) done $(STAMPS) $(stage_$(1))

.PHONY: FORCE adopt-results
FORCE:

# Stamp the results of a build folder that was made before the stamps, as if this checkout had made
# them, to save rerunning it. Use it only on results that these files made.
adopt-results:
	@$(foreach name,$(STAGE_NAMES),$(STAGES) adopt $(STAMPS) $(stage_$(name)) || true;)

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

# ORFS decides by dates and misses some inputs, such as the cells kept out, so its results are removed
# first.
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard model/macros/*.v)) flow/config.mk \
	flow/synth_names.tcl flow/unit_cells.py constraints/full.sdc
$(RESULTS)/1_synth.v: $(call stage,1_synth,$(RESULTS)/1_synth.v,$(SYNTH_INPUTS),$(FLOW_HOME) $(SYNTH_DONT_USE))
	$(call stage_begin,1_synth)
	rm -f $(RESULTS)/1_1_yosys_canonicalize.rtlil $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/clock_period.txt
	$(ORFS) $(RESULTS)/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.v $@
	python3 flow/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/unit_cells.txt
	$(call stage_done,1_synth)

# ---------------------------------------------------------------------------------------------
# own OpenROAD stages, each from the database of the one before

floorplan: $(RESULTS)/2_floorplan.odb
scan: $(RESULTS)/3_scan.odb
place: $(RESULTS)/4_place.odb

# Every stage reads flow/load.tcl and the FULL constraints.
LOAD := flow/load.tcl constraints/full.sdc

$(RESULTS)/2_floorplan.odb: $(call stage,2_floorplan,$(RESULTS)/2_floorplan.odb,flow/floorplan.tcl flow/spares.tcl $(LOAD) $(RESULTS)/1_synth.v)
	$(call stage_begin,2_floorplan)
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl
	$(call stage_done,2_floorplan)

# Scan reads the synthesized netlist as well as the floorplan.
$(RESULTS)/3_scan.odb: $(call stage,3_scan,$(RESULTS)/3_scan.odb,flow/scan.tcl $(LOAD) $(RESULTS)/2_floorplan.odb $(RESULTS)/1_synth.v)
	$(call stage_begin,3_scan)
	$(OPENROAD) -log $(LOGS)/3_scan.log flow/scan.tcl
	$(call stage_done,3_scan)

$(RESULTS)/4_1_global.odb: $(call stage,4_1_global,$(RESULTS)/4_1_global.odb,flow/global.tcl $(LOAD) $(RESULTS)/3_scan.odb)
	$(call stage_begin,4_1_global)
	$(OPENROAD) -log $(LOGS)/4_1_global.log flow/global.tcl
	$(call stage_done,4_1_global)

$(RESULTS)/4_place.odb: $(call stage,4_place,$(RESULTS)/4_place.odb,flow/place.tcl $(LOAD) $(RESULTS)/4_1_global.odb)
	$(call stage_begin,4_place)
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl
	$(call stage_done,4_place)

# placed timing of both functional modes at the slow corner
timing: $(RESULTS)/4_place.odb flow/timing.tcl
	MODE=full STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) -log $(LOGS)/timing_full.log flow/timing.tcl
	MODE=low STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) -log $(LOGS)/timing_low.log flow/timing.tcl

# The final views come from the ECO's database after the port hold stage, or from the routed one
# with ECO=0.
ECO ?= 1

# clock trees, routing and the final views
# Detailed routing takes more threads than the other stages, pinned so that runs repeat.
ROUTE_CORES := 12
ROUTER := openroad -no_init -threads $(ROUTE_CORES) -exit

cts: $(RESULTS)/5_cts.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/final.gds

$(RESULTS)/5_1_cts.odb: $(call stage,5_1_cts,$(RESULTS)/5_1_cts.odb,flow/cts.tcl flow/clock_split.tcl $(LOAD) $(RESULTS)/4_place.odb)
	$(call stage_begin,5_1_cts)
	$(OPENROAD) -log $(LOGS)/5_1_cts.log flow/cts.tcl
	$(call stage_done,5_1_cts)

$(RESULTS)/5_cts.odb: $(call stage,5_cts,$(RESULTS)/5_cts.odb,flow/hold.tcl $(LOAD) constraints/shift.sdc $(RESULTS)/5_1_cts.odb)
	$(call stage_begin,5_cts)
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/hold.tcl
	$(call stage_done,5_cts)

$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.guide &: $(call stage,5_1_grt,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.guide,flow/grt.tcl $(LOAD) $(RESULTS)/5_cts.odb)
	$(call stage_begin,5_1_grt)
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/grt.tcl
	$(call stage_done,5_1_grt)

# Detailed routing and, with ECO=1, the ECO on the routed wires in the same session (flow/eco.tcl).
ROUTE_OUTPUTS := $(RESULTS)/5_2_route.odb $(if $(filter 1,$(ECO)),$(RESULTS)/5_3_eco.odb)
$(ROUTE_OUTPUTS) &: $(call stage,5_2_route,$(ROUTE_OUTPUTS),flow/droute.tcl flow/eco.tcl flow/clock_split.tcl flow/clock_slew.tcl flow/hold_list.tcl flow/extract.tcl flow/spef.tcl $(LOAD) $(RESULTS)/5_1_grt.odb,$(ROUTER) ECO=$(ECO))
	$(call stage_begin,5_2_route)
	ECO=$(ECO) $(ROUTER) -log $(LOGS)/5_2_route.log flow/droute.tcl
	$(call stage_done,5_2_route)

# The port registers' clock arrivals trimmed by threshold voltage swaps on clock buffers
# (flow/clock_trim.tcl), then the hold of the ports at FF alone by swaps on data cells, then setup at
# SS alone (flow/port_hold.tcl). Swaps leave the routed wires as they are, so the extraction of the
# leaves stage, which comes with its database, serves every session.
$(RESULTS)/5_3_eco.spef: $(RESULTS)/5_3_eco.odb ;
# Leaf buffers on a slow tree net get a driver of their own (flow/clock_leaves.tcl), routed and
# extracted again; the trim and port hold stages time that database.
$(RESULTS)/5_3_leaves.odb: $(call stage,5_3_leaves,$(RESULTS)/5_3_leaves.odb,flow/clock_leaves.tcl flow/clock_split.tcl flow/metal_route.tcl flow/spef.tcl flow/extract.tcl $(LOAD) $(RESULTS)/5_3_eco.odb $(RESULTS)/5_3_eco.spef,$(ROUTER))
	$(call stage_begin,5_3_leaves)
	$(ROUTER) -log $(LOGS)/5_3_leaves.log flow/clock_leaves.tcl
	$(call stage_done,5_3_leaves)

$(RESULTS)/5_3_leaves.spef: $(RESULTS)/5_3_leaves.odb ;

# The leaves stage must stop when a wire outside its touched nets changed: here a VDD strap box is
# cut after its route, on a scratch folder that reads the ECO's database.
LEAVES_BAD_DIR ?= build/leaves-bad
.PHONY: leaves-bad-case
leaves-bad-case: $(RESULTS)/5_3_eco.odb
	@rm -rf $(LEAVES_BAD_DIR) && mkdir -p $(LEAVES_BAD_DIR)/results $(LEAVES_BAD_DIR)/logs
	@ln -s $(abspath $(RESULTS)/5_3_eco.odb) $(abspath $(RESULTS)/5_3_eco.spef) $(LEAVES_BAD_DIR)/results/
	@if FLOW_DIR=$(LEAVES_BAD_DIR) CASE=tests/cases/metal_change_cut_strap.tcl \
	    $(ROUTER) flow/clock_leaves.tcl > $(LEAVES_BAD_DIR)/logs/leaves.log 2>&1; then \
	  echo "the leaves stage passed a cut strap"; exit 1; \
	fi; \
	grep -E "^Case|^Leaves: applying|^Error" $(LEAVES_BAD_DIR)/logs/leaves.log; \
	grep -q "wires changed outside the touched nets: VDD" $(LEAVES_BAD_DIR)/logs/leaves.log || \
	  { echo "the leaves stage stopped without the finding"; exit 1; }; \
	echo "the leaves stage stops on a cut strap, as it must"

$(RESULTS)/5_3_trim.odb: $(call stage,5_3_trim,$(RESULTS)/5_3_trim.odb,flow/clock_trim.tcl $(LOAD) $(RESULTS)/5_3_leaves.odb $(RESULTS)/5_3_leaves.spef)
	$(call stage_begin,5_3_trim)
	$(OPENROAD) -log $(LOGS)/5_3_trim.log flow/clock_trim.tcl
	CHECK=hold $(OPENROAD) -log $(LOGS)/5_3_trim_hold.log flow/clock_trim.tcl
	$(call stage_done,5_3_trim)

$(RESULTS)/5_4_hold.odb: $(call stage,5_4_hold,$(RESULTS)/5_4_hold.odb,flow/port_hold.tcl $(LOAD) $(RESULTS)/5_3_trim.odb $(RESULTS)/5_3_leaves.spef)
	$(call stage_begin,5_4_hold)
	$(OPENROAD) -log $(LOGS)/5_4_hold.log flow/port_hold.tcl
	CHECK=setup $(OPENROAD) -log $(LOGS)/5_4_hold_setup.log flow/port_hold.tcl
	CHECK=hold $(OPENROAD) -log $(LOGS)/5_4_hold_check.log flow/port_hold.tcl
	$(call stage_done,5_4_hold)

FINAL_INPUT := $(if $(filter 1,$(ECO)),5_4_hold,5_2_route)
FINAL_OUTPUTS := $(addprefix $(RESULTS)/,final.odb 6_final.def final.v final_power.v)
$(FINAL_OUTPUTS) &: $(call stage,final,$(FINAL_OUTPUTS),flow/final.tcl $(LOAD) $(RESULTS)/$(FINAL_INPUT).odb,$(FINAL_INPUT))
	$(call stage_begin,final)
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl
	$(call stage_done,final)

# The platform's stream script merges the cell layouts into the routed DEF. The kit has no layout for
# the SRAM macros, which stay empty cells.
$(RESULTS)/final.gds: $(call stage,final_gds,$(RESULTS)/final.gds,flow/config.mk $(RESULTS)/6_final.def,$(FLOW_HOME))
	$(call stage_begin,final_gds)
	$(ORFS) $(FLOW_DIR)/objects/klayout.lyt
	$(ORFS) do-gds-merged
	cp $(RESULTS)/6_1_merged.gds $@
	$(call stage_done,final_gds)

# ---------------------------------------------------------------------------------------------
# checks

# CI: the flow through global placement, its own checks, the floorplan check and signoff's early run.
# The checks are independent, so that make -j can run them side by side; each takes one thread.
# The early run reads the scan stage's placed database, so that it runs beside global placement. That
# stage only adds, removes and resizes buffers and gates, and the early run's audits come out the same
# on both databases. The mode checks catch a constraint whose object the repair removed.
CHECK_OPENROAD := openroad -no_init -threads 1 -exit
EARLY_JOBS ?= $(NUM_CORES)
CI_MODE_CHECKS := ci-checks-full ci-checks-low ci-checks-shift
.PHONY: $(CI_MODE_CHECKS) ci-floorplan ci-early

ci-flow: ci-early $(CI_MODE_CHECKS) ci-floorplan

$(CI_MODE_CHECKS): ci-checks-%: $(RESULTS)/4_1_global.odb
	MODE=$* STAGE_DB=$< $(CHECK_OPENROAD) -log $(LOGS)/ci_checks_$*.log flow/ci_checks.tcl

ci-floorplan: $(RESULTS)/4_1_global.odb
	STAGE_DB=$< $(CHECK_OPENROAD) tests/check_floorplan.tcl

ci-early: $(RESULTS)/3_scan.odb
	signoff run signoff/sqf.toml -j $(EARLY_JOBS) --early $< --out build/signoff-early

check-floorplan: $(RESULTS)/4_place.odb
	$(if $(CASE),CASE=$(CASE)) STAGE_DB=$(RESULTS)/4_place.odb $(OPENROAD) tests/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------------------------
# continuous integration and models

.PHONY: ci ci-signoff ci-check-bad-case image

# The test command runs its two parts side by side: signoff's checks of the RTL and bench with four
# jobs, and the flow with two threads. The early run takes nine jobs beside global placement, and after
# it the flow's six checks run side by side, one thread each. The flow part takes the longer.
# The flow's stages write the same databases at one, two, four and eleven threads, and they spend most
# of their time on one thread, so more threads only load the machine.
# Nine jobs start all nine timing sessions of the early run at once. Its audits wait for the last.
CI_SIGNOFF_JOBS := 4
CI_FLOW_THREADS := 2
CI_FLOW_JOBS := 7
CI_EARLY_JOBS := 9
ci:
	@mkdir -p build
	@echo "ci: signoff part in build/ci-signoff.log, flow part below"
	@status=0; \
	$(MAKE) --no-print-directory ci-signoff NUM_CORES=$(CI_SIGNOFF_JOBS) > build/ci-signoff.log 2>&1 & signoff=$$!; \
	if $(MAKE) --no-print-directory -j $(CI_FLOW_JOBS) --output-sync=target ci-flow ci-check-bad-case doc-figures-bad-case ci-spares \
	    mux-powerup mux-powerup-bad-case mux-powerup-r22-case \
	    NUM_CORES=$(CI_FLOW_THREADS) EARLY_JOBS=$(CI_EARLY_JOBS); then \
	  echo "ci: flow part passed"; \
	else \
	  echo "ci: flow part FAILED"; status=1; \
	fi; \
	wait $$signoff && part=passed || { part=FAILED; status=1; }; \
	cat build/ci-signoff.log; \
	echo "ci: signoff part $$part"; \
	exit $$status

ci-signoff:
	signoff run signoff/sqf.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The floorplan check must fail on its deliberate bad case, and for a reason that it reports.
ci-check-bad-case: $(RESULTS)/4_1_global.odb
	@if CASE=tests/cases/bad_floorplan.tcl STAGE_DB=$(RESULTS)/4_1_global.odb \
	    $(CHECK_OPENROAD) tests/check_floorplan.tcl > $(LOGS)/check_bad_case.log 2>&1; then \
	  echo "check-floorplan passed its bad case"; exit 1; \
	fi; \
	grep -E "^Check|FAIL" $(LOGS)/check_bad_case.log | tail -n 8; \
	grep -q "^FAIL: " $(LOGS)/check_bad_case.log || { echo "check-floorplan stopped on its bad case without a finding"; exit 1; }; \
	echo "check-floorplan fails on its bad case, as it must"

# layout pictures of the placed and the final design
image: $(RESULTS)/4_place.odb
	STAGE_DB=$< IMAGE=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl

image-final: $(RESULTS)/final.odb
	STAGE_DB=$< IMAGE=$(REPORTS)/final.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl

# a map of the units on a database, the placed one unless UNIT_DB names another
UNIT_DB ?= $(RESULTS)/4_place.odb
.PHONY: unit-map
unit-map: $(UNIT_DB) flow/unit_map.tcl flow/unit_map.py
	STAGE_DB=$(UNIT_DB) OUTLINES=$(REPORTS)/unit_outlines.txt openroad -no_init -exit flow/unit_map.tcl
	python3 flow/unit_map.py $(REPORTS)/unit_outlines.txt $(REPORTS)/units.svg \
	  "$(notdir $(UNIT_DB)): 1.08 um bins in the colour of the unit with the most cell area"

# ---------------------------------------------------------------------------------------------
# sign-off: the command on the final layout, then the project's own checks and their bad cases

.PHONY: signoff signoff-command own-checks check-final

# The command and the own checks run side by side; the command's jobs are independent checks, so
# their number changes only the time, not a result. Ten jobs and the own checks' four threads fill
# the machine's 15 cores; in r4's run a job took at most 2 GB, so the 47 GB hold them. Nothing else
# may run beside: a detailed route beside other runs was stopped by the kernel for want of memory.
SIGNOFF_JOBS := 10
signoff: $(RESULTS)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-command & command=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$command || status=1; \
	exit $$status

# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed after a change that moves
# them; without it the record check compares the run with that file.
RECORD ?= 0
signoff-command: $(RESULTS)/final.gds
	signoff run signoff/sqf.toml -j $(SIGNOFF_JOBS) --out build/signoff $(if $(filter 1,$(RECORD)),--record)

# Each own check runs even when one before it failed, and the summary lists them all.
OWN_CHECKS := check-final clock-report scan-shift reset-check spare-report ci-check-bad-case clock-report-bad-case \
  sims-bad-cases spare-report-bad-case mux-powerup mux-powerup-bad-case mux-powerup-r22-case
own-checks: $(RESULTS)/final.odb
	@mkdir -p build/checks
	@rm -f build/checks/summary.txt
	@for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check CLOCK_DB=$(RESULTS)/final.odb DB=$(RESULTS)/final.odb \
	      > build/checks/$$check.log 2>&1; then \
	    echo "PASS $$check" >> build/checks/summary.txt; \
	  else \
	    echo "FAIL $$check (build/checks/$$check.log)" >> build/checks/summary.txt; \
	  fi; \
	done
	@cat build/checks/summary.txt
	@! grep -q ^FAIL build/checks/summary.txt

# floorplan, utilization, threshold voltage and scan targets on the final database
check-final: $(RESULTS)/final.odb
	ROUTED=1 STAGE_DB=$< $(OPENROAD) tests/check_floorplan.tcl

include model/model.mk
include model/mux.mk
include flow/clocks.mk
include flow/handoff.mk
include tests/sims.mk
include tests/switch.mk
include doc/figures.mk
include flow/spares.mk
include flow/traces.mk
include flow/change.mk
