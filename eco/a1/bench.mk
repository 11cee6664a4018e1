# ==========================================================================
# bench.mk  Revision A1 testbench runs on patched copies
# ==========================================================================

# --------------------------------------------------------------------------
# A1 bench
# --------------------------------------------------------------------------

A1_BENCH_DIR    ?= $(BUILD)/a1/bench
A1_BENCH_RTL    ?= eco/a1/rtl.patch
A1_BENCH_PATCH  := eco/a1/tb.patch
A1_BENCH_DEFINE ?= -DPFU_A1
A1_BENCH_MODELS := $(abspath $(wildcard macros/*.v)) $(wildcard tb/cells/*.v)
A1_BENCH_RUNS   := a1_skip a1_drop a1_forward $(BENCH_RUNS)

.PHONY: a1-bench

# Both patches apply with -p1 at the top of the copy. With A1_BENCH_RTL set
# empty the bench runs on the A0 RTL, where the A1 runs must fail.
a1-bench: $(A1_BENCH_PATCH) $(A1_BENCH_RTL)
	rm -rf $(A1_BENCH_DIR) && mkdir -p $(A1_BENCH_DIR)/logs
	cp -r rtl tb $(A1_BENCH_DIR)
	$(if $(A1_BENCH_RTL),patch -d $(A1_BENCH_DIR) -p1 --forward --no-backup-if-mismatch <$(A1_BENCH_RTL))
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
