# ==========================================================================
# eco.mk  Revision A1 logic change on the routed A0 database
# ==========================================================================

# --------------------------------------------------------------------------
# Spare cell rewiring
# --------------------------------------------------------------------------

A1_ECO_DIR   := $(BUILD)/a1/eco
A1_ECO_INPUT ?= $(BUILD)/pfu/6_final.odb

.PHONY: a1-eco-logic

# The routed A0 database is read and never written. The script stops on
# any cell that is added, removed, moved or resized.
a1-eco-logic: eco/a1/eco.tcl
	@test -f $(A1_ECO_INPUT) || { echo "$(A1_ECO_INPUT) is missing"; exit 1; }
	mkdir -p $(A1_ECO_DIR)
	INPUT_DB=$(A1_ECO_INPUT) OUTPUT_DB=$(A1_ECO_DIR)/a1_logic.odb OUTPUT_VERILOG=$(A1_ECO_DIR)/pfu_a1.v \
	  openroad -no_init -no_splash -threads 4 -exit eco/a1/eco.tcl >$(A1_ECO_DIR)/eco.log 2>&1 \
	  || { tail -8 $(A1_ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(A1_ECO_DIR)/eco.log

# --------------------------------------------------------------------------
# Proof against the patched RTL
# --------------------------------------------------------------------------

A1_EQUIV_DIR := $(A1_ECO_DIR)/equiv

.PHONY: a1-eco-equiv

# The patched RTL is synthesised as A0 was, and sign-off's equiv check
# compares it register by register with the ECO database, which it reads
# through the A0 configuration under the name that flow_dir gives it.
a1-eco-equiv: a1-rtl
	@test -f $(A1_ECO_DIR)/a1_logic.odb || { echo "$(A1_ECO_DIR)/a1_logic.odb is missing"; exit 1; }
	rm -rf $(A1_EQUIV_DIR) && mkdir -p $(A1_EQUIV_DIR)
	STAGE_DIR=$(A1_EQUIV_DIR) RTL_FILES="$(A1_RTL_FILES)" \
	  $(YOSYS) -q -l $(A1_EQUIV_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl >/dev/null
	ln -s ../a1_logic.odb $(A1_EQUIV_DIR)/6_final.odb
	signoff run signoff/pfu.toml --only equiv -D flow_dir=$(A1_EQUIV_DIR) -j 4 --out $(A1_ECO_DIR)/signoff

# --------------------------------------------------------------------------
# A1 bench on the gate netlist
# --------------------------------------------------------------------------

A1_GATE_DIR := $(A1_ECO_DIR)/gate_bench

.PHONY: a1-eco-bench

# Fill and tap cells have no pins and are left out. Verilator starts every
# flop at 0, so asynchronous resets held low from time 0 need
# --x-initial-edge to fire.
a1-eco-bench: $(A1_BENCH_PATCH)
	@test -f $(A1_ECO_DIR)/pfu_a1.v || { echo "$(A1_ECO_DIR)/pfu_a1.v is missing"; exit 1; }
	rm -rf $(A1_GATE_DIR) && mkdir -p $(A1_GATE_DIR)/logs
	grep -v -E '^ (FILLER|TAPCELL)\w* \S+ \(\);$$' $(A1_ECO_DIR)/pfu_a1.v >$(A1_GATE_DIR)/pfu.v
	$(PYTHON) -c 'import os, sys; sys.path.insert(0, "$(FLOW_SCRIPTS)"); import gate_sim; \
	  netlist = gate_sim.Netlist("$(A1_GATE_DIR)/pfu.v"); \
	  models = gate_sim.write_cell_models(netlist, "$(PLATFORM_DIR)", "$(A1_GATE_DIR)", gate_sim.project_models(".")); \
	  print(" ".join(os.path.abspath(model) for model in models))' >$(A1_GATE_DIR)/models.txt
	cp -r tb $(A1_GATE_DIR)
	patch -d $(A1_GATE_DIR) -p1 --forward --no-backup-if-mismatch <$(A1_BENCH_PATCH)
	cd $(A1_GATE_DIR) && verilator --binary --timing --x-initial-edge -Wno-fatal -Wno-lint -Wno-style $(A1_BENCH_DEFINE) \
	  --top-module pfu_tb -Itb --Mdir obj -j 4 -o ../Vpfu_tb pfu.v $$(cat models.txt) tb/pfu_tb.sv \
	  >build.log 2>&1 || { tail -20 build.log; exit 1; }
	@fail=0; for run in $(A1_BENCH_RUNS); do \
	  set -- $$run; log=$(A1_GATE_DIR)/logs/$$1.log; \
	  $(A1_GATE_DIR)/Vpfu_tb +test=$$run +period_ns=$(CORE_PERIOD) +verilator+quiet >$$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); echo "$$1: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
