# ==========================================================================
# power.mk  Power breakdown of the sign-off workload
# ==========================================================================

SIGNOFF_DIR     ?= $(BUILD)/signoff/$(CONFIG)
POWER_DB        ?= $(FLOW_DIR)/6_final.odb
POWER_STEM      ?= $(FLOW_DIR)/power_breakdown
POWER_REPORT    ?= $(FLOW_DIR)/reports/power_breakdown.txt
POWER_BREAKDOWN := $(PYTHON) $(FLOW_SCRIPTS)/power_breakdown.py

.PHONY: power-breakdown power-breakdown-950 test-power-breakdown

power-breakdown test-power-breakdown: NUM_CORES = $(CHECK_THREADS)

# The cell groups, trees and hold cells are read from the checkpoint into a
# table, which is then set against the sign-off run's power, activity and
# figures. The checkpoint and the sign-off run are read, never built.
# (stem of the table and its log, report)
define power_structure
@mkdir -p $(dir $(1)) $(dir $(2))
@rm -f $(1).tsv $(2)
@test -f $(POWER_DB) || { echo "power_breakdown: FAILED ($(POWER_DB) is missing)" | tee $(2); exit 1; }
@INPUT_DB=$(POWER_DB) OUTPUT_TABLE=$(1).tsv $(OPENROAD) $(FLOW_SCRIPTS)/power_breakdown.tcl >$(1).log 2>&1 \
  || { grep -v STA-1212 $(1).log | tail -8; echo "power_breakdown: FAILED (checkpoint not read)" | tee $(2); exit 1; }
endef

# A run that stops without its verdict line counts as a failure
power-breakdown:
	$(call power_structure,$(POWER_STEM),$(POWER_REPORT))
	@log=$(POWER_STEM).log; \
	$(POWER_BREAKDOWN) --structure $(POWER_STEM).tsv --signoff $(SIGNOFF_DIR) \
	  --report $(POWER_REPORT) >>$$log 2>&1; status=$$?; \
	if grep -q "^power_breakdown: \(PASSED\|FAILED\)" $$log; then \
	  grep "^power_breakdown: \(FAIL\|PASSED\)" $$log; \
	else \
	  tail -8 $$log; echo "power_breakdown: FAILED (no verdict)" | tee -a $(POWER_REPORT); \
	fi; \
	[ $$status -eq 0 ] && grep -q "^power_breakdown: PASSED" $$log

# The 950 MHz grade's workload, from its own sign-off run
power-breakdown-950:
	@$(MAKE) --no-print-directory power-breakdown SIGNOFF_DIR=$(BUILD)/signoff/$(CONFIG)-950 \
	  POWER_STEM=$(FLOW_DIR)/power_breakdown_950 POWER_REPORT=$(FLOW_DIR)/reports/power_breakdown_950.txt

# Each case edits a copy of the sign-off run's power files into a known bad
# one. The breakdown must fail on it, with the message that the case names.
POWER_CASES    := $(wildcard tests/cases/power_*)
POWER_CASE_DIR := $(FLOW_DIR)/cases

test-power-breakdown:
	@test -n "$(POWER_CASES)" || { echo "no cases for power_breakdown"; exit 1; }
	$(call power_structure,$(POWER_CASE_DIR)/power_breakdown,$(POWER_CASE_DIR)/power_breakdown.txt)
	@for case in $(POWER_CASES); do \
	  name=$$(basename $$case); work=$(POWER_CASE_DIR)/$$name; log=$$work.log; \
	  rm -rf $$work; mkdir -p $$work; \
	  $(PYTHON) $$case/mutate.py $(SIGNOFF_DIR) $$work >$$log.mutate 2>&1 || { cat $$log.mutate; exit 1; }; \
	  if $(POWER_BREAKDOWN) --structure $(POWER_CASE_DIR)/power_breakdown.tsv --signoff $$work \
	     --report $$work/report.txt >$$log 2>&1; then \
	    echo "$$name: check passed a bad sign-off run"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: check failed for another reason"; tail -8 $$log; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep "^power_breakdown: FAILED" $$log; \
	done
