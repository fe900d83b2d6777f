# Hand-off views: netlist, LEF abstract, SPEF, constraints and timing models

HANDOFF_DB ?= $(RESULTS)/final.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := full low shift
HANDOFF_CORNERS := ss tt ff
PARASITICS ?= spef
HANDOFF := HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) PARASITICS=$(PARASITICS)

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sqf_$(mode).sdc)
HANDOFF_LIB := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sqf_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(if $(filter spef,$(PARASITICS)),$(HANDOFF_DIR)/sqf.spef)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/sqf.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB)
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/sqf.v $(HANDOFF_DIR)/sqf_power.v $(HANDOFF_DIR)/sqf.lef &: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=netlist $(HANDOFF) $(OPENROAD) -log $(HANDOFF_DIR)/logs/netlist.log flow/handoff.tcl

$(HANDOFF_DIR)/sqf.spef: $(HANDOFF_DB) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=spef $(HANDOFF) $(OPENROAD) -log $(HANDOFF_DIR)/logs/spef.log flow/handoff.tcl

# constraints of one mode, at the slow corner, where the reference pins are chosen
$(HANDOFF_DIR)/sqf_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) constraints/%.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=sdc MODE=$* $(HANDOFF) $(OPENROAD) -log $(HANDOFF_DIR)/logs/sdc_$*.log flow/handoff.tcl

# timing model of one mode at one corner, each in a session of its own
define handoff_model
$(HANDOFF_DIR)/sqf_$(1)_$(2).lib: $(HANDOFF_DIR)/sqf_$(1).sdc $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff.tcl
	VIEW=model MODE=$(1) CORNER=$(2) $$(HANDOFF) $$(OPENROAD) -log $(HANDOFF_DIR)/logs/model_$(1)_$(2).log flow/handoff.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))
