# ==========================================================================
# formal.mk  Formal proof of the config_apply mutant
# ==========================================================================

APPLY_PROOF_DIR := $(BUILD)/formal/config_apply
APPLY_PROOF_RTL := rtl/pfu_ingress.v rtl/pfu_half_queue.v rtl/pfu_front.v rtl/pfu_lane.v \
                   rtl/pfu_walker.v rtl/pfu_core_regs.v rtl/pfu_table.v

.PHONY: proof-config-apply

# The slow task must end in a counterexample. Its expect option makes sby
# exit 0 on FAIL only, so a pass, an undecided result or a timeout stops make.
proof-config-apply:
	rm -rf $(APPLY_PROOF_DIR) && mkdir -p $(APPLY_PROOF_DIR)/rtl
	cp tests/formal/config_apply/* $(APPLY_PROOF_DIR)
	cp $(APPLY_PROOF_RTL) $(APPLY_PROOF_DIR)/rtl
	cd $(APPLY_PROOF_DIR) && patch -s -o rtl/pfu_core_regs_mutant.v rtl/pfu_core_regs.v <mutant.patch
	cd $(APPLY_PROOF_DIR) && sby -j 4 config_apply.sby spec
	cd $(APPLY_PROOF_DIR) && sby -j 4 config_apply.sby slow
