# ==========================================================================
# eco.mk  Revision A1 metal-only ECO on the routed A0 database
# ==========================================================================

# Each outline's A1 is built from its own A0 database, in its own folder.
# The patched RTL, bench and netlist are shared.
A1_OUTLINE_DIR := $(if $(filter compact,$(OUTLINE)),$(BUILD)/a1-c,$(BUILD)/a1)
A1_ECO_DIR    := $(A1_OUTLINE_DIR)/eco
A1_FLOW_DIR   := $(A1_OUTLINE_DIR)/pfu
A1_ECO_INPUT  ?= $(FLOW_DIR)/6_final.odb
A1_SPARE_PLAN ?= targeted
A1_THREADS    := 4
A1_OPENROAD   := openroad -no_init -no_splash -threads $(A1_THREADS) -exit
A1_COMPARE    := eco/a1/compare.tcl

.PHONY: a1-eco a1-eco-logic a1-eco-route a1-eco-final a1-eco-timing test-a1-eco-cells

# A stage reruns when the content of an input or a setting changes, as in
# the A0 flow. The stamps live beside the A1 checkpoints.
# (stamp, inputs, settings)
define a1_stamp
$(A1_ECO_DIR)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo "$(3)"; cat $(2) | sha1sum; } >$$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# (script, log)
define a1_openroad
$(A1_OPENROAD) $(1) >$(2) 2>&1 || { grep -v STA-1212 $(2) | tail -8; exit 1; }
endef

# --------------------------------------------------------------------------
# Spare cell rewiring
# --------------------------------------------------------------------------

# The routed A0 database is read and never written. The script stops on
# any cell that is added, removed, moved or resized. A1_SPARE_PLAN=grid
# takes the grid clusters of an A0 database built before the targeted ones.
$(eval $(call a1_stamp,logic,$(A1_ECO_INPUT) eco/a1/eco.tcl $(A1_COMPARE),$(A1_ECO_INPUT) $(A1_SPARE_PLAN)))

$(A1_ECO_DIR)/a1_logic.odb: $(A1_ECO_DIR)/stamps/logic.sha
	@test -f $(A1_ECO_INPUT) || { echo "$(A1_ECO_INPUT) is missing"; exit 1; }
	INPUT_DB=$(A1_ECO_INPUT) OUTPUT_DB=$@ SPARE_PLAN=$(A1_SPARE_PLAN) \
	  $(call a1_openroad,eco/a1/eco.tcl,$(A1_ECO_DIR)/eco.log)
	grep "^eco:" $(A1_ECO_DIR)/eco.log | grep -v "loads of"

a1-eco-logic: $(A1_ECO_DIR)/a1_logic.odb

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

$(eval $(call a1_stamp,route,$(A1_ECO_DIR)/a1_logic.odb eco/a1/route.tcl $(A1_COMPARE),$(A1_ECO_INPUT)))

$(A1_ECO_DIR)/a1_route.odb: $(A1_ECO_DIR)/stamps/route.sha
	mkdir -p $(A1_ECO_DIR)/reports
	INPUT_DB=$(A1_ECO_DIR)/a1_logic.odb REFERENCE_DB=$(A1_ECO_INPUT) OUTPUT_DB=$@ \
	  REPORT_DIR=$(A1_ECO_DIR)/reports THREADS=$(A1_THREADS) \
	  $(call a1_openroad,eco/a1/route.tcl,$(A1_ECO_DIR)/route.log)
	grep "^route:" $(A1_ECO_DIR)/route.log

a1-eco-route: $(A1_ECO_DIR)/a1_route.odb

# --------------------------------------------------------------------------
# Final database, extraction, netlist and GDS
# --------------------------------------------------------------------------

# The files take the names of the A0 flow, so that a sign-off configuration
# can read the folder as its flow_dir.
A1_FINAL := $(addprefix $(A1_FLOW_DIR)/,6_final.odb 6_final.def 5_eco.spef 6_final.v)

$(eval $(call a1_stamp,final,$(A1_ECO_DIR)/a1_route.odb eco/a1/final.tcl $(A1_COMPARE),$(A1_ECO_INPUT)))

$(A1_FINAL) &: $(A1_ECO_DIR)/stamps/final.sha
	mkdir -p $(A1_FLOW_DIR)
	INPUT_DB=$(A1_ECO_DIR)/a1_route.odb REFERENCE_DB=$(A1_ECO_INPUT) OUTPUT_DB=$(A1_FLOW_DIR)/6_final.odb \
	  $(call a1_openroad,eco/a1/final.tcl,$(A1_FLOW_DIR)/final.log)
	grep "^final:" $(A1_FLOW_DIR)/final.log

$(A1_FLOW_DIR)/6_final.gds: $(A1_FLOW_DIR)/6_final.def flow/stream_gds.py
	INPUT_DEF=$< OUTPUT_GDS=$@ $(KLAYOUT) -r flow/stream_gds.py >$(A1_FLOW_DIR)/gds.log 2>&1 \
	  || { tail -8 $(A1_FLOW_DIR)/gds.log; exit 1; }
	tail -1 $(A1_FLOW_DIR)/gds.log

a1-eco-final: $(A1_FINAL) $(A1_FLOW_DIR)/6_final.gds

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

# One session a corner, as sign-off times them
A1_TIMING := $(A1_FLOW_DIR)/reports/a1_timing_slow.txt $(A1_FLOW_DIR)/reports/a1_timing_fast.txt

$(A1_FLOW_DIR)/reports/a1_timing_%.txt: $(A1_FLOW_DIR)/6_final.odb $(A1_FLOW_DIR)/5_eco.spef eco/a1/timing.tcl \
    $(A1_COMPARE) flow/setup.tcl flow/corners.tcl flow/stage_report.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) CORNER=$* INPUT_DB=$< INPUT_SPEF=$(A1_FLOW_DIR)/5_eco.spef REFERENCE_DB=$(A1_ECO_INPUT) OUTPUT_REPORT=$@ \
	  $(call a1_openroad,eco/a1/timing.tcl,$(A1_FLOW_DIR)/timing_$*.log)

a1-eco-timing: $(A1_TIMING)
	@cat $^

a1-eco: a1-eco-final a1-eco-timing

# --------------------------------------------------------------------------
# Cell check on a bad case
# --------------------------------------------------------------------------

# The check passes the final database, and must stop on a copy with one
# rewired spare cell moved by a site, with that cell named.
A1_CASE_DIR   := $(A1_ECO_DIR)/cases
A1_MOVED_CELL := $(if $(filter grid,$(A1_SPARE_PLAN)),spare_32,spare_status)_ao22_0

test-a1-eco-cells:
	@test -f $(A1_FLOW_DIR)/6_final.odb || { echo "$(A1_FLOW_DIR)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(A1_CASE_DIR)
	@INPUT_DB=$(A1_FLOW_DIR)/6_final.odb REFERENCE_DB=$(A1_ECO_INPUT) \
	  $(A1_OPENROAD) eco/a1/check_cells.tcl >$(A1_CASE_DIR)/final.log 2>&1 \
	  || { echo "final: check failed on the A1 database"; tail -8 $(A1_CASE_DIR)/final.log; exit 1; }
	@echo "final: passed"; grep "^cells:" $(A1_CASE_DIR)/final.log
	@INPUT_DB=$(A1_FLOW_DIR)/6_final.odb OUTPUT_DB=$(A1_CASE_DIR)/cell_moved.odb MOVED_CELL=$(A1_MOVED_CELL) \
	  $(A1_OPENROAD) eco/a1/case_cell_moved.tcl >$(A1_CASE_DIR)/cell_moved.log.mutate 2>&1 \
	  || { tail -8 $(A1_CASE_DIR)/cell_moved.log.mutate; exit 1; }
	@if INPUT_DB=$(A1_CASE_DIR)/cell_moved.odb REFERENCE_DB=$(A1_ECO_INPUT) \
	  $(A1_OPENROAD) eco/a1/check_cells.tcl >$(A1_CASE_DIR)/cell_moved.log 2>&1; then \
	  echo "cell_moved: check passed a moved cell"; exit 1; \
	fi
	@grep -q "^cells: $(A1_MOVED_CELL) changed from" $(A1_CASE_DIR)/cell_moved.log \
	  || { echo "cell_moved: check failed for another reason"; tail -8 $(A1_CASE_DIR)/cell_moved.log; exit 1; }
	@echo "cell_moved: rejected as expected"; grep "^cells:" $(A1_CASE_DIR)/cell_moved.log

# --------------------------------------------------------------------------
# Proof against the patched RTL
# --------------------------------------------------------------------------

A1_EQUIV_DIR := $(A1_ECO_DIR)/equiv

.PHONY: a1-eco-equiv

# The patched RTL is synthesised as A0 was, into the A1 flow folder, and
# sign-off's equiv check compares it register by register with the routed
# A1 database, which it reads through the A0 configuration with flow_dir
# set to that folder.
a1-eco-equiv: a1-rtl
	@test -f $(A1_FLOW_DIR)/6_final.odb || { echo "$(A1_FLOW_DIR)/6_final.odb is missing"; exit 1; }
	rm -rf $(A1_EQUIV_DIR) && mkdir -p $(A1_EQUIV_DIR)
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) STAGE_DIR=$(A1_EQUIV_DIR) RTL_FILES="$(A1_RTL_FILES)" \
	  $(YOSYS) -q -l $(A1_EQUIV_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl >/dev/null
	cp $(A1_EQUIV_DIR)/synth.v $(A1_FLOW_DIR)/synth.v
	signoff run signoff/pfu.toml --only equiv -D flow_dir=$(A1_FLOW_DIR) -j 4 --out $(A1_ECO_DIR)/signoff

# --------------------------------------------------------------------------
# A1 bench on the gate netlist
# --------------------------------------------------------------------------

A1_GATE_DIR := $(A1_ECO_DIR)/gate_bench

.PHONY: a1-eco-bench

# Fill and tap cells have no pins and are left out. Verilator starts every
# flop at 0, so asynchronous resets held low from time 0 need
# --x-initial-edge to fire.
a1-eco-bench: $(A1_BENCH_PATCH)
	@test -f $(A1_FLOW_DIR)/6_final.v || { echo "$(A1_FLOW_DIR)/6_final.v is missing"; exit 1; }
	rm -rf $(A1_GATE_DIR) && mkdir -p $(A1_GATE_DIR)/logs
	grep -v -E '^ (FILLER|TAPCELL)\w* \S+ \(\);$$' $(A1_FLOW_DIR)/6_final.v >$(A1_GATE_DIR)/pfu.v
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
