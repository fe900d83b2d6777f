# Clock and hold traces on named databases

# Each database and SPEF can be named on the command line or in the environment, so that the same
# traces run on another run's build. The targets name no database as a prerequisite, because make
# would then rebuild a stage to reach it; each script fails when a file is missing.
TRACE_DIR ?= build/traces

.PHONY: forwarded-clock tree-offset hold-corners

# Forwarded clocks against the clk_core register arrival, at SS and then at FF against the same
# reference register, as the hand-off's port tables take it. The SPEF is the leaves stage's
# extraction, whose wires the final database keeps.
FORWARDED_DB ?= $(RESULTS)/final.odb
FORWARDED_SPEF ?= $(RESULTS)/5_3_leaves.spef
forwarded-clock: flow/forwarded_clock.tcl
	@mkdir -p $(TRACE_DIR)
	STAGE_DB=$(FORWARDED_DB) SPEF=$(FORWARDED_SPEF) CORNER=SS OUT=$(TRACE_DIR)/forwarded_ss.txt \
	  $(OPENROAD) -log $(TRACE_DIR)/forwarded_ss.log flow/forwarded_clock.tcl
	reference="$$(sed -n 's/^reference register \([^,]*\),.*/\1/p' $(TRACE_DIR)/forwarded_ss.txt)"; \
	STAGE_DB=$(FORWARDED_DB) SPEF=$(FORWARDED_SPEF) CORNER=FF REFERENCE="$$reference" \
	  OUT=$(TRACE_DIR)/forwarded_ff.txt $(OPENROAD) -log $(TRACE_DIR)/forwarded_ff.log flow/forwarded_clock.tcl

# The entry gate's registers against the clk_core means, on the tree stage's estimate and on the
# routed wires, at SS, beside the offset that flow/cts.tcl aims them by.
TREE_DB ?= $(RESULTS)/5_1_cts.odb
ROUTED_DB ?= $(RESULTS)/5_3_eco.odb
ROUTED_SPEF ?= $(RESULTS)/5_3_eco.spef
tree-offset: flow/tree_offset.tcl
	@mkdir -p $(TRACE_DIR)
	STAGE_DB=$(TREE_DB) SPEF=placement OUT=$(TRACE_DIR)/tree_offset_estimated.txt \
	  $(OPENROAD) -log $(TRACE_DIR)/tree_offset_estimated.log flow/tree_offset.tcl
	STAGE_DB=$(ROUTED_DB) SPEF=$(ROUTED_SPEF) OUT=$(TRACE_DIR)/tree_offset_routed.txt \
	  ESTIMATED=$(TRACE_DIR)/tree_offset_estimated.txt \
	  $(OPENROAD) -log $(TRACE_DIR)/tree_offset_routed.log flow/tree_offset.tcl

# FF hold with FF alone and with SS and FF loaded as the ECO loads them, endpoint by endpoint, with
# the worst path to each of HOLD_ENDPOINTS and the nets of HOLD_NETS reported. HOLD_REPAIR=1 replays
# the ECO's repairs in the two-corner session first, on a database from before them (5_3_clock.odb
# and its SPEF).
HOLD_DB ?= $(RESULTS)/5_3_eco.odb
HOLD_SPEF ?= $(RESULTS)/5_3_eco.spef
HOLD_ENDPOINTS ?= u_tags/first_row[367]$$_DFFE_PP_/SI
HOLD_NETS ?=
HOLD_REPAIR ?= 0
hold-corners: flow/hold_corners.tcl
	@mkdir -p $(TRACE_DIR)
	STAGE_DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) CORNERS=FF OUT=$(TRACE_DIR)/hold_ff.txt \
	  ENDPOINTS='$(HOLD_ENDPOINTS)' NETS='$(HOLD_NETS)' \
	  $(OPENROAD) -log $(TRACE_DIR)/hold_ff.log flow/hold_corners.tcl
	STAGE_DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) CORNERS="SS FF" OUT=$(TRACE_DIR)/hold_ss_ff.txt \
	  OTHER=$(TRACE_DIR)/hold_ff.txt ENDPOINTS='$(HOLD_ENDPOINTS)' NETS='$(HOLD_NETS)' REPAIR=$(HOLD_REPAIR) \
	  $(OPENROAD) -log $(TRACE_DIR)/hold_ss_ff.log flow/hold_corners.tcl
