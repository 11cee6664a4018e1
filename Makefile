# ==========================================================================
# Makefile  Build, test and sign-off entry points of the pfu block
# ==========================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
RTL          := $(sort $(wildcard rtl/*.v))
SIM_MODELS   := $(sort $(wildcard macros/*.v tb/cells/*.v))
BENCH        := tb/pfu_tb.sv
BENCH_RUNS   := workload "random +seed=1" forwarding restage config handoff link core_reset hub_reset evict merge hash ring_hub_reset ring_resize
CORE_PERIOD  := 1.176

.PHONY: all test lint bench model proof signoff signoff-ci early clean

all: place

# --------------------------------------------------------------------------
# RTL lint and bench
# --------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl --top-module pfu $(RTL) $(SIM_MODELS)

$(BUILD)/bench/Vpfu_tb: $(RTL) $(SIM_MODELS) $(BENCH) $(wildcard tb/*.svh tb/data/*)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pfu_tb -Irtl -Itb \
	  --Mdir $(BUILD)/bench/obj -j 4 -o ../Vpfu_tb $(RTL) $(SIM_MODELS) $(BENCH) >$(BUILD)/bench/build.log 2>&1 \
	  || { tail -20 $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vpfu_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  set -- $$run; log=$(BUILD)/bench/$$1.log; \
	  $(BUILD)/bench/Vpfu_tb +test=$$run +period_ns=$(CORE_PERIOD) +verilator+quiet >$$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); echo "$$1: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# --------------------------------------------------------------------------
# Formal proof of the front_empty read
# --------------------------------------------------------------------------

PROOF_DIR := $(BUILD)/formal/front_empty

# The nopause task must end in a counterexample. Its expect option makes sby
# exit 0 on FAIL only, so a pass, an undecided result or a timeout stops make.
proof:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)/rtl
	cp tests/formal/front_empty/* $(PROOF_DIR)
	cp rtl/pfu_ingress.v rtl/pfu_core_regs.v rtl/pfu_walker.v rtl/pfu_table.v $(PROOF_DIR)/rtl
	cd $(PROOF_DIR) && patch -s -p0 <proof.patch && sby -j 4 front_empty.sby hold
	cd $(PROOF_DIR) && patch -s -o rtl/pfu_table_nopause.v rtl/pfu_table.v <nopause.patch && sby -j 4 front_empty.sby nopause

include tests/formal/formal.mk

# --------------------------------------------------------------------------
# Protocol models (outside CI)
# --------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi all

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------

-include flow/flow.mk

# --------------------------------------------------------------------------
# Revision A1 (patches applied to copies)
# --------------------------------------------------------------------------

-include $(sort $(wildcard eco/a1/*.mk))

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

signoff-ci:
	signoff run signoff/pfu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

# The 950 MHz grade's bench, at its own core clock
signoff-ci-950:
	signoff run signoff/pfu-950.toml --only design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-950

# --------------------------------------------------------------------------
# Whole sign-off of both outlines
# --------------------------------------------------------------------------

# The whole sign-off from a clean checkout: the shared synthesis, A1 netlist
# and A1 bench, then each outline side by side, each at its own pinned
# thread count. An outline runs every stage of A0 to GDS, the A1 ECO on its
# routed database, the hand-off views and files of both revisions, the
# command on its four configurations two at a time, and the project's own
# scripts on its databases. The outlines take turns for their sign-off runs,
# so that no more than two run at once: four at once (both outlines) ran out
# of the machine's 48 GB and one was killed. The shared scripts run last.
# Every part runs, and the target fails if any part failed.
OUTLINE_CHECKS  := check-floorplan spare-coverage scan-check xprop-check clock-check vt-check layer-check \
                   utilization-check victim-paths test-victim-paths test-a1-eco-cells gds-xor test-gds-xor \
                   power-breakdown power-breakdown-950 test-power-breakdown test-a1-map-nets
SHARED_CHECKS   := test-a1-bench proof proof-config-apply pin-order-check test-pin-order-check
SIGNOFF_THREADS ?= 4
SIGNOFF_CONFIGS := $(CONFIG) $(CONFIG)-950 $(CONFIG)-a1 $(CONFIG)-a1-950

.PHONY: signoff-outline signoff-handoff signoff-configs $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff: synth a1-synth a1-tb
	@failed=""; \
	for outline in first compact; do \
	  $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline >$(BUILD)/signoff-$$outline.log 2>&1 & \
	  eval pid_$$outline=$$!; \
	done; \
	for outline in first compact; do \
	  eval pid=\$$pid_$$outline; \
	  wait $$pid || failed="$$failed $$outline:"; \
	  grep "^make signoff-outline\|SIGNOFF \|^=== " $(BUILD)/signoff-$$outline.log; \
	  grep -q "^make signoff-outline: every part passed" $(BUILD)/signoff-$$outline.log \
	    || failed="$$failed $$(grep '^make signoff-outline: failed' $(BUILD)/signoff-$$outline.log | cut -d: -f3)"; \
	done; \
	for check in $(SHARED_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-handoff:
	$(MAKE) --no-print-directory pin-order spare-map
	$(MAKE) --no-print-directory pin-order spare-map HANDOFF_DB=$(A1_FLOW_DIR)/6_final.odb \
	  HANDOFF_DIR=$(A1_FLOW_DIR)/reports

# One sign-off run, its log beside the folder that the run empties
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$* >$(BUILD)/signoff/$*.log 2>&1; \
	status=$$?; echo "$*: $$(tail -1 $(BUILD)/signoff/$*.log)"; exit $$status

signoff-configs:
	@failed=""; \
	$(MAKE) --no-print-directory -j 2 -k signoff-run-$(CONFIG) signoff-run-$(CONFIG)-950 || failed="$$failed a0"; \
	$(MAKE) --no-print-directory -j 2 -k signoff-run-$(CONFIG)-a1 signoff-run-$(CONFIG)-a1-950 || failed="$$failed a1"; \
	[ -z "$$failed" ]

signoff-outline: views a1-eco a1-views
	@failed=""; \
	echo "=== handoff"; $(MAKE) --no-print-directory signoff-handoff || failed="$$failed handoff"; \
	echo "=== signoff"; flock $(BUILD)/signoff-configs.lock $(MAKE) --no-print-directory signoff-configs \
	  || failed="$$failed signoff"; \
	for check in $(OUTLINE_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(FLOW_DIR)/6_final.odb XPROP_DB=$(FLOW_DIR)/6_final.odb \
	    SIGNOFF_DIR=$(BUILD)/signoff/$(CONFIG) A1_MAP_OLD=$(FLOW_DIR)/6_final.odb \
	    XOR_REVISED=$(A1_FLOW_DIR)/6_final.gds HANDOFF_DIR=$(A1_FLOW_DIR)/reports \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-outline: failed ($(OUTLINE)):$$failed"; exit 1; fi; \
	echo "make signoff-outline: every part passed ($(OUTLINE))"

# The placed database of the outline, at each grade
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early-$(CONFIG)

early-950: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(CONFIG)-950.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early-$(CONFIG)-950

# The first outline's final layouts of both revisions were those of
# release 1.2, whose record gives the MD5 of each final DEF, up to commit
# e8412f1. The ring writer's set-up rules changed the RTL after it, so the
# check holds only at that commit and make signoff leaves it out.
RELEASE_DEFS := $(BUILD)/pfu/6_final.def:8085918b $(BUILD)/a1/pfu/6_final.def:551db2c1

.PHONY: release-defs compact-place compact-early compact-flow-checks

release-defs:
	@failed=0; for entry in $(RELEASE_DEFS); do \
	  def=$${entry%%:*}; wanted=$${entry##*:}; \
	  if [ ! -f $$def ]; then echo "release-defs: $$def is missing"; failed=1; continue; fi; \
	  sum=$$(md5sum $$def | cut -c1-32); \
	  case $$sum in $$wanted*) echo "release-defs: $$def $$sum equals release 1.2's";; \
	    *) echo "release-defs: $$def $$sum differs from release 1.2's $$wanted..."; failed=1;; esac; \
	done; exit $$failed

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_STEPS         := signoff-ci signoff-ci-950 proof a1-bench place early early-950 a1-early flow-checks
CI_COMPACT_STEPS := compact-place compact-early compact-flow-checks

# The compact outline's steps run beside the others once the shared
# synthesis is built. Each step prints its time.
# (steps)
define ci_steps
for step in $(1); do \
  echo "=== $$step"; begin=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
  echo "=== $$step $$result in $$(( $$(date +%s) - begin )) s"; \
done
endef

test:
	@mkdir -p $(BUILD); begin=$$(date +%s); \
	$(MAKE) --no-print-directory synth >$(BUILD)/ci_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/ci_synth.log; echo "=== synth failed"; exit 1; }; \
	( $(call ci_steps,$(CI_COMPACT_STEPS)) ) >$(BUILD)/ci_compact.log 2>&1 & compact=$$!; \
	( $(call ci_steps,$(CI_STEPS)) ) 2>&1 | tee $(BUILD)/ci_main.log; \
	wait $$compact; cat $(BUILD)/ci_compact.log; \
	passed=$$(cat $(BUILD)/ci_main.log $(BUILD)/ci_compact.log | grep -c "^=== [a-z0-9-]* passed in "); \
	failed=$$(cat $(BUILD)/ci_main.log $(BUILD)/ci_compact.log | grep -c "^=== [a-z0-9-]* failed in "); \
	echo "$$passed passed, $$failed failed of $(words $(CI_STEPS) $(CI_COMPACT_STEPS)) in $$(( $$(date +%s) - begin )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS) $(CI_COMPACT_STEPS)) ]

# The compact outline's steps, from the shared synthesis
compact-place:
	$(MAKE) --no-print-directory OUTLINE=compact place

compact-early:
	$(MAKE) --no-print-directory OUTLINE=compact early early-950

compact-flow-checks:
	$(MAKE) --no-print-directory OUTLINE=compact check-floorplan spare-coverage test-floorplan-check \
	  test-spare-coverage

clean:
	rm -rf $(BUILD)/*
