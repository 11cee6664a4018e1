# ==========================================================================
# handoff.mk  Pin order, spare map, GDS XOR and worst paths
# ==========================================================================

# Every rule reads a finished database or GDS and never builds one.
# FLOW_DIR chooses the revision (build/pfu for A0, build/a1/pfu for A1),
# and OUTLINE the outline (build/pfu-c and build/a1-c/pfu when compact),
# and HANDOFF_DIR moves the outputs out of a build folder that must stay
# as it is.

HANDOFF_DB      ?= $(FLOW_DIR)/6_final.odb
HANDOFF_SPEF    ?= $(FLOW_DIR)/5_eco.spef
HANDOFF_DIR     ?= $(FLOW_DIR)/reports
HANDOFF_THREADS ?= 4
PYTHON_EXE      ?= python3

PIN_ORDER       ?= $(HANDOFF_DIR)/pin_order.tsv
SPARE_MAP       ?= $(HANDOFF_DIR)/spare_map.tsv
WORST_PATHS     ?= $(HANDOFF_DIR)/worst_paths.txt

.PHONY: pin-order spare-map worst-paths gds-xor test-gds-xor

pin-order spare-map worst-paths: NUM_CORES = $(HANDOFF_THREADS)

# (file)
define require_file
@test -f $(1) || { echo "$(1) is missing"; exit 1; }
endef

# --------------------------------------------------------------------------
# Pin order and spare map
# --------------------------------------------------------------------------

pin-order:
	$(call require_file,$(HANDOFF_DB))
	mkdir -p $(HANDOFF_DIR) $(dir $(PIN_ORDER))
	INPUT_DB=$(HANDOFF_DB) OUTPUT_PINS=$(PIN_ORDER) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/pin_order.tcl,$(HANDOFF_DIR)/pin_order.log)
	@grep "^pin_order:" $(HANDOFF_DIR)/pin_order.log

spare-map:
	$(call require_file,$(HANDOFF_DB))
	mkdir -p $(HANDOFF_DIR) $(dir $(SPARE_MAP))
	INPUT_DB=$(HANDOFF_DB) OUTPUT_SPARES=$(SPARE_MAP) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/spare_map.tcl,$(HANDOFF_DIR)/spare_map.log)
	@grep "^spare_map:" $(HANDOFF_DIR)/spare_map.log

# --------------------------------------------------------------------------
# Pin order of every committed list
# --------------------------------------------------------------------------

# Release 1.0's A0 list is the reference. Its first-outline copy is still
# the committed A0 list, which sign-off holds equal to each rebuild. Every
# list of both outlines and revisions must keep its order along each edge,
# its layers and shapes, and the pitch rule.
PIN_REFERENCE := doc/handoff/pfu_a0_pins.tsv
PIN_LISTS     := $(sort $(wildcard doc/handoff/*_pins.tsv doc/handoff/*/*_pins.tsv))
PIN_CHECK     := $(PYTHON_EXE) $(FLOW_SCRIPTS)/check_pin_order.py $(PIN_REFERENCE)

.PHONY: pin-order-check test-pin-order-check

pin-order-check:
	$(PIN_CHECK) $(PIN_LISTS)

# Each case edits a copy of the reference, which must then fail
test-pin-order-check:
	@mkdir -p $(BUILD)/pin_cases
	@for case in $(wildcard tests/cases/pins_*); do \
	  name=$$(basename $$case); bad=$(BUILD)/pin_cases/$$name.tsv; log=$(BUILD)/pin_cases/$$name.log; \
	  $(PYTHON_EXE) $$case/mutate.py $(PIN_REFERENCE) $$bad || exit 1; \
	  if $(PIN_CHECK) $$bad >$$log 2>&1; then echo "$$name: check passed a bad list"; exit 1; fi; \
	  grep -q -F -f $$case/expected.txt $$log || { echo "$$name: check failed for another reason"; cat $$log; exit 1; }; \
	  echo "$$name: rejected as expected"; grep FAIL $$log | head -1; \
	done

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

# One corner a session: setup at SS, then hold at FF
worst-paths:
	$(call require_file,$(HANDOFF_DB))
	$(call require_file,$(HANDOFF_SPEF))
	mkdir -p $(HANDOFF_DIR) $(dir $(WORST_PATHS))
	CHECK=setup INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) OUTPUT_REPORT=$(HANDOFF_DIR)/worst_paths_setup.txt \
	  $(call run_openroad,$(FLOW_SCRIPTS)/worst_paths.tcl,$(HANDOFF_DIR)/worst_paths_setup.log)
	CHECK=hold INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_SPEF) OUTPUT_REPORT=$(HANDOFF_DIR)/worst_paths_hold.txt \
	  $(call run_openroad,$(FLOW_SCRIPTS)/worst_paths.tcl,$(HANDOFF_DIR)/worst_paths_hold.log)
	{ cat $(HANDOFF_DIR)/worst_paths_setup.txt; echo; cat $(HANDOFF_DIR)/worst_paths_hold.txt; } >$(WORST_PATHS)
	@cat $(WORST_PATHS)

# --------------------------------------------------------------------------
# GDS XOR
# --------------------------------------------------------------------------

XOR_REFERENCE   ?= $(FLOW_DIR)/6_final.gds
XOR_REVISED     ?= $(FLOW_DIR)/6_final.gds
XOR_REPORT      ?= $(HANDOFF_DIR)/gds_xor.txt
XOR_CASE_DIR    ?= $(HANDOFF_DIR)/xor_cases
XOR_CASES       := $(wildcard tests/cases/xor_*)
GDS_XOR         := $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_xor.py --threads $(HANDOFF_THREADS) \
                   --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp

gds-xor:
	$(GDS_XOR) $(XOR_REFERENCE) $(XOR_REVISED) --report $(XOR_REPORT)

# The reference must pass against itself, with and without the cell by
# cell screen. Each case edits a copy of it. A case whose expected line
# says PASSED must pass, any other must fail, and the log must hold the
# expected line either way. A copy is removed once its case has passed.
test-gds-xor:
	$(call require_file,$(XOR_REFERENCE))
	@test -n "$(XOR_CASES)" || { echo "no cases for gds_xor"; exit 1; }
	@mkdir -p $(XOR_CASE_DIR)
	@for mode in screened flat; do \
	  log=$(XOR_CASE_DIR)/self_$$mode.log; start=$$(date +%s); \
	  option=$$([ $$mode = flat ] && echo --flat); \
	  if ! $(GDS_XOR) $(XOR_REFERENCE) $(XOR_REFERENCE) $$option >$$log 2>&1; then \
	    echo "self_$$mode: the reference failed against itself"; grep -v -e '^layer ' -e '^[0-9]*/[0-9]* ' -e '^$$' $$log | tail -3; exit 1; \
	  fi; \
	  echo "self_$$mode: passed in $$(( $$(date +%s) - start )) s"; grep "^gds_xor: \(PASSED\|FAILED\)" $$log; \
	done
	@for case in $(XOR_CASES); do \
	  name=$$(basename $$case); copy=$(XOR_CASE_DIR)/$$name.gds; log=$(XOR_CASE_DIR)/$$name.log; \
	  $(PYTHON_EXE) $$case/mutate.py $(XOR_REFERENCE) $$copy >$$log.mutate 2>&1 || { cat $$log.mutate; exit 1; }; \
	  if grep -q "PASSED" $$case/expected.txt; then wanted=0; else wanted=1; fi; \
	  start=$$(date +%s); \
	  $(GDS_XOR) $(XOR_REFERENCE) $$copy >$$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne $$wanted ]; then \
	    echo "$$name: XOR exit status $$status, expected $$wanted"; grep -v -e '^layer ' -e '^[0-9]*/[0-9]* ' -e '^$$' $$log | tail -3; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: XOR ended for another reason"; grep -v -e '^layer ' -e '^[0-9]*/[0-9]* ' -e '^$$' $$log | tail -3; exit 1; \
	  fi; \
	  rm -f $$copy; \
	  echo "$$name: as expected in $$seconds s"; grep "^gds_xor: \(PASSED\|FAILED\)" $$log; \
	done
