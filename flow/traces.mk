# Clock and hold traces on named databases

# Each database and SPEF can be named on the command line or in the environment, so that the same
# traces run on another run's build. The targets name no database as a prerequisite, because make
# would then rebuild a stage to reach it; each script fails when a file is missing.
TRACE_DIR ?= build/traces

.PHONY: forwarded-clock tree-offset

# Forwarded clocks against the clk_core register arrival, at SS and then at FF against the same
# reference register, as the hand-off's port tables take it. The SPEF is the ECO's extraction,
# whose wires the final database keeps.
FORWARDED_DB ?= $(RESULTS)/final.odb
FORWARDED_SPEF ?= $(RESULTS)/5_3_eco.spef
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
