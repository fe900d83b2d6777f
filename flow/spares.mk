# Spare-cell report

# The report compares a database's spares with those of the floorplan, where they were placed. Neither
# database is made here, so that the report can read a copy or a stage of another build.
SPARE_DB ?= $(RESULTS)/final.odb
SPARE_START ?= $(RESULTS)/2_floorplan.odb
SPARE_REPORTS := $(FLOW_DIR)/reports/spares
SPARE_CASES := tests/cases/spare_moved.tcl tests/cases/spare_removed.tcl tests/cases/spare_reach.tcl

.PHONY: spare-report spare-report-bad-case

spare-report: SHELL := /bin/bash
spare-report: flow/spare_report.tcl flow/spare_report.py
	@mkdir -p $(SPARE_REPORTS)
	SPARES_ONLY=1 STAGE_DB=$(SPARE_START) SPARE_DUMP=$(SPARE_REPORTS)/start.txt $(CHECK_OPENROAD) flow/spare_report.tcl
	STAGE_DB=$(SPARE_DB) SPARE_DUMP=$(SPARE_REPORTS)/$(notdir $(basename $(SPARE_DB))).txt $(CHECK_OPENROAD) flow/spare_report.tcl
	python3 flow/spare_report.py $(SPARE_REPORTS)/$(notdir $(basename $(SPARE_DB))).txt $(SPARE_REPORTS)/start.txt \
	  | tee $(SPARE_REPORTS)/$(notdir $(basename $(SPARE_DB)))_report.txt; exit $${PIPESTATUS[0]}

# Each bad case must fail the report with the finding that its first line names after "expect:".
spare-report-bad-case: SHELL := /bin/bash
spare-report-bad-case: $(SPARE_CASES)
	@mkdir -p $(SPARE_REPORTS)
	@SPARES_ONLY=1 STAGE_DB=$(SPARE_START) SPARE_DUMP=$(SPARE_REPORTS)/start.txt $(CHECK_OPENROAD) flow/spare_report.tcl > /dev/null
	@for case in $(SPARE_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  [ -n "$$expect" ] || { echo "$$case names no expected finding"; exit 1; }; \
	  CASE=$$case STAGE_DB=$(SPARE_DB) SPARE_DUMP=$(SPARE_REPORTS)/$$name.txt $(CHECK_OPENROAD) flow/spare_report.tcl > /dev/null || exit 1; \
	  reference=$$(grep -q '^# without the start database' $$case || echo $(SPARE_REPORTS)/start.txt); \
	  if python3 flow/spare_report.py $(SPARE_REPORTS)/$$name.txt $$reference > $(SPARE_REPORTS)/$$name.log; then \
	    echo "spare report passed its bad case $$name"; exit 1; \
	  fi; \
	  grep -q -- "$$expect" $(SPARE_REPORTS)/$$name.log || { echo "spare report failed $$name without the finding '$$expect'"; tail -5 $(SPARE_REPORTS)/$$name.log; exit 1; }; \
	  echo "spare report fails on $$name: $$(grep -m1 -- "$$expect" $(SPARE_REPORTS)/$$name.log)"; \
	done

# CI: the report and its bad cases on the globally placed database
.PHONY: ci-spares
ci-spares: $(RESULTS)/4_1_global.odb
	$(MAKE) --no-print-directory spare-report SPARE_DB=$<
	$(MAKE) --no-print-directory spare-report-bad-case SPARE_DB=$<
