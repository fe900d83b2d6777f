# Scan shift and reset simulations

FLOW_HOME ?= /opt/orfs/flow
DB ?= build/flow/results/final.odb
SIMS_DIR ?= build/sims
SIMS_STAGE := $(SIMS_DIR)/$(basename $(notdir $(DB)))
SIMS_MODELS := $(SIMS_DIR)/models
IVERILOG := iverilog -g2012
SIMS_OPENROAD := openroad -no_init -threads 1 -exit

.PHONY: scan-shift reset-check reset-check-rtl reset-check-netlist sims-bad-cases bank-stress

# kit models
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(KIT_VERILOG)/stdcell/asap7sc7p5t_$(group).v)
KIT_RAMS := fakeram_256x64 fakeram7_256x34 fakeram_32x46
SIMS_CELLS := $(SIMS_MODELS)/asap7_cells.v
SIMS_RAMS := $(foreach ram,$(KIT_RAMS),$(SIMS_MODELS)/$(ram).v)
SIMS_MACROS := $(SIMS_RAMS) $(sort $(wildcard model/macros/*.v))
RTL_FILES := rtl/sqf_pkg.sv $(filter-out rtl/sqf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Stop with a message when a tool or an input is missing. The benches need Icarus 13.
sims_require_tools = for tool in $(1); do \
	  command -v $$tool > /dev/null || { echo "sims: $$tool is not on PATH"; exit 1; }; \
	done; \
	iverilog -V 2>&1 | grep -q 'version 1[3-9]' || { echo "sims: iverilog is not Icarus 13 or later"; exit 1; }
sims_require_files = for file in $(1); do \
	  test -r $$file || { echo "sims: cannot read $$file"; exit 1; }; \
	done

# The kit models exist for RVT only, so L and SL copies are made by renaming. Register outputs get
# 20 ps of delay, because zero-delay buffers in a clock tree otherwise let a register capture the
# value that its neighbour launched on the same edge. The runs are zero-delay, so the timing checks
# and the gates that only feed them are dropped, and the checks' delayed copies of the inputs are
# replaced by the inputs, to save run time.
$(SIMS_CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	@echo "sims: cell models for R, L and SL"
	@for vt in R L SL; do \
	  sed -e '/^\s*specify/,/endspecify/d' \
	    -e '/Additional timing wires/,/endmodule/{/endmodule/!d}' \
	    -e 's/\bdelayed_\([A-Z]\+\)\b/\1/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
	    -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ || exit 1; \
	done > $@.tmp
	@test $$(grep -c 'buf #0.02 (Q' $@.tmp) -eq 69 || { echo "sims: register outputs in the kit models have changed"; exit 1; }
	@mv $@.tmp $@

# Icarus cannot parse the fakeram specify blocks, so they are dropped, and so is the warning that the
# models print at every edge with an unknown address. The kit models also OR the write data into the
# word, which leaves every swept row unknown; the copies write the word.
$(SIMS_MODELS)/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	@echo "sims: model of $*"
	@sed -e '/^\s*specify/,/endspecify/d' -e '/\$$display("warning/d' \
	  -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@.tmp
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp || { echo "sims: write statement not found in $<"; exit 1; }
	@mv $@.tmp $@

# ---------------------------------------------------------------------------------------------
# scan shift through every chain in SHIFT mode

scan-shift: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_tools,openroad iverilog vvp)
	@$(call sims_require_files,$(DB) tests/scan_chains.tcl tests/scan_shift_tb.sv)
	@mkdir -p $(SIMS_STAGE)
	@echo "scan-shift: tracing chains and writing the netlist of $(DB)"
	@STAGE_DB=$(DB) CHAINS=$(SIMS_STAGE)/chains.txt NETLIST=$(SIMS_STAGE)/sqf.v CASE= \
	  $(SIMS_OPENROAD) -log $(SIMS_STAGE)/chains.log tests/scan_chains.tcl > /dev/null \
	  || { tail -n 20 $(SIMS_STAGE)/chains.log; echo "scan-shift: FAIL, chains not traced"; exit 1; }
	@grep '^Chains:' $(SIMS_STAGE)/chains.log
	@echo "scan-shift: compiling"
	@$(IVERILOG) -o $(SIMS_STAGE)/scan_shift.vvp -s scan_shift_tb tests/scan_shift_tb.sv \
	  $(SIMS_STAGE)/sqf.v $(SIMS_MACROS) $(SIMS_CELLS) > $(SIMS_STAGE)/scan_compile.log 2>&1 \
	  || { grep -v 'constant selects\|ifnone' $(SIMS_STAGE)/scan_compile.log | head -n 20; echo "scan-shift: FAIL, compile"; exit 1; }
	@echo "scan-shift: simulating"
	@rm -f $(SIMS_STAGE)/scan_shift.log
	@vvp -n -l $(SIMS_STAGE)/scan_shift.log $(SIMS_STAGE)/scan_shift.vvp +chains=$(SIMS_STAGE)/chains.txt || true
	@grep -q '^SCAN SHIFT PASS' $(SIMS_STAGE)/scan_shift.log || { echo "scan-shift: FAIL"; exit 1; }

# ---------------------------------------------------------------------------------------------
# four-state reset check in FULL, on the RTL and on the netlist of the database

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_tools,iverilog vvp)
	@$(call sims_require_files,$(RTL_FILES) tests/reset_check_tb.sv)
	@mkdir -p $(SIMS_DIR)/rtl
	@echo "reset-check: compiling the RTL"
	@$(IVERILOG) -o $(SIMS_DIR)/rtl/reset_check.vvp -s reset_check_tb tests/reset_check_tb.sv \
	  $(RTL_FILES) $(SIMS_MACROS) $(SIMS_CELLS) > $(SIMS_DIR)/rtl/reset_compile.log 2>&1 \
	  || { grep -v 'constant selects\|ifnone' $(SIMS_DIR)/rtl/reset_compile.log | head -n 20; echo "reset-check: FAIL, compile"; exit 1; }
	@echo "reset-check: simulating the RTL"
	@rm -f $(SIMS_DIR)/rtl/reset_check.log
	@vvp -n -l $(SIMS_DIR)/rtl/reset_check.log $(SIMS_DIR)/rtl/reset_check.vvp +label=rtl || true
	@grep -q '^RESET CHECK PASS' $(SIMS_DIR)/rtl/reset_check.log || { echo "reset-check: FAIL on the RTL"; exit 1; }

reset-check-netlist: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_tools,openroad iverilog vvp)
	@$(call sims_require_files,$(DB) tests/scan_chains.tcl tests/reset_check_tb.sv)
	@mkdir -p $(SIMS_STAGE)/reset
	@echo "reset-check: writing the netlist of $(DB)"
	@STAGE_DB=$(DB) CHAINS=$(SIMS_STAGE)/reset/chains.txt NETLIST=$(SIMS_STAGE)/reset/sqf.v CASE= \
	  $(SIMS_OPENROAD) -log $(SIMS_STAGE)/reset/chains.log tests/scan_chains.tcl > /dev/null \
	  || { tail -n 20 $(SIMS_STAGE)/reset/chains.log; echo "reset-check: FAIL, netlist not written"; exit 1; }
	@echo "reset-check: compiling the netlist"
	@$(IVERILOG) -o $(SIMS_STAGE)/reset/reset_check.vvp -s reset_check_tb tests/reset_check_tb.sv \
	  $(SIMS_STAGE)/reset/sqf.v $(SIMS_MACROS) $(SIMS_CELLS) > $(SIMS_STAGE)/reset/reset_compile.log 2>&1 \
	  || { grep -v 'constant selects\|ifnone' $(SIMS_STAGE)/reset/reset_compile.log | head -n 20; echo "reset-check: FAIL, compile"; exit 1; }
	@echo "reset-check: simulating the netlist"
	@rm -f $(SIMS_STAGE)/reset/reset_check.log
	@vvp -n -l $(SIMS_STAGE)/reset/reset_check.log $(SIMS_STAGE)/reset/reset_check.vvp +label=$(notdir $(DB)) || true
	@grep -q '^RESET CHECK PASS' $(SIMS_STAGE)/reset/reset_check.log || { echo "reset-check: FAIL on the netlist"; exit 1; }

# ---------------------------------------------------------------------------------------------
# arbiter bank update queue at the flag event rate limit (Verilator)

BANK_STRESS := $(SIMS_DIR)/bank_stress
BANK_STRESS_RTL := rtl/sqf_pkg.sv rtl/sqf_arbiter_bank.sv rtl/sqf_ram_flags.sv
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -O1 -j 3 --top-module arbiter_bank_stress_tb -o stress

# build and run the stress bench on $(1), the folder that holds rtl/, into $(2)
bank_stress_run = $(VERILATE) --Mdir $(2)/obj $(addprefix $(1)/,$(BANK_STRESS_RTL)) \
	  $(SIMS_MODELS)/fakeram_32x46.v tests/arbiter_bank_stress_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; echo "bank-stress: FAIL, build"; exit 1; }; \
	$(2)/obj/stress > $(2)/stress.log 2>&1 || true

bank-stress: $(SIMS_MODELS)/fakeram_32x46.v
	@command -v verilator > /dev/null || { echo "bank-stress: verilator is not on PATH"; exit 1; }
	@rm -rf $(BANK_STRESS) && mkdir -p $(BANK_STRESS)
	@echo "bank-stress: building and running"
	@$(call bank_stress_run,.,$(BANK_STRESS))
	@grep -E '^stress:|^STRESS|Assertion' $(BANK_STRESS)/stress.log || true
	@grep -q '^STRESS PASS' $(BANK_STRESS)/stress.log || { echo "bank-stress: FAIL"; exit 1; }

# ---------------------------------------------------------------------------------------------
# Each check must fail on its deliberate fault, and for the reason that the fault gives.

SIMS_BAD := $(SIMS_DIR)/bad_cases

sims-bad-cases: $(SIMS_CELLS) $(SIMS_MACROS)
	@$(call sims_require_tools,openroad iverilog vvp patch verilator)
	@$(call sims_require_files,$(DB) tests/cases/scan_short_chain.tcl tests/cases/reset_check_pready_no_reset.patch \
	  tests/cases/arbiter_queue_two_entries.patch)
	@rm -rf $(SIMS_BAD) && mkdir -p $(SIMS_BAD)/scan $(SIMS_BAD)/rtl $(SIMS_BAD)/queue

	@echo "sims-bad-cases: scan shift with chain 3 shortened"
	@STAGE_DB=$(DB) CHAINS=$(SIMS_BAD)/scan/chains.txt NETLIST=$(SIMS_BAD)/scan/sqf.v \
	  CASE=tests/cases/scan_short_chain.tcl \
	  $(SIMS_OPENROAD) -log $(SIMS_BAD)/scan/chains.log tests/scan_chains.tcl > /dev/null \
	  || { tail -n 20 $(SIMS_BAD)/scan/chains.log; echo "sims-bad-cases: FAIL, chains not traced"; exit 1; }
	@grep '^Case:' $(SIMS_BAD)/scan/chains.log || true
	@echo "sims-bad-cases: compiling and simulating"
	@$(IVERILOG) -o $(SIMS_BAD)/scan/scan_shift.vvp -s scan_shift_tb tests/scan_shift_tb.sv \
	  $(SIMS_BAD)/scan/sqf.v $(SIMS_MACROS) $(SIMS_CELLS) > $(SIMS_BAD)/scan/compile.log 2>&1 \
	  || { grep -v 'constant selects\|ifnone' $(SIMS_BAD)/scan/compile.log | head -n 20; echo "sims-bad-cases: FAIL, compile"; exit 1; }
	@rm -f $(SIMS_BAD)/scan/scan_shift.log
	@vvp -n -l $(SIMS_BAD)/scan/scan_shift.log $(SIMS_BAD)/scan/scan_shift.vvp +chains=$(SIMS_BAD)/scan/chains.txt > /dev/null || true
	@grep -E '^Scan: +(chain|3 )|^SCAN SHIFT' $(SIMS_BAD)/scan/scan_shift.log || true
	@grep -q '^SCAN SHIFT FAIL: 1 of' $(SIMS_BAD)/scan/scan_shift.log \
	  && grep -qE '^Scan: +3 .* FAIL$$' $(SIMS_BAD)/scan/scan_shift.log \
	  || { echo "sims-bad-cases: FAIL, scan-shift did not fail on chain 3 alone"; exit 1; }
	@echo "sims-bad-cases: scan-shift fails on its bad case, as it must"

	@echo "sims-bad-cases: reset check on RTL with apb_pready not reset"
	@cp -r rtl $(SIMS_BAD)/rtl/
	@patch -s -d $(SIMS_BAD)/rtl -p1 < tests/cases/reset_check_pready_no_reset.patch \
	  || { echo "sims-bad-cases: FAIL, the patch does not apply"; exit 1; }
	@$(IVERILOG) -o $(SIMS_BAD)/rtl/reset_check.vvp -s reset_check_tb tests/reset_check_tb.sv \
	  $(addprefix $(SIMS_BAD)/rtl/,$(RTL_FILES)) $(SIMS_MACROS) $(SIMS_CELLS) > $(SIMS_BAD)/rtl/compile.log 2>&1 \
	  || { grep -v 'constant selects\|ifnone' $(SIMS_BAD)/rtl/compile.log | head -n 20; echo "sims-bad-cases: FAIL, compile"; exit 1; }
	@rm -f $(SIMS_BAD)/rtl/reset_check.log
	@vvp -n -l $(SIMS_BAD)/rtl/reset_check.log $(SIMS_BAD)/rtl/reset_check.vvp +label=bad-rtl > /dev/null || true
	@grep -E 'FAIL' $(SIMS_BAD)/rtl/reset_check.log || true
	@grep -q '^RESET CHECK FAIL' $(SIMS_BAD)/rtl/reset_check.log \
	  && grep -qE '^Reset: apb_pready .* FAIL$$' $(SIMS_BAD)/rtl/reset_check.log \
	  || { echo "sims-bad-cases: FAIL, reset-check did not find apb_pready unknown"; exit 1; }
	@echo "sims-bad-cases: reset-check fails on its bad case, as it must"

	@echo "sims-bad-cases: bank stress with the update queue cut to two entries"
	@cp -r rtl $(SIMS_BAD)/queue/
	@patch -s -d $(SIMS_BAD)/queue -p1 < tests/cases/arbiter_queue_two_entries.patch \
	  || { echo "sims-bad-cases: FAIL, the patch does not apply"; exit 1; }
	@$(call bank_stress_run,$(SIMS_BAD)/queue,$(SIMS_BAD)/queue)
	@grep -E '^STRESS|Assertion failed' $(SIMS_BAD)/queue/stress.log | head -n 2 || true
	@! grep -q '^STRESS PASS' $(SIMS_BAD)/queue/stress.log \
	  && grep -q 'Assertion failed in arbiter_bank_stress_tb.u_bank' $(SIMS_BAD)/queue/stress.log \
	  || { echo "sims-bad-cases: FAIL, bank-stress did not find the queue overflow"; exit 1; }
	@echo "sims-bad-cases: bank-stress fails on its bad case, as it must"

# ---------------------------------------------------------------------------------------------
# clock mux power-up from zeros, ones and random register states (Verilator)

MUX_POWERUP := $(SIMS_DIR)/mux_powerup
MUX_POWERUP_RTL := rtl/sqf_clock_reset.sv rtl/sqf_clock_gate.sv rtl/sqf_clock_or.sv rtl/sqf_clock_buffer.sv \
	rtl/sqf_synchronizer.sv
MUX_POWERUP_SEEDS ?= 500
MUX_POWERUP_SCENARIOS := late early either
VERILATE_MUX := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -O1 --x-initial unique --x-assign unique --top-module mux_powerup_tb -o mux_powerup

# Build the bench on $(1), the folder that holds rtl/, into $(2), and run each scenario (the bench's
# plusargs; late has none) from zeros, from ones and from MUX_POWERUP_SEEDS random states, the three
# scenarios side by side. $(2)/summary.txt gets one line a run, named scenario/start, and
# $(2)/errors.txt every error. tests/mux_cells.sv stands in for the kit's models of the mux's cells.
mux_powerup_run = $(VERILATE_MUX) --Mdir $(2)/obj tests/mux_powerup_tb.sv tests/mux_cells.sv \
	  $(addprefix $(1)/,$(MUX_POWERUP_RTL)) > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; echo "mux-powerup: FAIL, build"; exit 1; }; \
	rm -f $(2)/summary*.txt $(2)/errors*.txt; \
	for scenario in $(MUX_POWERUP_SCENARIOS); do \
	  case $$scenario in late) extra="";; *) extra="+$$scenario";; esac; \
	  for run in zeros ones $$(seq 1 $(MUX_POWERUP_SEEDS)); do \
	    case $$run in zeros) args="+verilator+rand+reset+0";; ones) args="+verilator+rand+reset+1";; \
	      *) args="+verilator+rand+reset+2 +verilator+seed+$$run";; esac; \
	    $(2)/obj/mux_powerup $$args $$extra > $(2)/run_$$scenario.log 2>&1 || true; \
	    result=$$(grep -m 1 -E '^MUX POWERUP (PASS|FAIL)' $(2)/run_$$scenario.log || echo "MUX POWERUP FAIL: no verdict"); \
	    first=$$(grep -m 1 '^MUX POWERUP ERROR' $(2)/run_$$scenario.log || true); \
	    echo "$$scenario/$$run: $$result $$first" >> $(2)/summary_$$scenario.txt; \
	    grep '^MUX POWERUP ERROR' $(2)/run_$$scenario.log | sed "s|^|$$scenario/$$run: |" >> $(2)/errors_$$scenario.txt || true; \
	  done & \
	done; wait; \
	cat $(addprefix $(2)/summary_,$(addsuffix .txt,$(MUX_POWERUP_SCENARIOS))) > $(2)/summary.txt; \
	cat $(2)/errors_*.txt > $(2)/errors.txt 2> /dev/null || true

.PHONY: mux-powerup mux-powerup-bad-case mux-powerup-r22-case

mux-powerup:
	@command -v verilator > /dev/null || { echo "mux-powerup: verilator is not on PATH"; exit 1; }
	@rm -rf $(MUX_POWERUP) && mkdir -p $(MUX_POWERUP)
	@echo "mux-powerup: building, then running $(MUX_POWERUP_SCENARIOS) from zeros, ones and $(MUX_POWERUP_SEEDS) random states each"
	@$(call mux_powerup_run,.,$(MUX_POWERUP))
	@runs=$$(wc -l < $(MUX_POWERUP)/summary.txt); fails=$$(grep -vc 'MUX POWERUP PASS' $(MUX_POWERUP)/summary.txt || true); \
	  grep -v 'MUX POWERUP PASS' $(MUX_POWERUP)/summary.txt | head -n 10; \
	  if [ "$$runs" -ne $$(( 3 * ($(MUX_POWERUP_SEEDS) + 2) )) ] || [ "$$fails" -ne 0 ]; then \
	    echo "mux-powerup: FAIL, $$fails of $$runs runs failed ($(MUX_POWERUP)/summary.txt)"; exit 1; \
	  fi; \
	  echo "mux-powerup: PASS, $$runs runs"

# The bench must fail on the earlier mux, whose acknowledge held a power-up one and whose leg A could
# pass clk_a while leg B drove clk_core: with clk_a starting soon after clk_b, it fails from ones
# and from random states, both legs passing pulses within 5.5 ns of each other.
MUX_POWERUP_BAD := $(SIMS_DIR)/mux_powerup_bad
mux-powerup-bad-case:
	@command -v verilator > /dev/null || { echo "mux-powerup-bad-case: verilator is not on PATH"; exit 1; }
	@$(call sims_require_files,tests/cases/mux_powerup_earlier_mux.patch)
	@rm -rf $(MUX_POWERUP_BAD) && mkdir -p $(MUX_POWERUP_BAD)
	@cp -r rtl $(MUX_POWERUP_BAD)/
	@patch -s -d $(MUX_POWERUP_BAD) -p1 < tests/cases/mux_powerup_earlier_mux.patch \
	  || { echo "mux-powerup-bad-case: FAIL, the patch does not apply"; exit 1; }
	@echo "mux-powerup-bad-case: building the earlier mux, then running"
	@$(call mux_powerup_run,$(MUX_POWERUP_BAD),$(MUX_POWERUP_BAD))
	@grep -v 'MUX POWERUP PASS' $(MUX_POWERUP_BAD)/summary.txt | head -n 4 || true
	@grep -q '^early/ones: MUX POWERUP FAIL' $(MUX_POWERUP_BAD)/summary.txt \
	  && grep -q 'early/[0-9]*: .*clk_core low for only' $(MUX_POWERUP_BAD)/errors.txt \
	  || { echo "mux-powerup-bad-case: FAIL, the bench did not find the earlier mux's faults from ones and from a random state"; exit 1; }
	@echo "mux-powerup-bad-case: the power-up bench fails on the earlier mux, as it must"

# The bench must fail on release 1.1's mux (r22), whose registers still held power-up values when
# clk_a started soon after clk_b: clk_core changes source with less than 5.5 ns low between.
MUX_POWERUP_R22 := $(SIMS_DIR)/mux_powerup_r22
mux-powerup-r22-case:
	@command -v verilator > /dev/null || { echo "mux-powerup-r22-case: verilator is not on PATH"; exit 1; }
	@$(call sims_require_files,tests/cases/mux_powerup_r22_mux.patch)
	@rm -rf $(MUX_POWERUP_R22) && mkdir -p $(MUX_POWERUP_R22)
	@cp -r rtl $(MUX_POWERUP_R22)/
	@patch -s -d $(MUX_POWERUP_R22) -p1 < tests/cases/mux_powerup_r22_mux.patch \
	  || { echo "mux-powerup-r22-case: FAIL, the patch does not apply"; exit 1; }
	@echo "mux-powerup-r22-case: building release 1.1's mux, then running"
	@$(call mux_powerup_run,$(MUX_POWERUP_R22),$(MUX_POWERUP_R22))
	@grep -v 'MUX POWERUP PASS' $(MUX_POWERUP_R22)/summary.txt | head -n 4 || true
	@grep -q 'early/[0-9a-z]*: .*clk_core low for only' $(MUX_POWERUP_R22)/errors.txt \
	  || { echo "mux-powerup-r22-case: FAIL, the bench did not find release 1.1's power-up fault"; exit 1; }
	@echo "mux-powerup-r22-case: the power-up bench fails on release 1.1's mux, as it must"
