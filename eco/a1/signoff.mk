# ==========================================================================
# signoff.mk  Revision A1 sources, synthesis and sign-off runs
# ==========================================================================

# --------------------------------------------------------------------------
# Patched bench and netlist
# --------------------------------------------------------------------------

A1_TB_DIR    := $(BUILD)/a1/tb
A1_SYNTH_DIR := $(BUILD)/a1/synth

.PHONY: a1-tb a1-synth a1-early a1-signoff

a1-tb: $(A1_BENCH_PATCH)
	rm -rf $(A1_TB_DIR) && mkdir -p $(dir $(A1_TB_DIR))
	cp -r tb $(A1_TB_DIR)
	patch -d $(A1_TB_DIR) -p2 --forward --fuzz=0 --no-backup-if-mismatch <$(A1_BENCH_PATCH)

# The patched RTL goes through the A0 synthesis script unchanged, so that
# sign-off compares the ECO database with what A0's flow would make of it.
a1-synth: a1-rtl
	rm -rf $(A1_SYNTH_DIR) && mkdir -p $(A1_SYNTH_DIR)
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) STAGE_DIR=$(A1_SYNTH_DIR) RTL_FILES="$(A1_RTL_FILES)" \
	  $(YOSYS) -q -l $(A1_SYNTH_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl >/dev/null

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

a1-early: a1-synth a1-tb
	signoff run signoff/pfu-a1.toml --early $(A1_SYNTH_DIR)/synth.v -j $(THREADS) --out $(BUILD)/signoff/a1-early

a1-signoff: a1-synth a1-tb
	signoff run signoff/pfu-a1.toml -j $(THREADS) --out $(BUILD)/signoff/pfu-a1

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

A1_VIEW_DIR := $(A1_FLOW_DIR)/views

.PHONY: a1-views

$(eval $(call view_rules,$(A1_FLOW_DIR),$(A1_VIEW_DIR)))

a1-views: $(addprefix $(A1_VIEW_DIR)/,$(VIEW_NAMES))
