# FULL and LOW switch test on the RTL and on a netlist

# NETLIST names a functional netlist, such as the hand-off's build/handoff/sqf.v; without it the
# test runs on the RTL. SWITCH_NAME names the run's folder.
NETLIST ?=
SWITCH_NAME ?= $(if $(NETLIST),netlist,rtl)
SWITCH_SEED ?= 1
# Requests for LOW withdrawn in FULL, spread over the ten rounds. The bench's own run has 400; the RTL
# takes 20,000 in about 40 s, while a netlist runs hundreds of times slower and keeps the bench's count.
SWITCH_WITHDRAW ?= $(if $(NETLIST),400,20000)
SWITCH_DIR ?= build/switch
SWITCH_RUN := $(SWITCH_DIR)/$(SWITCH_NAME)
SWITCH_BENCH := tb/sqf_reference.sv tb/sqf_host.sv tb/sqf_command_processor.sv tb/sqf_apb_master.sv \
	tb/sqf_fabric_monitor.sv tb/sqf_tb.sv tb/sqf_switch_tb.sv
SWITCH_DESIGN := $(if $(NETLIST),rtl/sqf_pkg.sv $(NETLIST),$(RTL_FILES))
# A netlist's C++ is large: many small groups at -O1 keep each compile under 2 GB and its time short.
VERILATOR_SWITCH := verilator --binary --timing -j 3 --output-groups 48 -MAKEFLAGS "OPT_FAST=-O1" \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sqf_switch_tb -o switch

.PHONY: switch-test switch-test-bad-case switch-test-withdrawn-case

# Build with Verilator, as the bench is built for sign-off, then run ten switches at the FULL period.
switch-test: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_files,$(SWITCH_BENCH) $(SWITCH_DESIGN))
	@command -v verilator > /dev/null || { echo "switch-test: verilator is not on PATH"; exit 1; }
	@mkdir -p $(SWITCH_RUN)
	@echo "switch-test: building $(if $(NETLIST),the netlist $(NETLIST),the RTL)"
	@$(VERILATOR_SWITCH) $(if $(NETLIST),-DSWITCH_NETLIST) --Mdir $(SWITCH_RUN)/obj \
	  $(SWITCH_BENCH) $(SWITCH_DESIGN) $(SIMS_MACROS) $(SIMS_CELLS) > $(SWITCH_RUN)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SWITCH_RUN)/build.log; echo "switch-test: FAIL, build"; exit 1; }
	@echo "switch-test: simulating, seed $(SWITCH_SEED), $(SWITCH_WITHDRAW) withdrawn requests"
	@$(SWITCH_RUN)/obj/switch +test=switch +seed=$(SWITCH_SEED) +withdraw=$(SWITCH_WITHDRAW) +period_ns=1.111 \
	  > $(SWITCH_RUN)/switch.log 2>&1 || true
	@grep -E '^(SWITCH|BENCH|FIGURE|clock source|entries|withdrawn|test)' $(SWITCH_RUN)/switch.log
	@grep -q '^SWITCH TEST PASS' $(SWITCH_RUN)/switch.log || { echo "switch-test: FAIL ($(SWITCH_RUN)/switch.log)"; exit 1; }

# The test must fail on RTL whose leg B turns on without waiting for leg A to turn off. The bench
# finds leg B's first edge too soon after leg A's last one, and high phases that both legs hold.
SWITCH_BAD := $(SWITCH_DIR)/bad_case
switch-test-bad-case: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_files,$(SWITCH_BENCH) tests/cases/switch_leg_overlap.patch)
	@rm -rf $(SWITCH_BAD) && mkdir -p $(SWITCH_BAD)
	@cp -r rtl $(SWITCH_BAD)/
	@patch -s -d $(SWITCH_BAD) -p1 < tests/cases/switch_leg_overlap.patch \
	  || { echo "switch-test-bad-case: FAIL, the patch does not apply"; exit 1; }
	@echo "switch-test-bad-case: building the RTL with overlapping clock legs"
	@$(VERILATOR_SWITCH) --Mdir $(SWITCH_BAD)/obj $(SWITCH_BENCH) $(addprefix $(SWITCH_BAD)/,$(RTL_FILES)) \
	  $(SIMS_MACROS) $(SIMS_CELLS) > $(SWITCH_BAD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SWITCH_BAD)/build.log; echo "switch-test-bad-case: FAIL, build"; exit 1; }
	@$(SWITCH_BAD)/obj/switch +test=switch +seed=$(SWITCH_SEED) +period_ns=1.111 > $(SWITCH_BAD)/switch.log 2>&1 || true
	@grep -E '^(SWITCH|BENCH ERROR)' $(SWITCH_BAD)/switch.log || true
	@grep -q '^SWITCH TEST FAIL' $(SWITCH_BAD)/switch.log \
	  && grep -q '^BENCH ERROR .* changes to clk_b only' $(SWITCH_BAD)/switch.log \
	  || { echo "switch-test-bad-case: FAIL, the test did not find the overlapping legs"; exit 1; }
	@echo "switch-test-bad-case: the switch test fails on its bad case, as it must"

# The test must also fail on the earlier mux, whose leg A could start less than one clk_a period after
# leg B's last pulse when a request was lowered before its acknowledge. Its failure is a short phase.
SWITCH_WITHDRAWN := $(SWITCH_DIR)/withdrawn_case
switch-test-withdrawn-case: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_files,$(SWITCH_BENCH) tests/cases/switch_withdrawn_request.patch)
	@rm -rf $(SWITCH_WITHDRAWN) && mkdir -p $(SWITCH_WITHDRAWN)
	@cp -r rtl $(SWITCH_WITHDRAWN)/
	@patch -s -d $(SWITCH_WITHDRAWN) -p1 < tests/cases/switch_withdrawn_request.patch \
	  || { echo "switch-test-withdrawn-case: FAIL, the patch does not apply"; exit 1; }
	@echo "switch-test-withdrawn-case: building the RTL with the earlier clock mux"
	@$(VERILATOR_SWITCH) --Mdir $(SWITCH_WITHDRAWN)/obj $(SWITCH_BENCH) $(addprefix $(SWITCH_WITHDRAWN)/,$(RTL_FILES)) \
	  $(SIMS_MACROS) $(SIMS_CELLS) > $(SWITCH_WITHDRAWN)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SWITCH_WITHDRAWN)/build.log; echo "switch-test-withdrawn-case: FAIL, build"; exit 1; }
	@$(SWITCH_WITHDRAWN)/obj/switch +test=switch +seed=$(SWITCH_SEED) +period_ns=1.111 > $(SWITCH_WITHDRAWN)/switch.log 2>&1 || true
	@grep -E '^(SWITCH|BENCH ERROR .* phase)' $(SWITCH_WITHDRAWN)/switch.log || true
	@grep -q '^SWITCH TEST FAIL' $(SWITCH_WITHDRAWN)/switch.log \
	  && grep -q '^SWITCH: FAIL, a clk_core phase is shorter than 555 ps' $(SWITCH_WITHDRAWN)/switch.log \
	  || { echo "switch-test-withdrawn-case: FAIL, the test did not find a short clk_core phase"; exit 1; }
	@echo "switch-test-withdrawn-case: the switch test fails on the earlier mux, as it must"
