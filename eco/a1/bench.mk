# ==========================================================================
# bench.mk  Revision A1 testbench runs on patched copies
# ==========================================================================

# --------------------------------------------------------------------------
# A1 bench
# --------------------------------------------------------------------------

A1_BENCH_DIR    ?= $(BUILD)/a1/bench
A1_BENCH_RTL    ?= eco/a1/rtl.patch
A1_BENCH_PATCH  := eco/a1/tb.patch
A1_BENCH_DEFINE ?= -DPFU_A1 -DPFU_A1_PROBE
A1_BENCH_MODELS := $(abspath $(wildcard macros/*.v)) $(wildcard tb/cells/*.v)
A1_PROBE_RUNS   := a1_drop_clear
A1_BENCH_RUNS   := a1_skip a1_drop a1_forward $(A1_PROBE_RUNS) $(BENCH_RUNS)

.PHONY: a1-bench

# The RTL patches apply in order, then the bench patch, all with -p1 at the
# top of the copy. With A1_BENCH_RTL set empty the bench runs on the A0 RTL,
# where the A1 runs must fail.
a1-bench: $(A1_BENCH_PATCH) $(A1_BENCH_RTL)
	rm -rf $(A1_BENCH_DIR) && mkdir -p $(A1_BENCH_DIR)/logs
	cp -r rtl tb $(A1_BENCH_DIR)
	for rtl_patch in $(A1_BENCH_RTL); do \
	  patch -d $(A1_BENCH_DIR) -p1 --forward --no-backup-if-mismatch <$$rtl_patch || exit 1; \
	done
	patch -d $(A1_BENCH_DIR) -p1 --forward --no-backup-if-mismatch <$(A1_BENCH_PATCH)
	cd $(A1_BENCH_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(A1_BENCH_DEFINE) \
	  --top-module pfu_tb -Irtl -Itb --Mdir obj -j 4 -o ../Vpfu_tb rtl/*.v $(A1_BENCH_MODELS) tb/pfu_tb.sv \
	  >build.log 2>&1 || { tail -20 build.log; exit 1; }
	@fail=0; for run in $(A1_BENCH_RUNS); do \
	  set -- $$run; log=$(A1_BENCH_DIR)/logs/$$1.log; \
	  $(A1_BENCH_DIR)/Vpfu_tb +test=$$run +period_ns=$(CORE_PERIOD) +verilator+quiet >$$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); echo "$$1: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# The probe runs need the core registers module, which the flat netlist
# does not have, so the netlist bench leaves them out.
a1-eco-bench: A1_BENCH_RUNS := $(filter-out $(A1_PROBE_RUNS),$(A1_BENCH_RUNS))

# --------------------------------------------------------------------------
# Bad A1 RTL that the bench must reject
# --------------------------------------------------------------------------

A1_BENCH_CASES    := $(wildcard tests/cases/a1_*/rtl.patch)
A1_BENCH_CASE_DIR ?= $(BUILD)/a1/bench_cases

.PHONY: test-a1-bench

# Each case is a patch on the A1 RTL. The probe runs must pass on the A1
# RTL and fail on every case, with the message that the case names.
test-a1-bench: $(A1_BENCH_CASES)
	@test -n "$(A1_BENCH_CASES)" || { echo "no A1 bench cases"; exit 1; }
	@mkdir -p $(A1_BENCH_CASE_DIR)
	@$(MAKE) --no-print-directory a1-bench A1_BENCH_DIR=$(A1_BENCH_CASE_DIR)/good \
	  A1_BENCH_RTL=eco/a1/rtl.patch A1_BENCH_RUNS="$(A1_PROBE_RUNS)"
	@for rtl_patch in $(A1_BENCH_CASES); do \
	  case=$$(dirname $$rtl_patch); name=$$(basename $$case); work=$(A1_BENCH_CASE_DIR)/$$name; \
	  if $(MAKE) --no-print-directory a1-bench A1_BENCH_DIR=$$work A1_BENCH_RTL="eco/a1/rtl.patch $$rtl_patch" \
	      A1_BENCH_RUNS="$(A1_PROBE_RUNS)" >$$work.log 2>&1; then \
	    echo "$$name: bench passed a bad RTL"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$work/logs/*.log; then \
	    echo "$$name: bench failed for another reason"; tail -5 $$work.log; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep -h "BENCH FAIL" $$work/logs/*.log; \
	done
