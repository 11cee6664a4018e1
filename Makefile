# ==========================================================================
# Makefile  Build, test and sign-off entry points of the pfu block
# ==========================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
RTL          := $(sort $(wildcard rtl/*.v))
SIM_MODELS   := $(sort $(wildcard macros/*.v tb/cells/*.v))
BENCH        := tb/pfu_tb.sv
BENCH_RUNS   := workload "random +seed=1" forwarding restage config handoff link core_reset hub_reset evict merge hash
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

# The whole sign-off from a clean checkout: every stage of A0 to GDS, the
# A1 ECO on its routed database, the hand-off views and files of both, the
# command on both revisions at both grades in both modes at every corner,
# then the project's own scripts. Every part runs, and the target fails if any part
# failed.
A1_DIR          := $(BUILD)/a1/pfu
SIGNOFF_SCRIPTS := check-floorplan spare-coverage scan-check xprop-check \
                   clock-check vt-check layer-check utilization-check victim-paths \
                   test-victim-paths test-a1-eco-cells test-gds-xor test-a1-bench proof proof-config-apply \
                   power-breakdown power-breakdown-950 test-power-breakdown test-a1-map-nets

signoff: views a1-eco a1-views a1-synth a1-tb
	@failed=""; \
	$(MAKE) --no-print-directory pin-order spare-map || failed="$$failed handoff-a0"; \
	$(MAKE) --no-print-directory pin-order spare-map HANDOFF_DB=$(A1_DIR)/6_final.odb HANDOFF_DIR=$(A1_DIR)/reports \
	  || failed="$$failed handoff-a1"; \
	signoff run signoff/pfu.toml -j $(THREADS) --out $(BUILD)/signoff/full || failed="$$failed signoff-pfu"; \
	signoff run signoff/pfu-a1.toml -j $(THREADS) --out $(BUILD)/signoff/pfu-a1 || failed="$$failed signoff-pfu-a1"; \
	signoff run signoff/pfu-950.toml -j $(THREADS) --out $(BUILD)/signoff/pfu-950 || failed="$$failed signoff-pfu-950"; \
	signoff run signoff/pfu-a1-950.toml -j $(THREADS) --out $(BUILD)/signoff/pfu-a1-950 \
	  || failed="$$failed signoff-pfu-a1-950"; \
	echo "=== gds-xor"; \
	$(MAKE) --no-print-directory gds-xor XOR_REVISED=$(A1_DIR)/6_final.gds HANDOFF_DIR=$(A1_DIR)/reports \
	  || failed="$$failed gds-xor"; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD)/pfu/6_final.odb XPROP_DB=$(BUILD)/pfu/6_final.odb \
	    SIGNOFF_DIR=$(BUILD)/signoff/full A1_MAP_OLD=$(BUILD)/pfu/6_final.odb \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

early: $(BUILD)/pfu/3_place.odb
	signoff run signoff/pfu.toml --early $(BUILD)/pfu/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

early-950: $(BUILD)/pfu/3_place.odb
	signoff run signoff/pfu-950.toml --early $(BUILD)/pfu/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early-950

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_STEPS := signoff-ci signoff-ci-950 proof a1-bench place early early-950 a1-early flow-checks

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/*
